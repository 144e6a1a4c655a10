include = "signoff/ssa_tile.limits.toml"

# partition port budgets (constraints/ssa_tile/func.sdc): a quarter of the period after uncertainty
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
name = "wr_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.01, 0.684]
output_ns = [-0.01, 0.684]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
optional = true

[[timing.port]]
name = "out_*"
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
sdc = ["constraints/ssa_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_tile/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# the activation banks and accumulators, for the top's bench around this level
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL declares the ports and ties scan_out low"
