source flow/kit.tcl
set flow_dir $env(FLOW_DIR)
set final $flow_dir/final
file mkdir $final

# DESIGN
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
# The routed database comes from the repair stage, or from the ECO stage of release 1.1.
set from [expr {[info exists env(FINISH_FROM)] ? $env(FINISH_FROM) : "repair"}]
read_def $flow_dir/$from/walvis_dpd.def
file copy -force $flow_dir/$from/walvis_dpd.def $final/walvis_dpd.def

# NETLIST
# Taps, decaps and fillers hold no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $final/walvis_dpd.v

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, and the extraction would leave the vias out.
# They take the platform's figures from setRC.tcl, which gives kilohms a cut.
set tech [ord::get_db_tech]
set channel [open $rc_file]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name in the technology LEF" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $channel
if {$vias == 0} { error "no via resistance in $rc_file" }

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/walvis_dpd.spef

# GDS INPUTS
# The cells' layouts lie beside their LEFs in the platform; the fakeram macros have none.
set gds_files [lmap file $cell_lefs {
  regsub {_1x_(\d+a)\.lef$} [regsub {/lef/} $file {/gds/}] {_\1.gds}
}]
foreach file $gds_files {
  if {![file exists $file]} { error "no cell layout $file" }
}
set channel [open $final/gds_inputs.txt w]
puts $channel "--tech $platform_dir/KLayout/asap7.lyt"
puts $channel "--lef $tech_lef [join $cell_lefs] [join $macro_lefs]"
puts $channel "--gds [join $gds_files]"
puts $channel "--allow-empty fakeram.*"
close $channel
