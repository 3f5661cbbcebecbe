include = "signoff/walvis_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/repair/synth/walvis_dpd.v"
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

# FAULTS
# Each own check on one damaged input. Built files are damaged in the copy by
# tests/faults/damage.py, and no command remakes the layout.
[[fault]]
name = "scan_si_tied"
build = "python3 tests/faults/damage.py scan_si_tied"
command = "make scan-shift"
says = "chain 5: ends at net"
needs = ["build/flow/detail_place/walvis_dpd.v", "build/flow/scan_stitch/chains.tsv"]

[[fault]]
name = "scan_se_tied"
build = "python3 tests/faults/damage.py scan_se_tied"
command = "make scan-shift"
says = "chain 11, cycle"
needs = ["build/flow/detail_place/walvis_dpd.v", "build/flow/scan_stitch/chains.tsv"]

[[fault]]
name = "coef_valid_no_reset"
patch = "tests/faults/coef_valid_no_reset.patch"
command = "make fourstate-rtl"
says = "coef_valid is x"

[[fault]]
name = "coef_valid_held"
build = "python3 tests/faults/damage.py coef_valid_held"
command = "make -o build/flow/synth/walvis_dpd.v fourstate-netlist"
says = "coef_valid is x"
needs = ["build/flow/synth/walvis_dpd.v"]

# One session, the functional mode at TT, where both clock rules are judged.
[[fault]]
name = "clock_slew"
build = "python3 tests/faults/damage.py clock_slew"
command = "make -o build/flow/final/walvis_dpd.gds clock-report CLOCK_MODES=func CLOCK_CORNERS=TT"
says = "clock tree pins over 60 ps at the typical corner"
needs = ["build/flow/final/walvis_dpd.def", "build/flow/final/walvis_dpd.spef"]

[[fault]]
name = "sram_lead"
build = "python3 tests/faults/damage.py sram_lead"
command = "make -o build/flow/final/walvis_dpd.gds clock-report CLOCK_MODES=func CLOCK_CORNERS=TT"
says = "u_buffer_a.u_macro leads its registers by"
needs = ["build/flow/final/walvis_dpd.def", "build/flow/final/walvis_dpd.spef"]

[[fault]]
name = "pin_side"
build = "python3 tests/faults/damage.py pin_side"
command = "make -o build/flow/detail_place/walvis_dpd.odb check-floorplan"
says = "misplaced: coef_valid"
needs = ["build/flow/detail_place/walvis_dpd.def", "build/flow/detail_place/walvis_dpd.v"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage.py macro_turned"
command = "make -o build/flow/detail_place/walvis_dpd.odb check-floorplan"
says = "MISS  macro/u_solver_mem0.u_macro/orientation"
needs = ["build/flow/detail_place/walvis_dpd.def", "build/flow/detail_place/walvis_dpd.v"]

[[fault]]
name = "slot_moved"
build = "python3 tests/faults/damage.py slot_moved"
command = "make -o build/flow/final/walvis_dpd.gds check-slots"
says = "scripted registers more than 1.0 um from their slots"
needs = ["build/flow/final/walvis_dpd.def", "build/flow/slice/slots.tsv"]

[[fault]]
name = "slvt_flood"
build = "python3 tests/faults/damage.py slvt_flood"
command = "python3 scripts/slvt_share.py build/flow/detail_place/walvis_dpd.v"
says = "50.0% SLVT"
needs = ["build/flow/detail_place/walvis_dpd.v"]

[[fault]]
name = "arc_dropped"
build = "python3 tests/faults/damage.py arc_dropped"
command = "FLOW_DIR=build/flow VIEWS_DIR=build/handoff python3 scripts/check_views.py --empty-cells 'fakeram.*' build/handoff"
says = "TT view has no early and late core_clk to coef_valid arc"
needs = ["build/handoff/*", "build/flow/final/walvis_dpd.def"]

[[fault]]
name = "sdc_sources_file"
build = "python3 tests/faults/damage.py sdc_sources_file"
command = "FLOW_DIR=build/flow VIEWS_DIR=build/handoff python3 scripts/check_views.py --empty-cells 'fakeram.*' build/handoff"
says = "'source' is not an SDC command"
needs = ["build/handoff/*", "build/flow/final/walvis_dpd.def"]

# The final netlist loses a hold buffer on chain 15. The SDF files are taken as built.
[[fault]]
name = "scan_buffer_removed"
build = "python3 tests/faults/damage.py scan_buffer_removed"
command = "make -o build/flow/final/walvis_dpd.v -o build/checks/scan_final/walvis_dpd_SS.sdf -o build/checks/scan_final/walvis_dpd_FF.sdf scan-shift-final"
says = "chain 15"
needs = ["build/flow/final/walvis_dpd.v", "build/flow/scan_stitch/chains.tsv", "build/checks/scan_final/walvis_dpd_SS.sdf", "build/checks/scan_final/walvis_dpd_FF.sdf"]
