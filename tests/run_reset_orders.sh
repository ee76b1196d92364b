#!/bin/bash
# Reset runs from random power-on states at depths 4 and 12

set -u
cd "$(dirname "$0")/.."
out=build/tb/reset_orders
mkdir -p "$out"

read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
models=(tb/models/sky130_fd_sc_hd__sdlclkp_1.v
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
tests="reset_core reset_ch reset_both"
seeds="1 2 3 4"

# run one reset run from a random start and keep its log
run_one() {
  local depth=$1 test=$2 seed=$3
  local log="$out/depth$depth/$test.seed$seed.log"
  "$out/depth$depth/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed \
      +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1
  local order
  order=$(grep -m1 '^power-up' "$log" | cut -c11-)
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "depth $depth $test start $seed: $order, BENCH PASS"
  else
    printf '%s\n%s\n' "depth $depth $test start $seed: $order, BENCH FAIL" \
        "$(grep -m3 -e 'ERROR' -e 'watchdog' "$log" | sed 's/^/    /')"
    touch "$out/failed"
  fi
}

rm -f "$out/failed"
for depth in 4 12; do
  mkdir -p "$out/depth$depth"

  # The bench sets no parameter, so the top is copied with another default depth.
  sed "s/parameter int STAGE_DEPTH = [0-9]*/parameter int STAGE_DEPTH = $depth/" rtl/zae.sv > "$out/depth$depth/zae.sv"
  if ! grep -q "parameter int STAGE_DEPTH = $depth\$" "$out/depth$depth/zae.sv"; then
    echo "reset orders: STAGE_DEPTH not found in rtl/zae.sv"
    echo "RESET ORDERS FAIL"
    exit 1
  fi
  files=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/zae.sv ]; then files+=("$out/depth$depth/zae.sv"); else files+=("$file"); fi
  done

  echo "building the bench at STAGE_DEPTH $depth"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module zae_tb -Mdir "$out/depth$depth/obj" -o bench \
      "${models[@]}" "${files[@]}" "${bench[@]}" > "$out/depth$depth/build.log" 2>&1; then
    tail -20 "$out/depth$depth/build.log"
    echo "RESET ORDERS FAIL"
    exit 1
  fi

  # run four at a time
  for test in $tests; do
    for seed in $seeds; do
      while [ "$(jobs -r | wc -l)" -ge 4 ]; do wait -n; done
      run_one "$depth" "$test" "$seed" &
    done
  done
  wait
done

if [ -e "$out/failed" ]; then
  echo "RESET ORDERS FAIL"
  exit 1
fi
echo "RESET ORDERS PASS"
