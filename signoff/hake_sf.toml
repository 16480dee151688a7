include = ["signoff/hake_sf.limits.toml", "signoff/hake_sf.power.toml"]
design = "designs/hake_sf.json"
patience = 4

[files]
synth = "build/hake_sf/results/asap7/hake_sf/base/1_2_yosys.v"
odb = "build/hake_sf/results/asap7/hake_sf/base/6_final.odb"
gds = "build/hake_sf/results/asap7/hake_sf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hake_sf_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hake_sf_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hake_sf_shift.sdc"]

[[macro]]
name = "hake_slice"
lef = "build/hake_slice/views/hake_slice.lef"
gds = "build/hake_slice/results/asap7/hake_slice/base/6_final.gds"
lib = { slow = "build/hake_slice/views/hake_slice_slow.lib", typical = "build/hake_slice/views/hake_slice_typical.lib", fast = "build/hake_slice/views/hake_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
