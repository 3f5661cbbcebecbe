# LIBRARIES BY CORNER
# The fakeram views are typical only and serve both corners. The fast corner reads a copy under its
# own library name, since a second library of the same name is refused.
proc read_corner_libraries {stage} {
  define_corners slow fast
  foreach {scene corner} {slow SS fast FF} {
    foreach file [kit_liberty $corner $::flavors] { read_liberty -corner $scene $file }
  }
  foreach file $::macro_libs {
    read_liberty -corner slow $file
    set name [file rootname [file tail $file]]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $::flow_dir/$stage/${name}_fast.lib
    set channel [open $copy w]
    puts -nonewline $channel [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_fast)"]
    close $channel
    read_liberty -corner fast $copy
    lappend ::fast_macro_libs $copy
  }
}

# MODES
# Shift mode refers the scan inputs to the mean arrival over both trees, which is earlier than the
# fabric tree's own, so the flow's SDC leaves the first stage of a chain short of hold (run r05).
# The mode is timed beside the functional one, so that every repair serves both.
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat [kit_liberty SS $::flavors] $::macro_libs]
  define_scene shift_fast -mode shift -liberty [concat [kit_liberty FF $::flavors] $::fast_macro_libs]
  read_sdc $::sdc_dir/shift.sdc
  set_mode func
}

proc worst_slack {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { stop "no $side path is timed" }
  get_property [lindex $paths 0] slack
}

proc worst_scene_slack {side scenes} {
  set paths [find_timing_paths -scenes $scenes -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { stop "no $side path is timed in $scenes" }
  get_property [lindex $paths 0] slack
}

# Worst setup and hold of each scene, with their ends
proc report_scenes {file} {
  set report [open $file w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
      set path [lindex $paths 0]
      puts $report [format "%s %s worst %.1f ps: %s -> %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report
}

# Every scripted register must stand within 1 um of the slot that the slice gave it.
proc check_slots {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots [open $::flow_dir/slice/slots.tsv]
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
}

# Router faults after a check-only pass, counted from its report
proc count_routing_faults {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $violations
}

# FILL
# Each gap takes fill of its neighbours' threshold voltage, so every flavor is offered.
proc place_fill {} {
  set fillers {}
  foreach flavor $::flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_[flavor_suffix $flavor]
    }
  }
  filler_placement $fillers
  global_connect
}
