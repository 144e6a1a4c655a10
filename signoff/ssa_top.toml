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


# the top is fed at bump sites 50 um apart on each rail, VSS half a pitch from VDD, each a 16 um
# pad joined to the M9 straps of its rail beneath it, as the specification assumes; the lists are
# printed by flow/scripts/bump_points.tcl on the top's floorplan
[power]
sources.VDD = [["M9", 7.252, 4.500], ["M9", 7.252, 12.500], ["M9", 7.252, 20.500], ["M9", 7.252, 54.500], ["M9", 7.252, 62.500], ["M9", 7.252, 70.500], ["M9", 7.252, 104.500], ["M9", 7.252, 112.500], ["M9", 7.252, 120.500], ["M9", 7.252, 154.500], ["M9", 7.252, 162.500], ["M9", 7.252, 170.500], ["M9", 18.052, 4.500], ["M9", 18.052, 12.500], ["M9", 18.052, 20.500], ["M9", 18.052, 54.500], ["M9", 18.052, 62.500], ["M9", 18.052, 70.500], ["M9", 18.052, 104.500], ["M9", 18.052, 112.500], ["M9", 18.052, 120.500], ["M9", 18.052, 154.500], ["M9", 18.052, 162.500], ["M9", 18.052, 170.500], ["M9", 61.252, 4.500], ["M9", 61.252, 12.500], ["M9", 61.252, 20.500], ["M9", 61.252, 54.500], ["M9", 61.252, 62.500], ["M9", 61.252, 70.500], ["M9", 61.252, 104.500], ["M9", 61.252, 112.500], ["M9", 61.252, 120.500], ["M9", 61.252, 154.500], ["M9", 61.252, 162.500], ["M9", 61.252, 170.500], ["M9", 104.452, 4.500], ["M9", 104.452, 12.500], ["M9", 104.452, 20.500], ["M9", 104.452, 54.500], ["M9", 104.452, 62.500], ["M9", 104.452, 70.500], ["M9", 104.452, 104.500], ["M9", 104.452, 112.500], ["M9", 104.452, 120.500], ["M9", 104.452, 154.500], ["M9", 104.452, 162.500], ["M9", 104.452, 170.500], ["M9", 115.252, 4.500], ["M9", 115.252, 12.500], ["M9", 115.252, 20.500], ["M9", 115.252, 54.500], ["M9", 115.252, 62.500], ["M9", 115.252, 70.500], ["M9", 115.252, 104.500], ["M9", 115.252, 112.500], ["M9", 115.252, 120.500], ["M9", 115.252, 154.500], ["M9", 115.252, 162.500], ["M9", 115.252, 170.500], ["M9", 158.452, 4.500], ["M9", 158.452, 12.500], ["M9", 158.452, 20.500], ["M9", 158.452, 54.500], ["M9", 158.452, 62.500], ["M9", 158.452, 70.500], ["M9", 158.452, 104.500], ["M9", 158.452, 112.500], ["M9", 158.452, 120.500], ["M9", 158.452, 154.500], ["M9", 158.452, 162.500], ["M9", 158.452, 170.500], ["M9", 169.252, 4.500], ["M9", 169.252, 12.500], ["M9", 169.252, 20.500], ["M9", 169.252, 54.500], ["M9", 169.252, 62.500], ["M9", 169.252, 70.500], ["M9", 169.252, 104.500], ["M9", 169.252, 112.500], ["M9", 169.252, 120.500], ["M9", 169.252, 154.500], ["M9", 169.252, 162.500], ["M9", 169.252, 170.500], ["M9", 212.452, 4.500], ["M9", 212.452, 12.500], ["M9", 212.452, 20.500], ["M9", 212.452, 54.500], ["M9", 212.452, 62.500], ["M9", 212.452, 70.500], ["M9", 212.452, 104.500], ["M9", 212.452, 112.500], ["M9", 212.452, 120.500], ["M9", 212.452, 154.500], ["M9", 212.452, 162.500], ["M9", 212.452, 170.500], ["M9", 255.652, 4.500], ["M9", 255.652, 12.500], ["M9", 255.652, 20.500], ["M9", 255.652, 54.500], ["M9", 255.652, 62.500], ["M9", 255.652, 70.500], ["M9", 255.652, 104.500], ["M9", 255.652, 112.500], ["M9", 255.652, 120.500], ["M9", 255.652, 154.500], ["M9", 255.652, 162.500], ["M9", 255.652, 170.500], ["M9", 266.452, 4.500], ["M9", 266.452, 12.500], ["M9", 266.452, 20.500], ["M9", 266.452, 54.500], ["M9", 266.452, 62.500], ["M9", 266.452, 70.500], ["M9", 266.452, 104.500], ["M9", 266.452, 112.500], ["M9", 266.452, 120.500], ["M9", 266.452, 154.500], ["M9", 266.452, 162.500], ["M9", 266.452, 170.500], ["M9", 309.652, 4.500], ["M9", 309.652, 12.500], ["M9", 309.652, 20.500], ["M9", 309.652, 54.500], ["M9", 309.652, 62.500], ["M9", 309.652, 70.500], ["M9", 309.652, 104.500], ["M9", 309.652, 112.500], ["M9", 309.652, 120.500], ["M9", 309.652, 154.500], ["M9", 309.652, 162.500], ["M9", 309.652, 170.500], ["M9", 320.452, 4.500], ["M9", 320.452, 12.500], ["M9", 320.452, 20.500], ["M9", 320.452, 54.500], ["M9", 320.452, 62.500], ["M9", 320.452, 70.500], ["M9", 320.452, 104.500], ["M9", 320.452, 112.500], ["M9", 320.452, 120.500], ["M9", 320.452, 154.500], ["M9", 320.452, 162.500], ["M9", 320.452, 170.500], ["M9", 363.652, 4.500], ["M9", 363.652, 12.500], ["M9", 363.652, 20.500], ["M9", 363.652, 54.500], ["M9", 363.652, 62.500], ["M9", 363.652, 70.500], ["M9", 363.652, 104.500], ["M9", 363.652, 112.500], ["M9", 363.652, 120.500], ["M9", 363.652, 154.500], ["M9", 363.652, 162.500], ["M9", 363.652, 170.500]]
sources.VSS = [["M9", 36.452, 29.500], ["M9", 36.452, 37.500], ["M9", 36.452, 45.500], ["M9", 36.452, 79.500], ["M9", 36.452, 87.500], ["M9", 36.452, 95.500], ["M9", 36.452, 129.500], ["M9", 36.452, 137.500], ["M9", 36.452, 145.500], ["M9", 36.452, 179.500], ["M9", 36.452, 186.849], ["M9", 79.652, 29.500], ["M9", 79.652, 37.500], ["M9", 79.652, 45.500], ["M9", 79.652, 79.500], ["M9", 79.652, 87.500], ["M9", 79.652, 95.500], ["M9", 79.652, 129.500], ["M9", 79.652, 137.500], ["M9", 79.652, 145.500], ["M9", 79.652, 179.500], ["M9", 79.652, 186.849], ["M9", 90.452, 29.500], ["M9", 90.452, 37.500], ["M9", 90.452, 45.500], ["M9", 90.452, 79.500], ["M9", 90.452, 87.500], ["M9", 90.452, 95.500], ["M9", 90.452, 129.500], ["M9", 90.452, 137.500], ["M9", 90.452, 145.500], ["M9", 90.452, 179.500], ["M9", 90.452, 186.849], ["M9", 133.652, 29.500], ["M9", 133.652, 37.500], ["M9", 133.652, 45.500], ["M9", 133.652, 79.500], ["M9", 133.652, 87.500], ["M9", 133.652, 95.500], ["M9", 133.652, 129.500], ["M9", 133.652, 137.500], ["M9", 133.652, 145.500], ["M9", 133.652, 179.500], ["M9", 133.652, 186.849], ["M9", 144.452, 29.500], ["M9", 144.452, 37.500], ["M9", 144.452, 45.500], ["M9", 144.452, 79.500], ["M9", 144.452, 87.500], ["M9", 144.452, 95.500], ["M9", 144.452, 129.500], ["M9", 144.452, 137.500], ["M9", 144.452, 145.500], ["M9", 144.452, 179.500], ["M9", 144.452, 186.849], ["M9", 187.652, 29.500], ["M9", 187.652, 37.500], ["M9", 187.652, 45.500], ["M9", 187.652, 79.500], ["M9", 187.652, 87.500], ["M9", 187.652, 95.500], ["M9", 187.652, 129.500], ["M9", 187.652, 137.500], ["M9", 187.652, 145.500], ["M9", 187.652, 179.500], ["M9", 187.652, 186.849], ["M9", 230.852, 29.500], ["M9", 230.852, 37.500], ["M9", 230.852, 45.500], ["M9", 230.852, 79.500], ["M9", 230.852, 87.500], ["M9", 230.852, 95.500], ["M9", 230.852, 129.500], ["M9", 230.852, 137.500], ["M9", 230.852, 145.500], ["M9", 230.852, 179.500], ["M9", 230.852, 186.849], ["M9", 241.652, 29.500], ["M9", 241.652, 37.500], ["M9", 241.652, 45.500], ["M9", 241.652, 79.500], ["M9", 241.652, 87.500], ["M9", 241.652, 95.500], ["M9", 241.652, 129.500], ["M9", 241.652, 137.500], ["M9", 241.652, 145.500], ["M9", 241.652, 179.500], ["M9", 241.652, 186.849], ["M9", 284.852, 29.500], ["M9", 284.852, 37.500], ["M9", 284.852, 45.500], ["M9", 284.852, 79.500], ["M9", 284.852, 87.500], ["M9", 284.852, 95.500], ["M9", 284.852, 129.500], ["M9", 284.852, 137.500], ["M9", 284.852, 145.500], ["M9", 284.852, 179.500], ["M9", 284.852, 186.849], ["M9", 295.652, 29.500], ["M9", 295.652, 37.500], ["M9", 295.652, 45.500], ["M9", 295.652, 79.500], ["M9", 295.652, 87.500], ["M9", 295.652, 95.500], ["M9", 295.652, 129.500], ["M9", 295.652, 137.500], ["M9", 295.652, 145.500], ["M9", 295.652, 179.500], ["M9", 295.652, 186.849], ["M9", 338.852, 29.500], ["M9", 338.852, 37.500], ["M9", 338.852, 45.500], ["M9", 338.852, 79.500], ["M9", 338.852, 87.500], ["M9", 338.852, 95.500], ["M9", 338.852, 129.500], ["M9", 338.852, 137.500], ["M9", 338.852, 145.500], ["M9", 338.852, 179.500], ["M9", 338.852, 186.849]]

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

