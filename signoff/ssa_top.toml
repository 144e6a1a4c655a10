include = "signoff/ssa_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v"
odb = "build/ssa_top/results/asap7/ssa_top/base/6_final.odb"
gds = "build/ssa_top/results/asap7/ssa_top/base/6_final.gds"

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

# shift mode: every port gets half of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ssa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL declares the ports and ties scan_out low"

# a control register that loses its reset leaves dr_last unknown in the four-state run
[[fault]]
name = "dr_last_reset_lost"
build = "sed -i '/dr_last <= 1.b0;/d' rtl/top/ssa_drain_port.sv"
command = "scripts/four_state.sh"
says = "dr_last x at core edge 1 after the release"

# the floorplan check fails on a 20 um channel between the quad and the merge
[[fault]]
name = "wide_merge_channel"
build = "openroad -exit -no_init tests/faults/widen_merge_channel.tcl"
command = "env LEVEL=ssa_top ODB=build/ssa_top/results/asap7/ssa_top/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "to u_merge 20.0"
needs = ["build/ssa_top/results/asap7/ssa_top/base/3_place.odb"]
