source flow/load.tcl
source flow/zones.tcl
set stage macros
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [expr {round(0.054 * $dbu)}]
set track_step [expr {round(2.16 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc plain {name} { string map {\\ {}} $name }

# CELL AREA BY BAND
set bands {}
foreach zone $zones {
  if {[lindex $zone 0] eq "band"} { lappend bands [lindex $zone 1] }
}
foreach band $bands { set band_area($band) 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [plain [$inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set owner ""
  foreach zone $zones {
    if {[lindex $zone 0] ne "band"} continue
    foreach pattern [lindex $zone 2] {
      if {[regexp $pattern $name]} { set owner [lindex $zone 1]; break }
    }
    if {$owner ne ""} break
  }
  if {$owner ne ""} {
    set band_area($owner) [expr {$band_area($owner) + $area}]
  }
}
foreach band $bands {
  if {$band_area($band) == 0.0} { stop "band $band matches no cell" }
}

# MACRO COLUMNS
set column_width 0
foreach zone $zones {
  if {[lindex $zone 0] ne "column"} continue
  set widest 0
  foreach entry [lindex $zone 1] {
    lassign $entry name orientation where
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stop "no macro instance $name" }
    if {![[$inst getMaster] isBlock]} { stop "$name is no macro" }
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  incr column_width [expr {$widest + 2 * $halo}]
}

# BAND WIDTHS
# The room between the columns is shared out by cell area, with a floor for short rows.
set total 0.0
foreach band $bands { set total [expr {$total + $band_area($band)}] }
set room [expr {$core_x1 - $core_x0 - $column_width + $halo}]
set floor [expr {round($least_band_width * $dbu)}]
set fixed 0
set flexible $total
foreach band $bands {
  set width($band) [expr {$room * $band_area($band) / $total}]
  if {$width($band) < $floor} {
    set width($band) $floor
    incr fixed $floor
    set flexible [expr {$flexible - $band_area($band)}]
  }
}
foreach band $bands {
  if {$width($band) > $floor} {
    set width($band) [expr {($room - $fixed) * $band_area($band) / $flexible}]
  }
}

# PLACEMENT
# A footprint record gives every macro's place and orientation, and the bands with them.
set x $core_x0
set macros {}
if {[info exists env(FLOW_FOOTPRINT)]} {
  source $env(FLOW_FOOTPRINT)
  foreach entry $footprint(macros) {
    lassign $entry name master_name orientation macro_x macro_y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} { stop "no $master_name instance $name" }
    $inst setOrient $orientation
    $inst setLocation $macro_x $macro_y
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
  set zones {}
}
foreach zone $zones {
  if {[lindex $zone 0] eq "band"} {
    set band [lindex $zone 1]
    set band_x0($band) $x
    set x [expr {$x + round($width($band))}]
    set band_x1($band) $x
    continue
  }
  set last [expr {$zone eq [lindex $zones end]}]
  set widest 0
  foreach entry [lindex $zone 1] {
    lassign $entry name orientation where
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set widest [expr {max($widest, $w)}]
    if {$last} {
      set macro_x [expr {$core_x1 - $w}]
    } else {
      set macro_x [expr {$core_x0 + (($x + $halo - $core_x0 + $site - 1) / $site) * $site}]
    }
    switch $where {
      south  { set macro_y $core_y0 }
      north  { set macro_y [expr {$core_y0 + (($core_y1 - $h - $core_y0) / $track_step) * $track_step}] }
      middle { set macro_y [expr {$core_y0 + (($core_y1 - $h - $core_y0) / 2 / $track_step) * $track_step}] }
      default { stop "$name: place $where is none of south, north, middle" }
    }
    $inst setOrient $orientation
    $inst setLocation $macro_x $macro_y
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
  set x [expr {$x + 2 * $halo + $widest}]
}

# LEGALITY
# Every macro must lie inside the core, clear of every other macro and its halo.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$inst ni $macros} { stop "macro [$inst getName] has no place in the zones" }
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    stop "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      stop "macros [$inst getName] and [$other getName] overlap or crowd each other's halo"
    }
  }
  lappend placed $inst
}

# ROWS AND TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# HOLD BUFFER ROOM
# A strip along each macro's input pins is kept free in global placement, so that the hold
# buffers of those pins can sit right there after the clock tree.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
foreach inst $macros {
  set inputs 0
  set low $core_y1
  set high $core_y0
  set west 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk"} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set west [expr {[$box xMin] <= [[$inst getBBox] xMin] + 1}]
    incr inputs
  }
  set strip [expr {round($inputs * $hold_buffers_per_input * $buffer_area / ($high - $low) / 0.5)}]
  set strip [expr {(($strip + $site - 1) / $site) * $site}]
  set box [$inst getBBox]
  if {$west} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $strip}] $low [expr {[$box xMin] - $halo}] $high]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] $low [expr {[$box xMax] + $halo + $strip}] $high]
  }
  $blockage setSoft
}

# SETTINGS
file mkdir $flow_dir/$stage
set settings [open $flow_dir/$stage/bands.tcl w]
foreach band $bands {
  if {[info exists footprint]} {
    puts $settings [list set band($band) $footprint(band,$band)]
    continue
  }
  puts $settings [format "set band(%s) {%.3f %.3f %.1f}" $band [expr {double($band_x0($band)) / $dbu}] \
    [expr {double($band_x1($band)) / $dbu}] [expr {$band_area($band) / $dbu / $dbu}]]
}
close $settings

save_stage $stage
