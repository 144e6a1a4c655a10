include = "signoff/ssa_top.common.toml"
design = "design.json"

[files]
synth = "build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v"
odb = "build/ssa_top/results/asap7/ssa_top/eco/6_final.odb"
gds = "build/ssa_top/results/asap7/ssa_top/eco/6_final.gds"

# hardened partitions, by the views and GDS of their routed databases
[[macro]]
name = "ssa_tile"
lef = "build/abstracts/ssa_tile/ssa_tile.lef"
gds = "build/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"
lib = { slow = "build/abstracts/ssa_tile/ssa_tile_slow.lib", typical = "build/abstracts/ssa_tile/ssa_tile_typical.lib", fast = "build/abstracts/ssa_tile/ssa_tile_fast.lib" }

[[macro]]
name = "ssa_merge"
lef = "build/abstracts/ssa_merge/ssa_merge.lef"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"
lib = { slow = "build/abstracts/ssa_merge/ssa_merge_slow.lib", typical = "build/abstracts/ssa_merge/ssa_merge_typical.lib", fast = "build/abstracts/ssa_merge/ssa_merge_fast.lib" }

# a control register that loses its reset leaves dr_last unknown in the four-state run
[[fault]]
name = "dr_last_reset_lost"
build = "sed -i '/dr_last <= 1.b0;/d' rtl/top/ssa_drain_port.sv"
command = "scripts/four_state.sh"
says = "dr_last x at core edge 1 after the release"

# a drain port that leaves reset with the top's logic lets a beat of a cut drain out when the
# merge's reset comes a cycle late
[[fault]]
name = "drain_port_reset_early"
build = "sed -i 's/drain_reset = core_reset | merge_reset;/drain_reset = core_reset;/' rtl/top/ssa_reset_control.sv"
command = "scripts/reset_pulse.sh merge_late"
says = "while no drain is due"

# a second synchronizer of core_rst_n in core_clk fails the reset structure check
[[fault]]
name = "second_core_sync"
patch = "tests/faults/second_core_sync.patch"
command = "python3 scripts/reset_structure.py"
says = "caught by 2 synchronizers of clock core_clk"

# the floorplan check fails on a channel of about 20 um between the quad and the merge
[[fault]]
name = "wide_merge_channel"
build = "openroad -exit -no_init tests/faults/widen_merge_channel.tcl"
command = "env LEVEL=ssa_top ODB=build/ssa_top/results/asap7/ssa_top/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL  channel east of u_tile1 to u_merge"
needs = ["build/ssa_top/results/asap7/ssa_top/base/3_place.odb"]

# flat timing across the hierarchy stops when a partition's parasitics are left out: the merge's keep one net
[[fault]]
name = "merge_parasitics_lost"
build = "tclsh tests/faults/drop_merge_parasitics.tcl"
command = "env MODE=func CORNER=slow VIEWS=build/hier_checks/6_final/views OUT=build/hier_fault sta -no_init -exit scripts/flat_timing.tcl"
says = "loaded drivers not annotated as read"
needs = ["build/hier_checks/6_final/views/ssa_top.v", "build/hier_checks/6_final/views/ssa_top.spef", "build/hier_checks/6_final/views/ssa_tile.v", "build/hier_checks/6_final/views/ssa_tile.spef", "build/hier_checks/6_final/views/ssa_merge.v", "build/hier_checks/6_final/views/ssa_merge.spef"]

# the insertion and skew check fails on a tile clocked late: the top's clock wire into u_tile3 given 25 kohm
[[fault]]
name = "tile3_clock_late"
build = "tclsh tests/faults/resistive_tile3_clock.tcl"
command = "scripts/flat_clock.sh build/hier_checks/6_final/views build/hier_fault"
says = "over the limit of 100.0"
needs = ["build/hier_checks/6_final/views/ssa_top.v", "build/hier_checks/6_final/views/ssa_top.spef", "build/hier_checks/6_final/views/ssa_tile.v", "build/hier_checks/6_final/views/ssa_tile.spef", "build/hier_checks/6_final/views/ssa_merge.v", "build/hier_checks/6_final/views/ssa_merge.spef"]

# the hand-over views committed under views/ (make views, views/README.md) must be those of this
# build: the same LEF and scan definition, and Liberty figures within 1% or 0.5 ps. The Liberty
# views are written with each pin's timing groups in one fixed order (scripts/liberty_order.py),
# since the model writer gave the groups of cfg_rst_n, timed against both clocks, in another order
# in two runs on identical databases, and this check compares the groups in their order
[[rebuilt]]
committed = "views/ssa_top/*.lef"
built = "build/views/ssa_top/*.lef"

[[rebuilt]]
committed = "views/ssa_top/*.lib"
built = "build/views/ssa_top/*.lib"

[[rebuilt]]
committed = "views/ssa_top/*.scan"
built = "build/views/ssa_top/*.scan"
