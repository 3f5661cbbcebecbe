source flow/load.tcl
set stage global_place
load_stage slice

# SETTINGS
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that switches gets its own buffer, so that no port drives logic straight from the pin.
buffer_ports -inputs -outputs

# PLACEMENT
global_placement -timing_driven -density 0.65 -random_seed 1
estimate_parasitics -placement
repair_design

# REPORTS
report_worst_slack -max > $flow_dir/$stage/worst_slack.rpt
report_tns > $flow_dir/$stage/tns.rpt
save_stage $stage
