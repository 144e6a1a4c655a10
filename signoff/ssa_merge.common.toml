include = "signoff/ssa_merge.limits.toml"

# partition port budgets (constraints/ssa_merge/func.sdc): a quarter of the period after uncertainty
# inside the partition at each end; rst and scan_en fan out unregistered and get half
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.456]
output_ns = [-0.01, 0.456]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 7.477]
output_ns = [-0.01, 7.477]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/ssa_merge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_merge/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the tiles' memories, for the top's bench around this level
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

# the tiles run in lock-step, so the merge takes the step fields of tile 0 (Partitions, merge
# pins); the other tiles' copies come with the partition's pins and are equal by construction
[[allow]]
what = "unread_input"
names = ["in_last[1]", "in_last[2]", "in_last[3]", "in_sample[5]", "in_sample[6]", "in_sample[7]", "in_sample[8]", "in_sample[9]", "in_sample[10]", "in_sample[11]", "in_sample[12]", "in_sample[13]", "in_sample[14]", "in_sample[15]", "in_sample[16]", "in_sample[17]", "in_sample[18]", "in_sample[19]"]
reason = "the merge reads the step fields of tile 0 alone; the copies of tiles 1 to 3 are equal by construction and kept so that every tile drives the same pins"

[[allow]]
what = "unread_input"
names = ["in_first"]
reason = "the merge does not use the first-step flag; its four pins stay because the tile's pins are frozen"
