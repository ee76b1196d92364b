#!/usr/bin/env python3
# Utilization and signal layer check

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# Names of the cells that placement and repair add, as in scripts/check_floorplan.py
FLOW_ADDED = re.compile(r"^(input|output|place|wire|rebuffer|split|clone|hold|clkbuf_|clkload|delaybuf)\d|_dout1_buf_\d+$|_in_buf_[a-z0-9_]+$")

# Names of the clock tree cells, which come after the placement that check_floorplan.py sees.
# The tree builder puts the clock net's name, escaped slashes and all, into the
# instance name, so these are matched on the whole name.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_|ztrunk_|zleaf_|zskew_)")
PORT_CLOCKS = ("core_clk", "ch_clk")
TRUNK_PREFIX = "ztrunk_"
TOP_SIGNAL_LAYER = "met4"


def read_setting(path, name):
    for line in open(path):
        match = re.match(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit(f"check_layers: FAIL, {name} is not set in {path}")


def main():
    parser = argparse.ArgumentParser(description="Utilization by the plan's definition, and no signal net above met4.")
    parser.add_argument("odb", help="final database")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"), help="flow settings")
    parser.add_argument("--target", type=float, help="utilization target in percent (default ZAE_UTILIZATION)")
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target in points (default ZAE_UTILIZATION_TOL)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"), help="report folder")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.out, "check_layers.rpt")
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    failures = []

    def say(text=""):
        print(f"check_layers: {text}" if text else "")
        lines.append(text)

    def finish():
        verdict = f"FAIL ({', '.join(failures)})" if failures else "PASS"
        say(verdict)
        open(report_path, "w").write("\n".join(lines) + "\n")
        print(f"check_layers: report in {report_path}")
        sys.exit(1 if failures else 0)

    if not os.path.exists(arguments.odb):
        failures.append("no database")
        say(f"{arguments.odb} does not exist")
        finish()
    target = arguments.target if arguments.target is not None else read_setting(arguments.config, "ZAE_UTILIZATION")
    tolerance = arguments.tolerance if arguments.tolerance is not None else read_setting(arguments.config, "ZAE_UTILIZATION_TOL")

    # Read the database
    say(f"reading {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def area(group):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in group) / dbu / dbu

    # Sort the instances
    # Fill, decap, taps and antenna diodes are not of class CORE, so they drop out here.
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
    logic = [inst for inst in insts if inst.getMaster().getType() == "CORE"]
    added = [inst for inst in logic if FLOW_ADDED.search(inst.getName().split("/")[-1])]
    tree = [inst for inst in logic
            if not FLOW_ADDED.search(inst.getName().split("/")[-1]) and CLOCK_TREE.search(inst.getName())]
    others = {}
    for inst in insts:
        kind = inst.getMaster().getType()
        if kind not in ("BLOCK", "CORE"):
            others[kind] = others.get(kind, 0) + 1
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    if not logic or not macros or core_area <= 0:
        failures.append("utilization")
        say(f"cannot measure utilization: {len(logic)} cells, {len(macros)} macros, core area {core_area:.0f} um2")
        finish()

    # Utilization by the plan's definition
    cell_area = area(logic) - area(added) - area(tree)
    macro_area = area(macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_tree = 100.0 * (cell_area + area(tree) + macro_area) / core_area
    placed = 100.0 * (area(logic) + macro_area) / core_area
    say("utilization, standard cells after scan insertion plus macros over the core:")
    say(f"  {'standard cells':<34} {len(logic) - len(added) - len(tree):7d} {cell_area:12.1f} um2")
    say(f"  {'macros':<34} {len(macros):7d} {macro_area:12.1f} um2")
    say(f"  {'core':<34} {'':7s} {core_area:12.1f} um2")
    say(f"  {'utilization':<34} {utilization:.2f}% (target {target:.1f}% within {tolerance:.1f} points)")
    say("left out:")
    say(f"  {'placement and repair cells':<34} {len(added):7d} {area(added):12.1f} um2")
    say(f"  {'clock tree cells':<34} {len(tree):7d} {area(tree):12.1f} um2")
    for kind, count in sorted(others.items()):
        say(f"  {kind:<34} {count:7d}")
    say(f"with the clock tree {with_tree:.2f}%, with every placed cell {placed:.2f}%")
    if abs(utilization - target) > tolerance:
        failures.append("utilization")
        say(f"FAIL, {utilization:.2f}% is more than {tolerance:.1f} points from {target:.1f}%")

    # Find the layers above the top signal layer
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = {layer.getName() for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level}
    say()
    say(f"signal nets above {TOP_SIGNAL_LAYER} (on {', '.join(sorted(above))}), supply and trunk nets excepted:")

    # Name the trunk nets
    trunk_nets = {block.findBTerm(port).getNet().getName() for port in PORT_CLOCKS
                  if block.findBTerm(port) is not None and block.findBTerm(port).getNet() is not None}
    trunk_nets |= {net.getName() for net in block.getNets() if net.getName().startswith(TRUNK_PREFIX)}

    # Look at every signal net
    wired = 0
    guided = 0
    skipped = 0
    offenders = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in trunk_nets:
            skipped += 1
            continue
        layers = set()
        wire = net.getWire()
        if wire is not None:
            wired += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                layers.add(path.layer.getName())
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia() or shape.shape.getVia()
                        layers.add(via.getTopLayer().getName())
                    else:
                        layers.add(shape.shape.getTechLayer().getName())
        else:
            guides = list(net.getGuides())
            guided += 1 if guides else 0
            layers |= {guide.getLayer().getName() for guide in guides}
        for swire in net.getSWires():
            layers |= {box.getTechLayer().getName() for box in swire.getWires() if box.getTechLayer() is not None}
        high = layers & above
        if high:
            offenders.append(f"{net.getName()} on {', '.join(sorted(high))}{'' if wire is not None else ' (global route)'}")
    say(f"  nets with routed wires: {wired}, with global-route guides only: {guided}, trunk nets left out: {skipped}")
    for offender in offenders:
        lines.append(f"    {offender}")
    for offender in offenders[:10]:
        print(f"    {offender}")
    if len(offenders) > 10:
        print(f"    ... and {len(offenders) - 10} more in the report")
    if wired + guided == 0:
        failures.append("layers")
        say("  FAIL, no signal net is routed, so nothing could be measured")
    elif offenders:
        failures.append("layers")
        say(f"  FAIL, signal nets above {TOP_SIGNAL_LAYER}: {len(offenders)}")
    elif guided:
        say(f"  ok, but {guided} nets were judged on their global route only")
    else:
        say("  ok")
    finish()


main()
