source flow/load.tcl
set stage route
file mkdir $flow_dir/$stage

source flow/scenes.tcl
read_corner_libraries $stage
read_db $flow_dir/cts/walvis_dpd.odb
read_modes
source $rc_file

# SETTINGS
# Signals stay on M2 to M7, with M1 for pin access only, and M8 and M9 carry the power mesh.
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^TAPCELL}]]

# GLOBAL ROUTE
# An overflowing route stops the run here, with the congestion report, before detailed routing.
set congestion $flow_dir/$stage/congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  stop "global route failed, see $congestion: $message"
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Only where the global routes miss a margin of 5 ps for setup or hold.
set report [open $flow_dir/$stage/global_route.rpt w]
puts $report [format "first route: setup worst %.1f ps, hold worst %.1f ps" [worst_slack max] [worst_slack min]]
if {[worst_slack max] < 5.0 || [worst_slack min] < 5.0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  vt_hold_repair -hold_margin 5
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    close $report
    stop "global route overflows after repair, see $congestion: $message"
  }
  estimate_parasitics -global_routing
  puts $report [format "after repair: setup worst %.1f ps, hold worst %.1f ps" [worst_slack max] [worst_slack min]]
}
close $report

# Detailed routing gains some 20 to 45 ps of setup on this kit, so a miss of up to 20 ps may go on.
# Hold must be met in functional mode. In shift mode the scan inputs share a window of some 15 ps
# at SS with their functional setup through the crossing bound, and the hold ECO mends them on
# extracted wires, so a miss of up to 20 ps may go on there.
if {[worst_slack max] < -20.0 || [worst_scene_slack min {slow fast}] < 0.0 || [worst_slack min] < -20.0} {
  report_scenes $flow_dir/$stage/global_route_scenes.rpt
  set channel [open $flow_dir/$stage/global_route_setup.rpt w]
  close $channel
  set channel [open $flow_dir/$stage/global_route_hold.rpt w]
  close $channel
  foreach scene {slow fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded >> $flow_dir/$stage/global_route_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded >> $flow_dir/$stage/global_route_hold.rpt
  }
  stop [format "timing on the global routes misses by %.1f ps setup, %.1f ps hold" [worst_slack max] [worst_slack min]]
}

# SLICE SLOTS
check_slots

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The technology LEF states no antenna rules, so the check has nothing to count on this kit. A
# violation would still stop the run, since the kit has no diode cell to repair it with.
set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
if {$antennas > 0} { stop "$antennas antenna violations, see $flow_dir/$stage/antenna.rpt" }

# FILL
place_fill
check_placement -verbose
set taps_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^TAPCELL}]]
if {$taps_after != $taps_before} { stop "taps went from $taps_before to $taps_after" }

# ROUTING FAULTS
set violations [count_routing_faults $flow_dir/$stage/drc_final.rpt]
set report [open $flow_dir/$stage/routing.rpt w]
puts $report "router violations $violations"
close $report
if {$violations > 0} { stop "$violations routing violations, see $flow_dir/$stage/drc_final.rpt" }

check_constrained $stage
save_stage $stage

# TIMING ON EXTRACTED WIRES
# The database and DEF are written first, since extraction drops the router's patches from the session.
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $flow_dir/$stage/walvis_dpd.spef
report_scenes $flow_dir/$stage/slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/hold.rpt
