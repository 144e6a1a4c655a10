#!/usr/bin/env bash
# the insertion and skew check on given hierarchy views: the functional flat timing sessions at
# both corners write the clock arrivals, which scripts/clock_hierarchy.tcl judges. A session's own
# timing verdict is left to make flat-timing; its log stays in OUT
# usage: scripts/flat_clock.sh VIEWS OUT
set -u
cd "$(dirname "$0")/.."
views=$1
out=$2
mkdir -p "$out"
for corner in slow fast; do
  rm -f "$out/func_$corner.arrivals"
  MODE=func CORNER=$corner VIEWS="$views" OUT="$out" sta -no_init -exit scripts/flat_timing.tcl \
    > "$out/func_$corner.log" 2>&1
done
OUT="$out" exec tclsh scripts/clock_hierarchy.tcl
