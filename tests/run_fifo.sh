#!/bin/bash
# Staging FIFO burst test at depths 4, 8 and 12 and two clock ratios

set -u
cd "$(dirname "$0")/.."
out=build/tb/fifo
mkdir -p "$out"

echo "building stage_fifo_tb"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4 \
    --top-module stage_fifo_tb -Mdir "$out/obj" \
    rtl/zae_pkg.sv rtl/zae_sync.sv rtl/zae_reset_sync.sv rtl/zae_clock_gate.sv rtl/zae_stage_fifo.sv \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    tb/stage_fifo_tb.sv -o stage_fifo_tb > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FIFO test: build failed"
  exit 1
fi

status=0
for ch_period in 11.764 16.667; do
  for ch_phase in 0.9 3.1 7.9; do
    log="$out/run_${ch_period}_${ch_phase}.log"
    echo "running with ch_clk period $ch_period ns, phase $ch_phase ns"
    "$out/obj/stage_fifo_tb" +ch_period_ns=$ch_period +ch_phase_ns=$ch_phase > "$log" 2>&1
    grep -v "^- " "$log" | grep -v "ERROR"
    grep "ERROR" "$log" | head -5
    if [ "$(grep -v '^- ' "$log" | tail -1)" != "FIFO PASS" ]; then
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FIFO test passed"
else
  echo "FIFO test failed"
fi
exit $status