# registers are 32-bit words, and the interface ignores bits 1 and 0 of cfg_addr
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers, whose bits 1 and 0 the interface ignores"

# register port handshake and its held fields
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_cfg", "u_cfg_bridge.acknowledge_core"]
reason = "the four-phase request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_addr", "cfg_we", "cfg_wdata"]
to = ["u_cfg_bridge.access_address", "u_cfg_bridge.access_write", "u_cfg_bridge.access_wdata"]
reason = "the master holds address, direction and write data from the raise of cfg_req until it sees cfg_ack, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.read_data_core"]
to = ["u_cfg_bridge.cfg_rdata"]
reason = "the core holds the read data from before it raises the acknowledge, and the cfg_clk side takes it when the synchronized acknowledge rises"

# resets, each caught by two asynchronously cleared flops of its synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.catch1_n", "u_reset_control.u_core_sync.catch2_n", "u_reset_control.u_drain_sync.catch1_n", "u_reset_control.u_drain_sync.catch2_n"]
reason = "core_rst_n is asynchronous and reaches only the catch flops of the core and drain synchronizers"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_control.u_bridge_sync.catch1_n", "u_reset_control.u_bridge_sync.catch2_n"]
reason = "the core side of the register port follows cfg_rst_n through the catch flops of its own synchronizer"

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_merge.scan_in", "u_tile*.scan_in"]
reason = "the partitions' scan inputs are read only with scan_en high, which is held low in functional mode"
