include = ["signoff/hake_sf.limits.toml", "signoff/hake_sf.power.toml"]
design = "designs/hake_sf.json"
patience = 4

[files]
synth = "build/hake_sf/results/asap7/hake_sf/base/1_2_yosys.v"
odb = "build/hake_sf/results/asap7/hake_sf/final/6_final.odb"
gds = "build/hake_sf/results/asap7/hake_sf/final/6_final.gds"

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

# Ports that the specification leaves unused (Hake-SF interface, sections
# Registers and Snoop responses)
[[allow]]
what = "unread_input"
names = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "every write-side field of the register map is bit 0 (CTRL.enable, BIST_CTRL.start); a write to ECC_LOG or PROTO_ERR clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["srsp_data[10]", "srsp_data[11]", "srsp_data[12]", "srsp_data[13]", "srsp_data[14]", "srsp_data[15]"]
reason = "bits 15:10 of the snoop response word are reserved"

[[allow]]
what = "constant_output"
names = ["prdata[28]", "prdata[29]"]
reason = "no register holds bits 28 and 29: ID has 0 there, a slice has 12 ways in 16:27 of BIST_FAIL_LO and BIST_FAIL_HI, BIST_CYCLES counts in 12 bits, ECC_LOG leaves 30:26 at 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Crossings between the core clock and the APB clock (Hake-SF plan, Reset
# and crossings). The list follows the drafts of the first whole run of the
# routed top, which found none listed.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous core reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage"]
reason = "asynchronous APB reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_ecc_request", "u_apb.clear_proto_request", "u_apb.enable_request", "u_apb.start_request", "u_apb.status_echo", "u_apb.u_active_sync.sync_out", "u_core_regs.core_active", "u_core_regs.request_ack", "u_core_regs.status_toggle"]
reason = "request levels held in the APB domain until the core acknowledges them, the acknowledge, the status toggle and its echo, and the core's active level, each a level from a register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hold_status", "u_core_regs.hold_slice_fail", "u_core_regs.hold_top_fail", "u_core_regs.hold_cycles", "u_core_regs.hold_ecc_log", "u_core_regs.hold_proto_err"]
to = ["u_apb.copy_status", "u_apb.copy_slice_fail", "u_apb.copy_top_fail", "u_apb.copy_cycles", "u_apb.copy_ecc_log", "u_apb.copy_proto_err"]
reason = "held status copied into the APB domain only when the synchronized status toggle (u_apb.u_toggle_sync, from u_core_regs.status_toggle) differs from its echo; the core loads them in the cycle it flips the toggle, and only once the echo of the last flip has come back, so they hold still while the APB side copies them"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.request_accept"]
to = ["u_apb.pslverr"]
reason = "the core sets its accept decision in the cycle it raises the acknowledge and holds both; pslverr takes it only once the synchronized acknowledge (u_apb.u_ack_sync, from u_core_regs.request_ack) is seen"
