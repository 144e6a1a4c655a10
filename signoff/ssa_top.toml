include = "signoff/ssa_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssa_top/results/asap7/ssa_top/base/1_2_yosys.v"
odb = "build/ssa_top/results/asap7/ssa_top/base/6_final.odb"
gds = "build/ssa_top/results/asap7/ssa_top/base/6_final.gds"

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
