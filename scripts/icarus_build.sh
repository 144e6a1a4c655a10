#!/bin/sh
# usage: scripts/icarus_build.sh BENCH_TOP BENCH_FILE OUTPUT LABEL [IVERILOG_OPTION]...
# the design's RTL and memory models with a bench, packages ahead of the modules that import them;
# the compile log goes beside OUTPUT
set -e
top=$1
bench=$2
output=$3
label=$4
shift 4

design=$(ls rtl/common/*.sv rtl/tile/*.sv rtl/merge/*.sv rtl/top/*.sv)
packages=$(echo "$design" | grep '_pkg\.sv$' | grep -v '^rtl/common/ssa_pkg\.sv$' || true)
modules=$(echo "$design" | grep -v '_pkg\.sv$')
sources="rtl/common/ssa_pkg.sv $packages $modules $(ls tb/models/*.sv) $bench"

log=$(dirname "$output")/compile.log
if ! iverilog -g2012 -I tb "$@" -o "$output" -s "$top" $sources > "$log" 2>&1; then
  grep -i error "$log" | head -20
  echo "$label FAIL: compile, see $log"
  exit 1
fi

# Icarus widens the sensitivity of an always_comb that selects constant bits, which changes
# no result. any other unsupported construct stops the check
unsupported=$(grep -i sorry "$log" | grep -v 'constant selects in always_\* processes are not fully supported' || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  echo "$label FAIL: constructs that Icarus does not support, see $log"
  exit 1
fi
