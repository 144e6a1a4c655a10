ssa_tile-place-4
================

A rerun of the tile with the core sized for 50% after scan insertion. The
tile RTL changed while the floorplan ran, and the flow's placement step,
called with the full cell list, synthesized the tile again on its own::

   make --no-print-directory -C /opt/orfs/flow ... DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' ... place
   /opt/orfs/flow/scripts/synth.sh /opt/orfs/flow/scripts/synth.tcl .../ssa_tile/base/1_2_yosys.log

That netlist would have been mapped with SLVT, against the synthesis policy
of ``ssa_merge-synth-1``. The run was stopped in its second floorplan, and
no figure of it is kept.

The floorplan and placement targets now pass the synthesized netlist and
its source to the flow as old files (``make -o``), so that only
``synth-LEVEL`` synthesizes, with its own cell list. A stage whose settings,
hooks or SDC are newer than its database is removed and runs again with
every stage after it, because the flow itself tracks only the files it
builds. ``ssa_tile-place-5`` is the rerun.
