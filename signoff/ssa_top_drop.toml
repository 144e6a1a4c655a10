include = "signoff/ssa_top.common.toml"
design = "designs/ssa_top_drop.json"

# the final RTL drop, built by make drop-tree and the base's scripts in build/drop (flow/drop.mk)
[files]
synth = "build/drop/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v"
odb = "build/drop/ssa_top/results/asap7/ssa_top/eco/6_final.odb"
gds = "build/drop/ssa_top/results/asap7/ssa_top/eco/6_final.gds"

# hardened partitions: the drop's tile, and the base's merge, which the drop leaves as it is
[[macro]]
name = "ssa_tile"
lef = "build/drop/abstracts/ssa_tile/ssa_tile.lef"
gds = "build/drop/ssa_tile/results/asap7/ssa_tile/base/6_final.gds"
lib = { slow = "build/drop/abstracts/ssa_tile/ssa_tile_slow.lib", typical = "build/drop/abstracts/ssa_tile/ssa_tile_typical.lib", fast = "build/drop/abstracts/ssa_tile/ssa_tile_fast.lib" }
report = "build/signoff/ssa_tile_drop/report.json"

[[macro]]
name = "ssa_merge"
lef = "build/abstracts/ssa_merge/ssa_merge.lef"
gds = "build/ssa_merge/results/asap7/ssa_merge/base/6_final.gds"
lib = { slow = "build/abstracts/ssa_merge/ssa_merge_slow.lib", typical = "build/abstracts/ssa_merge/ssa_merge_typical.lib", fast = "build/abstracts/ssa_merge/ssa_merge_fast.lib" }
report = "build/signoff/ssa_merge_drop/report.json"

[frozen]
start = "build/ssa_top/results/asap7/ssa_top/eco/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the drop is built into the base's die, core and pin placement, which chip integration has"

# the base's faults, planted in the drop's copy of the tree and its build
# a control register that loses its reset leaves dr_last unknown in the four-state run
[[fault]]
name = "dr_last_reset_lost"
build = "sed -i '/dr_last <= 1.b0;/d' build/drop/tree/rtl/top/ssa_drain_port.sv"
command = "env -C build/drop/tree scripts/four_state.sh"
says = "dr_last x at core edge 1 after the release"

# a drain port that leaves reset with the top's logic lets a beat of a cut drain out when the
# merge's reset comes a cycle late
[[fault]]
name = "drain_port_reset_early"
build = "sed -i 's/drain_reset = core_reset | merge_reset;/drain_reset = core_reset;/' build/drop/tree/rtl/top/ssa_reset_control.sv"
command = "env -C build/drop/tree scripts/reset_pulse.sh merge_late"
says = "while no drain is due"

# a second synchronizer of core_rst_n in core_clk fails the reset structure check
[[fault]]
name = "second_core_sync"
build = "patch -s -p1 -d build/drop/tree < tests/faults/second_core_sync.patch"
command = "env -C build/drop/tree python3 scripts/reset_structure.py"
says = "caught by 2 synchronizers of clock core_clk"

# the floorplan check fails on a channel of about 20 um between the quad and the merge
[[fault]]
name = "wide_merge_channel"
build = "env -C build/drop/tree openroad -exit -no_init tests/faults/widen_merge_channel.tcl"
command = "env -C build/drop/tree LEVEL=ssa_top ODB=build/ssa_top/results/asap7/ssa_top/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL  channel east of u_tile1 to u_merge"
needs = ["build/drop/ssa_top/results/asap7/ssa_top/base/3_place.odb"]

# flat timing across the hierarchy stops when a partition's parasitics are left out: the merge's keep one net
[[fault]]
name = "merge_parasitics_lost"
build = "env -C build/drop/tree tclsh tests/faults/drop_merge_parasitics.tcl"
command = "env -C build/drop/tree MODE=func CORNER=slow VIEWS=build/hier_checks/6_final/views OUT=build/hier_fault sta -no_init -exit scripts/flat_timing.tcl"
says = "loaded drivers not annotated as read"
needs = ["build/drop/hier_checks/6_final/views/ssa_top.v", "build/drop/hier_checks/6_final/views/ssa_top.spef", "build/drop/hier_checks/6_final/views/ssa_tile.v", "build/drop/hier_checks/6_final/views/ssa_tile.spef", "build/drop/hier_checks/6_final/views/ssa_merge.v", "build/drop/hier_checks/6_final/views/ssa_merge.spef"]

# the insertion and skew check fails on a tile clocked late: the top's clock wire into u_tile3 given 25 kohm
[[fault]]
name = "tile3_clock_late"
build = "env -C build/drop/tree tclsh tests/faults/resistive_tile3_clock.tcl"
command = "env -C build/drop/tree scripts/flat_clock.sh build/hier_checks/6_final/views build/hier_fault"
says = "over the limit of 100.0"
needs = ["build/drop/hier_checks/6_final/views/ssa_top.v", "build/drop/hier_checks/6_final/views/ssa_top.spef", "build/drop/hier_checks/6_final/views/ssa_tile.v", "build/drop/hier_checks/6_final/views/ssa_tile.spef", "build/drop/hier_checks/6_final/views/ssa_merge.v", "build/drop/hier_checks/6_final/views/ssa_merge.spef"]

# the drop's abstract is the base's committed LEF, pin for pin; its Liberty views and scan
# definition are its own, committed under views/drop/, in the same sorted order as the base's
[[rebuilt]]
committed = "views/ssa_top/*.lef"
built = "build/drop/views/ssa_top/*.lef"

[[rebuilt]]
committed = "views/drop/ssa_top/*.lib"
built = "build/drop/views/ssa_top/*.lib"

[[rebuilt]]
committed = "views/drop/ssa_top/*.scan"
built = "build/drop/views/ssa_top/*.scan"
