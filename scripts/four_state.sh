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

mkdir -p "$build"
scripts/icarus_build.sh ssa_top_four_state_tb tb/four_state/ssa_top_four_state_tb.sv "$build/four_state.vvp" FOUR-STATE $defines

run=$build/run.log
timeout 300 vvp -n "$build/four_state.vvp" > "$run" 2>&1 || true
grep -e '^FOUR-STATE' -e '^STATUS' -e '^checked' "$run" || true
if [ "$(tail -n 2 "$run" | grep -c '^FOUR-STATE PASS$')" -ne 1 ] || grep -q '^FOUR-STATE ERROR' "$run"; then
  echo "four-state run failed, see $run"
  exit 1
fi
