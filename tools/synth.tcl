lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
source flow/kit.tcl
file mkdir $out_dir

# LIBRARIES
# The SS libraries come first so that they set the units, and the macros come last.
read_liberty {*}[kit_liberty SS $flavors]
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_file

set_dont_use [lsearch -all -inline -not $dont_use_cells ICG*]
set_thread_count 4

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fabric_rst_n}

# DESIGN
read_rtl -top walvis_dpd {*}$sources
link_design walvis_dpd
read_sdc -read_dir /opt/signoff $sdc_file

set gates [get_cells -hierarchical *u_icg]
if {[llength $gates] == 0} {
  error "no clock gate instance matches *u_icg"
}
set_dont_touch $gates

# SYNTHESIS
# A late derate 5% above the layout's leaves room for what placement loses.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/walvis_dpd.v
write_reference $out_dir/reference.v
