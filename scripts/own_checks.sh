#!/usr/bin/env bash
# Project post-layout checks

set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
usage="usage: own_checks.sh DATABASE [--spef-dir DIR | --estimate] [--allowance UM] [--out DIR]"

# Read the command line
database=""
parasitics=()
allowance=()
out="$root/build/checks"
while [ $# -gt 0 ]; do
  case "$1" in
    --spef-dir) parasitics+=(--spef-dir "$2"); shift 2 ;;
    --estimate) parasitics+=(--estimate); shift ;;
    --allowance) allowance=(--allowance "$2"); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) [ -z "$database" ] || { echo "$usage" >&2; exit 2; }; database="$1"; shift ;;
  esac
done
[ -n "$database" ] || { echo "$usage" >&2; exit 2; }
mkdir -p "$out"
summary="$out/own_checks.rpt"
: > "$summary"
failed=0

# Run one check and keep its verdict
run_check() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "own_checks: $name: $*"
  "$@" 2>&1 | tee "$out/$name.log"
  local status=${PIPESTATUS[0]}
  local verdict=PASS
  if [ "$status" -ne 0 ]; then
    verdict="FAIL (exit $status)"
    failed=1
  fi
  printf '%-18s %-16s %4d s  %s\n' "$name" "$verdict" $((SECONDS - started)) "$out/$name.log" | tee -a "$summary"
}

run_check clock_tree tclsh "$root/scripts/check_clock_tree.tcl" "$database" ${parasitics[@]+"${parasitics[@]}"} --out "$out"
run_check trunk_report python3 "$root/scripts/trunk_report.py" "$database" ${allowance[@]+"${allowance[@]}"} --out "$out"
run_check layers python3 "$root/scripts/check_layers.py" "$database" --out "$out"

# Give the verdict
echo "own_checks: verdicts"
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "own_checks: FAIL" | tee -a "$summary"
  exit 1
fi
echo "own_checks: PASS" | tee -a "$summary"
