include = "signoff/walvis_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/walvis_dpd.v"
def = "build/flow/final/walvis_dpd.def"
gds = "build/flow/final/walvis_dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Ports that the specification's port table leaves to the block: resets, scan and the clock
# ports in functional mode, and every port in shift mode, with the budgets of the SDC.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.start_req", "u_ahb.rb_req"]
reason = "start and readback requests are levels held until their acknowledge, each on a two-flop synchronizer in u_cdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_ack", "u_cdc.rb_ack", "u_seq.busy", "u_cdc.core_ready", "u_solver.rejected"]
reason = "acknowledges and status levels of the core, each on a two-flop synchronizer in u_cdc"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.launch_*"]
reason = "settings held from an accepted START to the next; the core loads them on start_pulse from u_cdc.u_start_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rb_index"]
reason = "readback index held from the request until its acknowledge falls; loaded on rb_load from u_cdc.u_rb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rb_data"]
reason = "readback word held from the acknowledge to the next request; the slave samples it once u_cdc.u_rb_ack_sync shows the acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] selects a transfer"
