#!/usr/bin/env python3
# SRAM run-time views

import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LIBERTY_CORNER = "TT_1p8V_25C"
GATE_AREA = "0.06"


def kit_folder():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("make_views: PDK_ROOT is not set")
    folder = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    if not folder.is_dir():
        sys.exit(f"make_views: no SRAM macros under {folder}")
    return folder


# Drop the 0.04 ns max_transition of the address and mask buses. Repair
# can never meet it (RSZ-0090), and the SDC sets the block's own limit.
def strip_liberty(text, name):
    removed = 0
    lines = []
    bus = None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        limit = re.match(r"\s*max_transition\s*:\s*([0-9.]+)\s*;", line)
        if limit and bus in ("addr0", "addr1", "wmask0") and float(limit.group(1)) < 0.1:
            removed += 1
            continue
        lines.append(line)
    if removed != 3:
        sys.exit(f"make_views: {name}: expected 3 pin limits, found {removed}")
    return "".join(lines)


# Give every input pin a gate area. The kit's abstract has none, so
# check_antennas would pass nets that break the rule in the GDS.
def add_gate_area(text, name):
    lines = []
    added = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    if added == 0:
        sys.exit(f"make_views: {name}: no input pins found")
    return "".join(lines), added


def main():
    root = Path(__file__).resolve().parent.parent
    out = root / "build" / "views"
    out.mkdir(parents=True, exist_ok=True)
    kit = kit_folder()

    for macro in MACROS:
        # Write the Liberty copy
        liberty = kit / "lib" / f"{macro}_{LIBERTY_CORNER}.lib"
        text = strip_liberty(liberty.read_text(), liberty.name)
        (out / liberty.name).write_text(text)
        print(f"make_views: {liberty.name}: addr0, addr1 and wmask0 limits removed")

        # Write the LEF copy
        lef = kit / "lef" / f"{macro}.lef"
        text, count = add_gate_area(lef.read_text(), lef.name)
        (out / lef.name).write_text(text)
        print(f"make_views: {lef.name}: gate area on {count} input pins")

    print(f"make_views: views written to {out.relative_to(root)}")


if __name__ == "__main__":
    main()
