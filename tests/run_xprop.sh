#!/bin/bash
# Four-state run of the block after reset with no traffic

set -u
cd "$(dirname "$0")/.."
out=build/tb/xprop
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Icarus cannot parse every SystemVerilog construct of the RTL, so Yosys first
# writes it as plain Verilog with its processes kept and nothing optimized away.
echo "writing the RTL as plain Verilog"
if ! yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib tb/models/sky130_fd_sc_hd__sdlclkp_1.v;
    read_verilog -lib tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v;
    read_slang $files --top zae;
    proc;
    bwmuxmap;
    opt_clean;
    write_verilog -noattr $out/zae_rtl.v" > /dev/null 2>&1; then
  tail -20 "$out/yosys.log"
  echo "xprop test: conversion failed"
  exit 1
fi

echo "building xprop_tb with Icarus"
if ! iverilog -g2012 -o "$out/xprop_tb.vvp" -s xprop_tb \
    "$out/zae_rtl.v" \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    tb/xprop_tb.v > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "xprop test: build failed"
  exit 1
fi

echo "running xprop_tb"
vvp -n "$out/xprop_tb.vvp" > "$out/run.log" 2>&1
cat "$out/run.log"

if grep -q "^XPROP PASS" "$out/run.log"; then
  echo "xprop test passed"
  exit 0
fi
echo "xprop test failed"
exit 1
