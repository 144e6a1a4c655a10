#!/bin/sh
# usage: scripts/views.sh LEVEL RESULTS ABSTRACT OUT
# gathers the hand-over views of a routed level into OUT: its GDS, LEF, Liberty view of each
# corner, routed netlist and SPEF, the SDC of each mode, and its scan definition, traced here on
# the same database. A top's trace reads its partitions' chain tables from their views beside OUT,
# so the partitions go first. A manifest names the commit and the hash of every file
set -eu
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/views.sh LEVEL RESULTS ABSTRACT OUT"
  exit 2
fi
level=$1
results=$2
abstract=$3
out=$4

fail() {
  echo "VIEWS FAIL: $level: $1"
  exit 1
}

for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$results/6_final.spef" \
    "$abstract/$level.lef" "$abstract/${level}_slow.lib" "$abstract/${level}_typical.lib" \
    "$abstract/${level}_fast.lib" "constraints/$level/func.sdc" "constraints/$level/shift.sdc"; do
  [ -f "$file" ] || fail "no $file"
done

rm -rf "$out"
mkdir -p "$out/trace"

# the partitions' chain tables, from their own views
partitions=""
if [ "$level" = ssa_top ]; then
  for partition in ssa_tile ssa_merge; do
    table=$(dirname "$out")/$partition/trace/chains.txt
    [ -f "$table" ] || fail "no chain table of $partition in $table: build its views first"
    partitions="$partitions $partition $table"
  done
fi

if ! env PARTITION_CHAINS="$partitions" OUTPUT="$out/trace" openroad -exit -no_init -threads 4 \
    -db "$results/6_final.odb" tb/scan/scan_chains.tcl > "$out/trace/chains.log" 2>&1; then
  tail -n 5 "$out/trace/chains.log"
  fail "tracing the chains, see $out/trace/chains.log"
fi
grep -qx 'errors 0' "$out/trace/chains.txt" || fail "the chains have errors, see $out/trace/chains.log"
# the tracer's netlist and wrapper serve the shift simulation only
rm -f "$out/trace/$level.v" "$out/trace/scan_dut.sv"
mv "$out/trace/$level.scan" "$out/$level.scan"

cp "$results/6_final.gds" "$out/$level.gds"
cp "$results/6_final.v" "$out/$level.v"
cp "$results/6_final.spef" "$out/$level.spef"
cp "$abstract/$level.lef" "$out/$level.lef"
# the Liberty views with each pin's timing groups in one fixed order, since the model writer's
# order for a pin timed against two clocks is not the same from run to run
for corner in slow typical fast; do
  "${PYTHON:-/usr/bin/python3}" scripts/liberty_order.py "$abstract/${level}_$corner.lib" "$out/${level}_$corner.lib" \
    || fail "ordering the $corner Liberty view"
done
for mode in func shift; do
  cp "constraints/$level/$mode.sdc" "$out/${level}_$mode.sdc"
done

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit, with uncommitted changes"
fi
{
  echo "# views of $level from $results, commit $commit, written by scripts/views.sh"
  (cd "$out" && sha1sum "$level".* "${level}"_*)
} > "$out/MANIFEST"
echo "views of $level in $out:"
sed 1d "$out/MANIFEST" | awk '{ print "  " $2 }'
