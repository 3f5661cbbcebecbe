include = "signoff/walvis_dpd_fast.limits.toml"
name = "walvis_dpd_fast"
design = "build/fast/design.json"

[files]
synth = "build/fast/flow/repair/synth/walvis_dpd.v"
def = "build/fast/flow/final/walvis_dpd.def"
gds = "build/fast/flow/final/walvis_dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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
# ports in functional mode, and every port in shift mode, with the budgets of the grade's SDC,
# which keep the release's values in ns.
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

# POWER
# The activity comes from the workload at the SDC's clocks: core_clk at 0.909 ns and fabric_clk at
# 4.0 ns.
[power]
workload = "+test=workload +seed=1 +cases=build/fast/tree/tests/cases/top +fabric_period_ns=4.0"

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
# The grade is a new layout in the footprint of release 1.1, so only what the SoC sees of it is kept.
[frozen]
start = "build/eco1/flow/final/walvis_dpd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade drops into the slot of release 1.1: the same ports, pin shapes, pin order and outline"

# FAULTS
# The grade's own checks, each on one damaged input. Built files are damaged in the copy by
# tests/faults/damage.py, and no command remakes the layout.
[[fault]]
name = "grade_macro_moved"
build = "python3 tests/faults/damage.py macro_moved --flow build/fast/flow"
command = "FLOW_DIR=build/fast/flow FLOORPLAN_SOURCE=flow/footprint_1.1.tcl FLOORPLAN_LAYOUT=build/fast/flow/final/walvis_dpd.def FLOORPLAN_SLOTS=build/flow/slice/slots.tsv FLOW_FLAVORS='LVT RVT SLVT' openroad -no_init -exit scripts/check_floorplan.tcl"
says = "MISS  footprint/macro/u_solver_mem0.u_macro"
needs = ["build/fast/flow/final/walvis_dpd.def", "build/fast/flow/floorplan/outline.tcl", "build/fast/flow/macros/bands.tcl", "build/fast/flow/slice/slots.tsv", "build/flow/slice/slots.tsv"]

[[fault]]
name = "grade_slvt_flood"
build = "python3 tests/faults/damage.py slvt_flood --flow build/fast/flow"
command = "python3 scripts/slvt_share.py build/fast/flow/detail_place/walvis_dpd.v"
says = "50.7% SLVT"
needs = ["build/fast/flow/detail_place/walvis_dpd.v"]

[[fault]]
name = "grade_clock_slew"
build = "python3 tests/faults/damage.py clock_slew --flow build/fast/flow"
command = "make -o build/fast/flow/final/walvis_dpd.gds clock-report FLOW=build/fast/flow FAST_INNER=1 ECO1_INNER=1 FLOW_SDC_DIR=constraints/fast SDC_DIR=constraints/fast FLOW_FLAVORS='LVT RVT SLVT' CLOCK_MODES=func CLOCK_CORNERS=TT"
says = "clock tree pins over 60 ps at the typical corner"
needs = ["build/fast/flow/final/walvis_dpd.def", "build/fast/flow/final/walvis_dpd.spef"]

[[fault]]
name = "grade_slot_moved"
build = "python3 tests/faults/damage.py slot_moved --flow build/fast/flow"
command = "FLOW_DIR=build/fast/flow FLOW_FLAVORS='LVT RVT SLVT' openroad -no_init -exit scripts/check_slots.tcl"
says = "scripted registers more than 1.0 um from their slots"
needs = ["build/fast/flow/final/walvis_dpd.def", "build/fast/flow/slice/slots.tsv"]

[[fault]]
name = "grade_bench_ratio_result"
build = "sed -i 's/assign source\\[48\\] = result;/assign source[48] = ~result;/' build/fast/tree/rtl/dpd_cdc.sv"
command = "make -o build/fast/design.json -o build/fast/tree.sha256 fast-bench-ratio"
says = "FAIL workload_1: BENCH FAIL"
needs = ["build/fast/design.json", "build/fast/tree.sha256", "build/fast/tree/rtl/*", "build/fast/tree/tb/*.sv", "build/fast/tree/tb/models/*", "build/fast/tree/tb/cells/*", "build/fast/tree/tests/cases/top/*"]
