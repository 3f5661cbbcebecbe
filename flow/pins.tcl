source flow/load.tcl
source flow/zones.tcl
set stage pins
load_stage macros
source $flow_dir/macros/bands.tcl

# PIN SIDES
# Each group lies on its edge over the bands that use it; the west edge takes the rest. A footprint
# record gives every pin's shape instead.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {[info exists env(FLOW_FOOTPRINT)]} {
  source $env(FLOW_FOOTPRINT)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach entry $footprint(pins) {
    lassign $entry name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stop "the footprint's pin $name is no port" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { stop "port [$bterm getName] has no pin in the footprint" }
  }
} else {
  foreach group $pin_groups {
    lassign $group name edge over patterns
    set ports {}
    foreach pattern $patterns {
      set found [get_ports $pattern]
      if {[llength $found] == 0} { stop "pin group $name: $pattern matches no port" }
      foreach port $found { lappend ports [get_full_name $port] }
    }
    if {[llength $over] == 0} {
      set region $edge:*
    } else {
      set low [lindex $band([lindex $over 0]) 0]
      set high [lindex $band([lindex $over end]) 1]
      set region [format "%s:%.3f-%.3f" $edge $low $high]
    }
    set_io_pin_constraint -pin_names $ports -region $region
  }

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
}

# SIDE CHECK
foreach group $pin_groups {
  lassign $group name edge over patterns
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                      [$box yMin] <= [$die yMin] ? "bottom" : "top"}]
      if {$side ne $edge} { stop "[get_full_name $port] of $name lies on the $side edge, not $edge" }
    }
  }
}

save_stage $stage
