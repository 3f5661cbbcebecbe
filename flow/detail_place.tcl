source flow/load.tcl
set stage detail_place
load_stage scan_stitch

# SETTINGS
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
vt_stage $stage

# SLICE SLOTS
# Every scripted register must stand within 1 um of the slot that the slice gave it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# TIMING BY UNIT
set report [open $flow_dir/$stage/timing.rpt w]
foreach clock {core_clk fabric_clk} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -to [get_clocks $clock]]
  set worst($clock) 1e30
  set tns($clock) 0.0
  array unset unit_slack
  array unset unit_path
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $end] < 0 ? "ports" : [lindex [split [string map {\\ {}} $end] ./] 0]}]
    set worst($clock) [expr {min($worst($clock), $slack)}]
    if {$slack < 0} { set tns($clock) [expr {$tns($clock) + $slack}] }
    if {![info exists unit_slack($unit)] || $slack < $unit_slack($unit)} {
      set unit_slack($unit) $slack
      set unit_path($unit) "[get_full_name [get_property $path startpoint]] -> $end"
    }
  }
  puts $report [format "%s worst %.1f ps, total negative %.1f ps, %d endpoints" $clock $worst($clock) $tns($clock) [llength $paths]]
  foreach unit [lsort [array names unit_slack]] {
    puts $report [format "  %-24s %9.1f  %s" $unit $unit_slack($unit) $unit_path($unit)]
  }
}
close $report
report_checks -path_delay max -group_path_count 3 > $flow_dir/$stage/worst_paths.rpt

check_constrained $stage
write_verilog $flow_dir/$stage/walvis_dpd.v
save_stage $stage
