#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_")
FLOW_ADDED = re.compile(r"^(input|output|place|wire|rebuffer|split|clone|hold|clkbuf_|clkload|delaybuf)\d|_dout1_buf_\d+$|_in_buf_[a-z0-9_]+$")
PARITY = re.compile(r"u_parity\.u_(even|odd)_b([0-3])\.u_macro$")
RING = re.compile(r"u_completion\.u_ring_(lo|hi)\.u_macro$")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
INPUT_REACH = 40.0

failures = []


def report(name, problems, summary):
    if problems:
        failures.append(name)
        print(f"check_floorplan: {name}: FAIL, {summary}")
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    ... and {len(problems) - 10} more")
    else:
        print(f"check_floorplan: {name}: ok, {summary}")


def read_settings(path):
    raw = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            raw.setdefault(match.group(1), match.group(2))

    def expand(text, depth=0):
        def lookup(found):
            name = found.group(1)
            if name in raw and depth < 10:
                return expand(raw[name], depth + 1)
            return os.environ.get(name, found.group(0))
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lookup, text)

    return {name: expand(value) for name, value in raw.items()}


def read_pin_file(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("odb", nargs="?", help="placed database")
    parser.add_argument("--odb", dest="odb_option", help="placed database")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"), help="flow settings")
    arguments = parser.parse_args()
    odb_path = arguments.odb_option or arguments.odb
    if not odb_path:
        parser.error("no placed database given")
    if not os.path.exists(odb_path):
        sys.exit(f"check_floorplan: FAIL, {odb_path} does not exist")
    settings = read_settings(arguments.config)
    print(f"check_floorplan: reading {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    insts = list(block.getInsts())

    def um(value):
        return value / dbu

    # Macro places, orientations and port 1 sides
    masters = settings["ZAE_SRAM_MASTERS"].split()
    core_x, core_y = (float(value) for value in settings["CORE_AREA"].split()[:2])
    parity_x = [float(value) for value in settings["ZAE_PARITY_X"].split()]
    snap_limit = float(settings["ZAE_SNAP_LIMIT"])
    grid = tech.getManufacturingGrid()
    middle = (die[1] + die[3]) / 2
    macros = [inst for inst in insts if inst.getMaster().getName() in masters]
    problems = []
    if len(macros) != 10:
        problems.append(f"expected 10 SRAMs, found {len(macros)}")
    for inst in macros:
        name = inst.getName().replace("\\", "").replace("/", ".")
        height = um(inst.getMaster().getHeight())
        parity = PARITY.search(name)
        ring = RING.search(name)
        if parity:
            x = parity_x[(2 if parity.group(1) == "odd" else 0) + int(parity.group(2)) % 2]
            south = int(parity.group(2)) < 2
            south_y = float(settings["ZAE_PARITY_SOUTH"])
            north_top = float(settings["ZAE_PARITY_NORTH"])
        elif ring:
            x = float(settings["ZAE_RING_X"])
            south = ring.group(1) == "lo"
            south_y = float(settings["ZAE_RING_SOUTH"])
            north_top = float(settings["ZAE_RING_NORTH"])
        else:
            problems.append(f"{name}: no place in the floorplan")
            continue
        want_y = south_y if south else north_top - height
        want_orient = "R0" if south else "MX"
        box = rect(inst.getBBox())
        moved_x = um(box[0]) - (core_x + x)
        moved_y = um(box[1]) - (core_y + want_y)
        if abs(moved_x) > snap_limit or abs(moved_y) > snap_limit:
            problems.append(f"{name}: at core ({um(box[0]) - core_x:.3f}, {um(box[1]) - core_y:.3f}), "
                            f"expected ({x:.3f}, {want_y:.3f})")
        if inst.getOrient() != want_orient:
            problems.append(f"{name}: orientation {inst.getOrient()}, expected {want_orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
        if box[0] % grid or box[1] % grid:
            problems.append(f"{name}: origin off the {grid / dbu} um grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name}: outside the core")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "dout1[0]":
                pin_y = (iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2
                facing = abs(pin_y - middle) < abs((box[1] + box[3]) / 2 - middle)
                if not facing:
                    problems.append(f"{name}: port 1 faces the die edge, not the centre channel")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            if overlaps(rect(macros[first].getBBox()), rect(macros[second].getBBox())):
                problems.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    report("macros", problems, f"{len(macros)} SRAMs checked against config.mk")

    # Keep-outs around the SRAMs
    halo = float(settings["ZAE_MACRO_HALO"]) * dbu
    keepouts = [(rect(inst.getBBox()), inst.getName()) for inst in macros]
    keepouts = [((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), name) for box, name in keepouts]
    cells = [inst for inst in insts if inst.getMaster().getType() != "BLOCK"]
    problems = []
    for inst in cells:
        if inst.getPlacementStatus() == "NONE":
            problems.append(f"{inst.getName()}: not placed")
            continue
        box = rect(inst.getBBox())
        for keepout, name in keepouts:
            if overlaps(box, keepout):
                problems.append(f"{inst.getName()} lies in the keep-out of {name}")
    soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    in_channels = sum(1 for inst in cells
                      if inst.getMaster().getType() == "CORE" and not BUFFER.match(inst.getMaster().getName())
                      and any(overlaps(rect(inst.getBBox()), channel) for channel in soft))
    report("keep-outs", problems,
           f"{settings['ZAE_MACRO_HALO']} um halo, {len(soft)} soft channels hold {in_channels} logic cells")

    # Utilization by the plan's definition, without the buffers that placement and later stages add
    def area(group):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in group)

    logic = [inst for inst in cells if inst.getMaster().getType() == "CORE"]
    added = [inst for inst in logic if FLOW_ADDED.search(inst.getName().split("/")[-1])]
    taps = [inst for inst in cells if inst.getMaster().getType() == "CORE_WELLTAP"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = area(macros)
    start = 100.0 * (area(logic) - area(added) + macro_area) / core_area
    placed = 100.0 * (area(logic) + macro_area) / core_area
    with_taps = 100.0 * (area(logic) + area(taps) + macro_area) / core_area
    target = float(settings["ZAE_UTILIZATION"])
    tolerance = float(settings["ZAE_UTILIZATION_TOL"])
    problems = []
    if abs(start - target) > tolerance:
        problems.append(f"{start:.1f}% is more than {tolerance} points from {target}%")
    report("utilization", problems,
           f"{start:.1f}% from {len(logic) - len(added)} cells after scan insertion; "
           f"placed {placed:.1f}% with {len(added)} added cells ({len(logic)} in all), {with_taps:.1f}% with taps")

    # Pins on the west and east edges, in file order
    pin_layer = settings["ZAE_PIN_LAYER"]
    orders = {side: read_pin_file(os.path.join(ROOT, "flow", "pins", f"{side}.txt")) for side in ("west", "east")}
    listed = set(orders["west"]) | set(orders["east"])
    found = {"west": [], "east": []}
    problems = []
    supply_ends = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name}: not placed")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                on_edge = box.xMin() == die[0] or box.xMax() == die[2]
                if box.getTechLayer().getName() != "met5" or not on_edge:
                    problems.append(f"{name}: supply pin on {box.getTechLayer().getName()} away from the west and east edges")
                supply_ends += 1
            continue
        if name not in listed:
            problems.append(f"{name}: not in the pin files")
        box = boxes[0]
        layer = box.getTechLayer()
        if len(boxes) != 1 or layer.getName() != pin_layer or layer.getDirection() != "HORIZONTAL":
            problems.append(f"{name}: expected one {pin_layer} pin, found {len(boxes)} on {layer.getName()}")
        if box.xMin() == die[0]:
            found["west"].append((box.yMin(), name))
        elif box.xMax() == die[2]:
            found["east"].append((box.yMin(), name))
        else:
            problems.append(f"{name}: not on the west or east edge")
    for side in ("west", "east"):
        placed = [name for _, name in sorted(found[side])]
        expected = [name for name in orders[side] if block.findBTerm(name)]
        missing = [name for name in orders[side] if not block.findBTerm(name)]
        if missing:
            problems.append(f"{side}.txt names {len(missing)} pins that the design lacks, first {missing[0]}")
        if placed != expected:
            wrong = next(index for index, pair in enumerate(zip(placed + [None], expected + [None])) if pair[0] != pair[1])
            problems.append(f"{side} edge order differs from {side}.txt at position {wrong}")
    report("pins", problems, f"{len(found['west'])} west, {len(found['east'])} east, "
           f"{supply_ends} supply strap ends on met5")

    # Every flop a scan flop
    plain = [inst.getName() for inst in cells if PLAIN_FLOP.match(inst.getMaster().getName())]
    scan = sum(1 for inst in cells if SCAN_FLOP.match(inst.getMaster().getName()))
    report("scan", [f"{name}: not a scan flop" for name in plain], f"{scan} scan flops, {len(plain)} plain")

    # Signal layers
    problems = []
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        problems.append(f"config.mk routes signals on {settings.get('MIN_ROUTING_LAYER')} to "
                        f"{settings.get('MAX_ROUTING_LAYER')}, not met1 to met4")
    wired = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        wired += 1
        # Walk the wire by its paths, since this build's odb has no shape iterator
        layers = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            layers.add(path.layer)
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    layers.add(via.getTopLayer())
                else:
                    layers.add(shape.shape.getTechLayer())
        for layer in sorted(layers, key=lambda item: item.getName()):
            if layer.getType() != "ROUTING" or layer.getName() in SIGNAL_LAYERS:
                continue
            if net.getSigType() == "CLOCK" and layer.getName() == "met5":
                continue
            problems.append(f"{net.getName()}: wire on {layer.getName()}")
            break
    summary = f"{wired} routed nets" if wired else "no routing yet, settings and pins only"
    report("layers", problems, summary)

    # Buffers next to the dout1 pins
    reach = float(settings["ZAE_DOUT1_REACH"]) * dbu
    problems = []
    checked = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("dout1[") or iterm.getNet() is None:
                continue
            loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
            if not loads:
                continue
            checked += 1
            _, pin_x, pin_y = iterm.getAvgXY()
            if len(loads) != 1 or not BUFFER.match(loads[0].getInst().getMaster().getName()):
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: {len(loads)} loads, no single buffer")
                continue
            _, load_x, load_y = loads[0].getAvgXY()
            distance = abs(load_x - pin_x) + abs(load_y - pin_y)
            if distance > reach:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: buffer {distance / dbu:.1f} um away")
    report("dout1", problems, f"{checked} dout1 pins, each within {settings['ZAE_DOUT1_REACH']} um of its buffer")

    # Buffers next to the SRAM input pins
    # Each drives the pin alone from just outside the halo, so that the pin's
    # stub stays short for the antenna rule.
    input_pins = re.compile(r"^(din0|addr0|addr1|wmask0|csb0|csb1|web0)(\[\d+\])?$")
    problems = []
    checked = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if not input_pins.match(iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            checked += 1
            drivers = [driver for driver in iterm.getNet().getITerms() if driver.isOutputSignal()]
            others = [load for load in iterm.getNet().getITerms() if load.isInputSignal() and load != iterm
                      and not load.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__diode")]
            if len(drivers) != 1 or others or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: not driven by a buffer of its own")
                continue
            _, pin_x, pin_y = iterm.getAvgXY()
            _, driver_x, driver_y = drivers[0].getAvgXY()
            distance = abs(driver_x - pin_x) + abs(driver_y - pin_y)
            if distance > INPUT_REACH * dbu:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: buffer {distance / dbu:.1f} um away")
    if checked == 0:
        problems.append("no SRAM input pins found")
    report("inputs", problems, f"{checked} SRAM input pins, each driven by a buffer of its own within {INPUT_REACH} um")

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
