source flow/load.tcl
set stage route
file mkdir $flow_dir/$stage

# LIBRARIES BY CORNER
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
  foreach file [kit_liberty $corner $flavors] { read_liberty -corner $scene $file }
}
# The fakeram views are typical only and serve both corners. The fast corner reads a copy under its
# own library name, since a second library of the same name is refused.
foreach file $macro_libs {
  read_liberty -corner slow $file
  set name [file rootname [file tail $file]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set copy $flow_dir/$stage/${name}_fast.lib
  set channel [open $copy w]
  puts -nonewline $channel [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_fast)"]
  close $channel
  read_liberty -corner fast $copy
}
read_db $flow_dir/cts/walvis_dpd.odb
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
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

proc worst_slack {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { stop "no $side path is timed" }
  get_property [lindex $paths 0] slack
}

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
  repair_timing -hold -hold_margin 5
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
if {[worst_slack max] < -20.0 || [worst_slack min] < 0.0} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/global_route_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/global_route_hold.rpt
  stop [format "timing on the global routes misses by %.1f ps setup, %.1f ps hold" [worst_slack max] [worst_slack min]]
}

# SLICE SLOTS
# Every scripted register must stand within 1 um of the slot that the slice gave it.
set slots [open $flow_dir/slice/slots.tsv]
set off {}
set checked 0
while {[gets $slots line] >= 0} {
  lassign [split $line \t] name column lane slot_x slot_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend off "$name is gone"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot(double($x) / $dbu - $slot_x, double($y) / $dbu - $slot_y)}]
  if {$distance > 1.0} { lappend off [format "%s is %.2f um from its slot" $name $distance] }
  incr checked
}
close $slots
if {$checked == 0} { stop "the slice gave no slots" }
if {[llength $off] > 0} { stop "[llength $off] scripted registers left their slots: [lrange $off 0 4]" }
puts "slice: $checked registers within 1 um of their slots"

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The technology LEF states no antenna rules, so the check has nothing to count on this kit. A
# violation would still stop the run, since the kit has no diode cell to repair it with.
set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
if {$antennas > 0} { stop "$antennas antenna violations, see $flow_dir/$stage/antenna.rpt" }

# FILL
# Each gap takes fill of its neighbours' threshold voltage, so both flavors are offered.
set fillers {}
foreach flavor $flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_[string index $flavor 0]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
set taps_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^TAPCELL}]]
if {$taps_after != $taps_before} { stop "taps went from $taps_before to $taps_after" }

# ROUTING FAULTS
detailed_route -check_only -output_drc $flow_dir/$stage/drc_final.rpt
set channel [open $flow_dir/$stage/drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set report [open $flow_dir/$stage/routing.rpt w]
puts $report "router violations $violations"
close $report
if {$violations > 0} { stop "$violations routing violations, see $flow_dir/$stage/drc_final.rpt" }

check_constrained $stage
save_stage $stage

# TIMING ON EXTRACTED WIRES
# The database and DEF are written first, since extraction drops the router's patches from the session.
extract_parasitics -ext_model_file $extraction_rules -for_timing
set report [open $flow_dir/$stage/slack.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts $report [format "%s %s worst %.1f ps: %s -> %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/hold.rpt
