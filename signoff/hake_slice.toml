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

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
