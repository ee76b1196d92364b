#!/bin/bash
# Gate-level scan shift through every chain

set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/sky130hd/zae/base/6_final.v}
report=${2:-build/flow/reports/sky130hd/zae/base/scan_chains.txt}
out=${SCAN_OUT:-build/tb/scan}
if [ -z "${PDK_ROOT:-}" ]; then
  echo "scan shift: FAIL PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$(date +%s)

# Check the inputs
for file in "$netlist" "$report" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    tb/scan_shift_tb.v; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$out"
echo "scan shift: netlist $netlist"
echo "scan shift: chains from $report"

# Count each chain's flops in the report
if ! python3 - "$report" "$out/lengths.hex" <<'EOF'
import sys

lengths = {}
for number, line in enumerate(open(sys.argv[1]), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 5:
        sys.exit(f"scan shift: FAIL line {number} of the report has {len(fields)} fields")
    chain, position = int(fields[0]), int(fields[1])
    if position != lengths.get(chain, 0):
        sys.exit(f"scan shift: FAIL chain {chain} skips to position {position} on line {number}")
    lengths[chain] = position + 1
if sorted(lengths) != list(range(8)):
    sys.exit(f"scan shift: FAIL the report names chains {sorted(lengths)}, not 0 to 7")
with open(sys.argv[2], "w") as stream:
    for chain in range(8):
        stream.write(f"{lengths[chain]:x}\n")
print("scan shift: report lengths " + " ".join(str(lengths[chain]) for chain in range(8)))
EOF
then
  exit 1
fi

# Build with functional cell models, where each flop and latch switches 1 ns after its clock
# so that flops behind clock gates never see data of the same edge.
echo "scan shift: building with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/scan_shift_tb.vvp" -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    "$netlist" tb/scan_shift_tb.v > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "scan shift: FAIL build"
  exit 1
fi
echo "scan shift: built in $(( $(date +%s) - start )) s"

echo "scan shift: running"
vvp -n "$out/scan_shift_tb.vvp" +lengths="$out/lengths.hex" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "scan shift: finished in $(( $(date +%s) - start )) s"

passes=$(grep -c "^scan: chain [0-9]* length [0-9]* PASS$" "$out/run.log")
if [ "$status" -ne 0 ] || grep -qi "error" "$out/run.log"; then
  echo "scan shift: FAIL simulator error (exit $status)"
  exit 1
fi
if [ "$passes" -eq 8 ] && grep -q "^SCAN PASS 8 chains$" "$out/run.log"; then
  echo "scan shift: passed"
  exit 0
fi
echo "scan shift: failed, $passes of 8 chains pass"
exit 1
