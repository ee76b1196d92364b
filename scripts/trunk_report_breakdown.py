#!/usr/bin/env python3
# Trunk report breakdown

import argparse
import collections
import re
import sys

PROBLEM = re.compile(r"^    (\S+): (\S+) (wire|patch) at \(([-0-9.]+), ([-0-9.]+)\): (.*)$")
PIECE = re.compile(r"(met\d) piece of ([0-9.]+) um")


def level(net):
    match = re.match(r"ztrunk_(core|ch)_([a-z]+)", net)
    if not match:
        return "port net" if not net.startswith("ztrunk_") else "other"
    name = match.group(2)
    kinds = {"r": "root", "mw": "step", "me": "step", "fw": "feed", "fe": "feed", "qw": "split",
             "qe": "split", "s": "spine", "swo": "spine", "swi": "spine", "sei": "spine", "seo": "spine",
             "d": "drop"}
    return f"{match.group(1)} {kinds.get(name, name)}"


def main():
    parser = argparse.ArgumentParser(description="Group the problems of a trunk report by tree level, layer and length.")
    parser.add_argument("report", help="trunk_report.rpt")
    arguments = parser.parse_args()

    groups = collections.Counter()
    lengths = collections.defaultdict(float)
    bins = collections.Counter()
    unparsed = []
    verdict = None
    for line in open(arguments.report):
        if line.startswith("trunk_report: "):
            verdict = line.strip()
        if not line.startswith("    "):
            continue
        match = PROBLEM.match(line.rstrip("\n"))
        if not match:
            unparsed.append(line.rstrip())
            continue
        net, layer, kind, x, y, reason = match.groups()
        piece = PIECE.search(reason)
        length = float(piece.group(2)) if piece else 0.0
        access = "not at a pin's via stack" if "not at a via stack" in reason else "at a pin's via stack, too long"
        key = (level(net), layer, access if piece else reason)
        groups[key] += 1
        lengths[key] += length
        if piece:
            bins["up to 5 um" if length <= 5 else "5 to 20 um" if length <= 20 else "over 20 um"] += 1
    if verdict is None:
        print("trunk_report_breakdown: FAIL, the report has no verdict line")
        sys.exit(1)
    if unparsed:
        print(f"trunk_report_breakdown: FAIL, {len(unparsed)} problem lines not understood, first: {unparsed[0]}")
        sys.exit(1)

    # Print the groups
    print(f"trunk_report_breakdown: {sum(groups.values())} problems ({verdict})")
    print(f"{'level':<14} {'layer':<5} {'kind':<34} {'pieces':>7} {'length (um)':>12}")
    for key, count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{key[0]:<14} {key[1]:<5} {key[2]:<34} {count:7d} {lengths[key]:12.1f}")
    print("piece lengths: " + ", ".join(f"{name} {count}" for name, count in sorted(bins.items())))


main()
