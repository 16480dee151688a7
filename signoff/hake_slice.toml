include = "signoff/hake_slice.limits.toml"
design = "designs/hake_slice.json"

[files]
synth = "build/hake_slice/results/asap7/hake_slice/base/1_2_yosys.v"
odb = "build/hake_slice/results/asap7/hake_slice/base/6_final.odb"
gds = "build/hake_slice/results/asap7/hake_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hake_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hake_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hake_slice_shift.sdc"]

# Slice port budgets, derived in the plan
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.820]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
