source flow/kit.tcl
set flow_dir $env(FLOW_DIR)
set corner $env(VIEWS_CORNER)
set_thread_count 4

# LIBRARIES
# One corner a session, since with several loaded a view can take the slow corner's figures.
foreach file [kit_liberty $corner $flavors] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }

# ROUTED DESIGN
read_db $flow_dir/eco/walvis_dpd.odb
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/final/walvis_dpd.spef

# MODEL
write_timing_model -library_name walvis_dpd_$corner -cell_name walvis_dpd $env(VIEWS_DIR)/walvis_dpd_$corner.lib
