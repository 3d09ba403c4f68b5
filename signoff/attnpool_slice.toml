# Girvan-AttnPool slice partition, as implemented
include = "signoff/attnpool_slice.limits.toml"
design = "designs/attnpool_slice.json"

[files]
synth = "build/attnpool_slice/synth/attnpool_slice.v"
def = "build/attnpool_slice/final/attnpool_slice.def"
gds = "build/attnpool_slice/final/attnpool_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/attnpool_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attnpool_slice_shift.sdc"]

# port budgets of the partition, whose every port meets a register
# data inputs: hold counts from 24 ps, which the top's arrivals exceed
[[timing.port]]
name = ["bc_*", "cfg_*", "rst_n"]
input_pct = [2.0, 50.0]

[[timing.port]]
name = ["q_*", "r_read"]
input_pct = [2.0, 50.0]

[[timing.port]]
name = ["r_valid", "r_data", "st_*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# query queue and result buffer memories
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# history memories of the top, which the bench holds around the slice
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched after the first placement, and the RTL ties every scan output low"
