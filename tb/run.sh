#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
# one run per entry of the bench's plusargs in design.json, tests joined by commas
runs="workload dense_steps sparse_preload stream,bank_hold accumulate,drain_order core_reset cfg_reset,reset_timing backpressure breach registers sparse_fields,late_crossing"
if [ $# -gt 0 ]; then
  runs="$*"
fi

# packages ahead of the modules that import them
design=$(ls rtl/common/*.sv rtl/tile/*.sv rtl/merge/*.sv rtl/top/*.sv)
packages=$(echo "$design" | grep '_pkg\.sv$' | grep -v '^rtl/common/ssa_pkg\.sv$' || true)
modules=$(echo "$design" | grep -v '_pkg\.sv$')
sources="rtl/common/ssa_pkg.sv $packages $modules $(ls tb/models/*.sv) tb/ssa_bench_pkg.sv tb/ssa_top_tb.sv"

mkdir -p "$build"
if ! TMPDIR=${TMPDIR:-/tmp} verilator --binary --timing --assert -Wno-fatal -j 4 \
    --Mdir "$build/obj" --top-module ssa_top_tb -o ssa_top_tb $sources > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

status=0
for run in $runs; do
  log=$build/$run.log
  "$build/obj/ssa_top_tb" +test="$run" ${BENCH_ARGS:-} +period_ns=0.943 > "$log" 2>&1 || true
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  echo "$run: $verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done
exit $status
