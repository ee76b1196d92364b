#!/bin/bash
# Langen-ZAE protocol model runs

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (apt-get install -y rumur)"
  exit 1
fi

failures=0
passes=0

# Check one size of a model: copy it, override its constants, build and run it.
check() {
  local name=$1
  local model=$2
  shift 2
  local source=$build/$name.m
  cp "$here/$model" "$source"

  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "$name: no constant $constant in $model"
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  echo "$name: generating and compiling"
  rumur --quiet --threads "$threads" --output "$build/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "$name: checking ${*:-at the sizes in $model}"
  local status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local summary
  summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS, $summary"
    passes=$((passes + 1))
  elif [ "$status" -eq 124 ]; then
    echo "$name: FAIL, not finished in $limit s"
    failures=$((failures + 1))
  else
    echo "$name: FAIL, $summary"
    grep -E "Assertion failed|Invariant .* failed|deadlock" "$build/$name.log" | head -3
    echo "$name: trace in $build/$name.log"
    failures=$((failures + 1))
  fi
}

# message model
check messages_two_zones zae_messages.m
check messages_one_slot zae_messages.m SLOTS=1
check messages_core_reset zae_messages.m ZONES=1 SLOTS=1 CAPACITY=5 STRIPES=3 \
  GENERATIONS=2 CORE_RESET=true

# tracker model
check tracker_two_slots zae_tracker.m
check tracker_window zae_tracker.m ZONES=1 SLOTS=1 CAPACITY=5 STRIPES=3 WINDOW=2 \
  ZONE_CONFIG=false
check tracker_acks zae_tracker.m ZONES=1 SLOTS=1 CAPACITY=3 STRIPES=2 WINDOW=2 \
  ACK_DEPTH=2

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
