#!/usr/bin/env bash
# every level from its RTL to GDS, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
python=${PYTHON:-/usr/bin/python3}
STEPS=build/signoff_steps
mkdir -p $STEPS
rm -f $STEPS/*.status

# only a pass is signed off
ACCEPTED=PASS
. scripts/steps.sh

# the top's routed database is the one after its change
results() {
  if [ "$1" = ssa_top ]; then
    echo "build/$1/results/asap7/$1/eco"
  else
    echo "build/$1/results/asap7/$1/base"
  fi
}

# the drop's copy of the tree (flow/drop.mk), whose own scripts run the drop's checks
drop=build/drop/tree
step drop-tree make drop-tree

# layouts: the partitions of both revisions side by side, each with its hand-over views, which its
# sign-off compares with the committed ones; the drop's merge is the base's
step layout-ssa_tile make place-ssa_tile timing-ssa_tile views-ssa_tile &
step layout-ssa_merge make place-ssa_merge timing-ssa_merge views-ssa_merge &
step layout-ssa_tile-drop make drop-place-ssa_tile drop-timing-ssa_tile drop-views-ssa_tile &
wait

# own checks of a level, in the tree ($1) of its revision
own_checks() {
  local tree=$1
  local level=$2
  local suffix=$3
  local results
  results=$(results "$level")
  step "scan-shift-$level$suffix" "$tree/scripts/scan_shift.sh" "$level"
  step "floorplan-$level$suffix" env -C "$tree" LEVEL=$level ODB=$results/6_final.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
  step "slvt-$level$suffix" env -C "$tree" openroad -exit -no_init -db $results/6_final.odb flow/scripts/slvt_share.tcl
}

# the partitions' sign-off and own checks run beside the tops' layouts, on the three cores that
# their twelve threads leave; a top's sign-off comes after them, since its levels check reads
# their verdicts
(
  for level in ssa_tile ssa_merge; do
    step "signoff-$level" signoff_step run signoff/$level.toml -j 3
    own_checks . $level ""
  done
  step signoff-ssa_tile-drop signoff_step run signoff/ssa_tile_drop.toml -j 3
  own_checks $drop ssa_tile -drop
  step signoff-ssa_merge-drop signoff_step run signoff/ssa_merge_drop.toml -j 3
) &
partitions=$!
step layout-ssa_top make place-ssa_top timing-ssa_top
wait $partitions

# the top's checks, in the tree of its revision, by the make targets of that revision (prefix drop-)
top_checks() {
  local tree=$1
  local suffix=$2
  local config=$3
  local jobs=$4
  local targets=$5
  # the netlists and parasitics of every level, which the top's faults of flat timing and the clock check need
  step "hierarchy-views$suffix" make ${targets}hierarchy-views
  # the top's hand-over views, with its own LEF and Liberty views, ahead of its sign-off, which
  # compares them with the committed ones
  step "views-ssa_top$suffix" make ${targets}views-ssa_top
  # the sign-off run, with the stand-in for its drc item rule/M4.W.3 (signoff/pending) after it, beside
  # the own checks, which read none of its results: the stand-in holds that the markers all lie on the
  # memories inside the partitions, which the top's drc leaves empty
  (
    step "signoff-ssa_top$suffix" signoff_step run "$config" -j "$jobs"
    step "drc-nested-ssa_top$suffix" "$python" scripts/nested_macro_markers.py \
      "build/signoff/$(basename "$config" .toml)/drc/violations.txt" M4.W.3 \
      "$tree/$(results ssa_top)/6_final.def" "$tree/$(results ssa_tile)/6_final.def" "$tree/$(results ssa_merge)/6_final.def"
  ) &
  own_checks "$tree" ssa_top "$suffix"
  step "four-state$suffix" "$tree/scripts/four_state.sh"
  step "reset-structure$suffix" env -C "$tree" "$python" scripts/reset_structure.py
  step "reset-pulse$suffix" "$tree/scripts/reset_pulse.sh"
  # across the hierarchy
  step "flat-timing$suffix" make ${targets}flat-timing
  step "clock-skew$suffix" make ${targets}clock-skew
  wait
}
# the base's top is checked beside the drop's top layout, and the drop's top beside the rest of the
# base's checks, on the cores that those leave; with the drop's checks after the base's, the run of
# commit 8738fb2 could not have ended within a working session
top_checks . "" signoff/ssa_top.toml 3 "" &
base_top=$!
step layout-ssa_top-drop make drop-place-ssa_top drop-timing-ssa_top
top_checks $drop -drop signoff/ssa_top_drop.toml 11 drop-
wait $base_top

summary signoff 43
