#!/usr/bin/env python3
# Clock trunk wire report

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

PORT_CLOCKS = ("core_clk", "ch_clk")
TRUNK_PREFIX = "ztrunk_"
LEAF_PREFIX = "zleaf_"
TRUNK_LAYERS = ("met4", "met5")
ACCESS_LAYERS = ("met1", "met2", "met3")


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description="List every wire segment of the clock trunk nets and judge layer and width.")
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--allowance", type=float, default=2.0,
                        help="longest met1 to met3 piece counted as part of a via stack to a pin, in um (default 2.0)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"), help="report folder")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.out, "trunk_report.rpt")
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    problems = []

    def say(text=""):
        print(f"trunk_report: {text}" if text else "")
        lines.append(text)

    if not os.path.exists(arguments.odb):
        say(f"FAIL, {arguments.odb} does not exist")
        open(report_path, "w").write("\n".join(lines) + "\n")
        sys.exit(1)

    # Read the database
    say(f"reading {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    allowance = int(round(arguments.allowance * dbu))

    def um(value):
        return value / dbu

    # Find the trunk nets and buffers
    trunk_nets = []
    for port in PORT_CLOCKS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            problems.append(f"port {port} or its net is missing")
            continue
        trunk_nets.append(bterm.getNet())
    named = sorted((net for net in block.getNets() if net.getName().startswith(TRUNK_PREFIX)), key=lambda net: net.getName())
    trunk_nets += named
    trunk_names = {net.getName() for net in trunk_nets}
    buffers = [inst for inst in block.getInsts() if inst.getName().startswith(TRUNK_PREFIX)]
    leaves = [inst for inst in block.getInsts() if inst.getName().startswith(LEAF_PREFIX)]
    masters = sorted({inst.getMaster().getName() for inst in buffers})
    say(f"nets named {TRUNK_PREFIX}*: {len(named)}, trunk buffers: {len(buffers)} ({', '.join(masters) or 'none'}), "
        f"leaf buffers: {len(leaves)}")
    if not named:
        problems.append(f"no trunk net: no net is named {TRUNK_PREFIX}*")

    # Check that every net a trunk buffer drives is a trunk net
    for inst in buffers:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getName() not in trunk_names:
                problems.append(f"{inst.getName()} drives {net.getName()}, which is not named {TRUNK_PREFIX}*")

    # Show the width each trunk layer needs
    needed = {}
    for name in TRUNK_LAYERS:
        layer = tech.findLayer(name)
        needed[name] = 2 * layer.getWidth()
        say(f"{name}: minimum width {um(layer.getWidth()):.3f} um, trunk width {um(needed[name]):.3f} um")
    say(f"via stacks to pins: pieces up to {arguments.allowance:.3f} um on {', '.join(ACCESS_LAYERS)}")

    # Walk the wire of each trunk net
    rows = []
    summary = []
    excused = 0
    for net in trunk_nets:
        wire = net.getWire()
        if wire is None:
            problems.append(f"{net.getName()}: no routed wire")
            summary.append((net.getName(), {}, 0, 0))
            continue
        pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in (iterm.getBBox() for iterm in net.getITerms())]
        pins += [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]

        # Collect segments and vias
        segments = []
        vias = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            previous = (path.point.getX(), path.point.getY())
            while paths.getNextShape(shape):
                box = shape.shape.getBox()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                point = (shape.point.getX(), shape.point.getY())
                if shape.shape.isVia():
                    vias.append(rect)
                else:
                    segments.append((shape.shape.getTechLayer().getName(), previous, point, rect))
                previous = point

        # Judge each segment
        by_layer = {}
        for layer, start, end, rect in segments:
            dx = rect[2] - rect[0]
            dy = rect[3] - rect[1]
            if start == end:
                kind = "patch"
                width, length = min(dx, dy), max(dx, dy)
            else:
                kind = "wire"
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                width = dy if start[1] == end[1] else dx
            by_layer[layer] = by_layer.get(layer, 0) + length
            verdict = "ok"
            if layer in TRUNK_LAYERS:
                if kind == "wire" and width != needed[layer]:
                    verdict = f"FAIL, width {um(width):.3f} um, not {um(needed[layer]):.3f}"
            elif layer in ACCESS_LAYERS:
                touches_via = any(gap(rect, via) == 0 for via in vias)
                near_pin = any(gap(rect, pin) <= allowance for pin in pins)
                if length <= allowance and touches_via and near_pin:
                    verdict = "via stack at a pin"
                    excused += 1
                else:
                    verdict = f"FAIL, {layer} piece of {um(length):.3f} um"
                    verdict += "" if touches_via and near_pin else ", not at a via stack on a pin"
            else:
                verdict = f"FAIL, on {layer}"
            if verdict.startswith("FAIL"):
                problems.append(f"{net.getName()}: {layer} {kind} at ({um(start[0]):.3f}, {um(start[1]):.3f}): {verdict[6:]}")
            rows.append(f"{net.getName():<24} {layer:<5} {kind:<5} {um(width):8.3f} {um(length):10.3f}  "
                        f"({um(start[0]):.3f}, {um(start[1]):.3f}) ({um(end[0]):.3f}, {um(end[1]):.3f})  {verdict}")
        summary.append((net.getName(), by_layer, len(segments), len(vias)))
        if not segments:
            problems.append(f"{net.getName()}: wire holds no segment")

    # Print the per-net summary
    say()
    say(f"{'net':<24} {'segments':>8} {'vias':>6}  length by layer (um)")
    for name, by_layer, count, via_count in summary:
        lengths = ", ".join(f"{layer} {um(length):.1f}" for layer, length in sorted(by_layer.items())) or "none"
        say(f"{name:<24} {count:8d} {via_count:6d}  {lengths}")
    say()
    say(f"{len(rows)} pieces on {len(trunk_nets)} trunk nets; {excused} met1 to met3 pieces of at most "
        f"{arguments.allowance:.3f} um that touch a via within that distance of a pin are counted as parts of "
        f"via stacks to the pins, not as trunk segments")

    # List every segment in the report only
    lines.append("")
    lines.append(f"{'net':<24} {'layer':<5} {'kind':<5} {'width':>8} {'length':>10}  from and to (um)  verdict")
    lines.extend(rows)

    # Give the verdict
    lines.append("")
    for problem in problems:
        lines.append(f"    {problem}")
    for problem in problems[:10]:
        print(f"    {problem}")
    if len(problems) > 10:
        print(f"    ... and {len(problems) - 10} more in the report")
    verdict = f"FAIL ({len(problems)} problems)" if problems else "PASS"
    lines.append(f"trunk_report: {verdict}")
    open(report_path, "w").write("\n".join(lines) + "\n")
    print(f"trunk_report: report in {report_path}")
    print(f"trunk_report: {verdict}")
    sys.exit(1 if problems else 0)


main()
