#!/bin/sh
# usage: scripts/four_state.sh [-D NAME]...
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${FOUR_STATE_BUILD:-build/own_checks/four_state}
defines=""
while [ $# -gt 0 ]; do
  case $1 in
    -D) defines="$defines -D$2"; shift 2 ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done

sources="$(scripts/rtl_sources.sh) tb/four_state/ssa_top_four_state_tb.sv"

mkdir -p "$build"
log=$build/compile.log
if ! iverilog -g2012 -I tb $defines -o "$build/four_state.vvp" -s ssa_top_four_state_tb $sources > "$log" 2>&1; then
  grep -i error "$log" | head -20
  echo "FOUR-STATE FAIL: compile, see $log"
  exit 1
fi

# Icarus widens the sensitivity of an always_comb that selects constant bits, which changes
# no result. any other unsupported construct stops the check
unsupported=$(grep -i sorry "$log" | grep -v 'constant selects in always_\* processes are not fully supported' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  echo "FOUR-STATE FAIL: constructs that Icarus does not support, see $log"
  exit 1
fi

run=$build/run.log
timeout 300 vvp -n "$build/four_state.vvp" > "$run" 2>&1 || true
grep -e '^FOUR-STATE' -e '^STATUS' -e '^checked' "$run" || true
if [ "$(tail -n 2 "$run" | grep -c '^FOUR-STATE PASS$')" -ne 1 ] || grep -q '^FOUR-STATE ERROR' "$run"; then
  echo "four-state run failed, see $run"
  exit 1
fi
