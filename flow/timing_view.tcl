source flow/kit.tcl
set flow_dir $env(FLOW_DIR)
set views_dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
set_thread_count 4

# LIBRARIES
# One corner a session, since with several loaded a view can take the slow corner's figures.
foreach file [kit_liberty $corner $flavors] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }

# ROUTED DESIGN
read_db $env(ROUTED_DB)
read_sdc $views_dir/walvis_dpd_views.sdc
read_spef $views_dir/walvis_dpd_$corner.spef

# MODEL
set model $views_dir/walvis_dpd_$corner.lib
write_timing_model -library_name walvis_dpd_$corner -cell_name walvis_dpd $model

# AREA AND LEAKAGE
# The model gives the area of the cells and no leakage. The block takes its footprint, and the
# leakage of every cell at this corner, where the fakeram views give their typical figure.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set_power_activity -input -activity 0.0
with_output_to_variable power { report_power -format json -digits 6 }
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $power -> watts]} {
  error "no total leakage in the power report"
}

set channel [open $model]
set text [read $channel]
close $channel
if {[regsub {\n(\s*)area : [0-9.]+;} $text [format "\n\\1area : %.3f;\n\\1cell_leakage_power : %.3f;" $area [expr {$watts * 1e12}]] text] != 1} {
  error "no area line in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
