include = "signoff/walvis_dpd.limits.toml"
name = "walvis_dpd_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/synth/walvis_dpd.v"
def = "build/eco1/flow/final/walvis_dpd.def"
gds = "build/eco1/flow/final/walvis_dpd.gds"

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

# FROZEN
[frozen]
start = "build/flow/final/walvis_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops are clock sinks that the tree did not have. The released cells below fed only the
# replaced data pins of RESULT[14:9] and the ID bits of the read data; the patch script lists
# them in build/eco1/patch.json, and they are removed.
except = [
  "u_solver.u_stream.clamped_parts*", "u_solver.u_stream.coef_clamped_*", "u_solver.u_stream.u_narrow_*.clamped*",
  "_105103_", "_105108_", "_105109_", "_105119_", "_105120_", "_105998_", "_106003_", "_106006_",
  "_106007_", "_106012_", "_106013_", "_106014_", "_106016_", "_106017_", "_106018_", "_116026_",
  "_116027_", "_116028_", "_116029_", "_116030_", "_116031_", "_117758_", "_117759_", "_126412_",
  "_126413_", "_126414_"
]
reason = "the twelve flops of the saturation count are added to the solver's gated clock, and the released logic that the patch replaces is removed"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# FAULTS
# The ECO's own checks, each on one damaged input. Built files are damaged in the copy by
# tests/faults/damage.py, and no command remakes the layout.
[[fault]]
name = "eco_changed_register_unnamed"
build = "sed -i 's/u_seq.result\\* //' Makefile.eco"
command = "make eco1-patch-check"
says = "changes but its register is not named"
needs = ["build/eco1/flow/synth/*", "build/flow/final/walvis_dpd.v", "build/flow/synth/registers.tsv", "build/eco1/patch.json"]

[[fault]]
name = "eco_flop_unstitched"
build = "python3 tests/faults/damage.py eco_flop_unstitched --flow build/eco1/flow"
command = "python3 scripts/scan_chains.py build/eco1/flow/final/walvis_dpd.v --record build/eco1/flow/scan_stitch/chains.tsv --out build/eco1/flow/final"
says = "chain 0: ends at net"
needs = ["build/eco1/flow/final/walvis_dpd.v", "build/eco1/flow/scan_stitch/chains.tsv"]

[[fault]]
name = "eco_slot_moved"
build = "python3 tests/faults/damage.py slot_moved --flow build/eco1/flow"
command = "FLOW_DIR=build/eco1/flow openroad -no_init -exit scripts/check_slots.tcl"
says = "scripted registers more than 1.0 um from their slots"
needs = ["build/eco1/flow/final/walvis_dpd.def", "build/eco1/flow/slice/slots.tsv"]

[[fault]]
name = "eco_clock_slew"
build = "python3 tests/faults/damage.py clock_slew --flow build/eco1/flow"
command = "make -o build/eco1/flow/final/walvis_dpd.gds clock-report FLOW=build/eco1/flow ECO1_INNER=1 CLOCK_MODES=func CLOCK_CORNERS=TT"
says = "clock tree pins over 60 ps at the typical corner"
needs = ["build/eco1/flow/final/walvis_dpd.def", "build/eco1/flow/final/walvis_dpd.spef"]
