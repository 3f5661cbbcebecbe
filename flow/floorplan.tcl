source flow/load.tcl
set stage floorplan
file mkdir $flow_dir/$stage

# DESIGN
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_libraries
read_verilog $env(FLOW_NETLIST)
link_design walvis_dpd
read_sdc $env(FLOW_SDC)
source $rc_file

# AREA OF THE SCAN NETLIST
# Every DFFHQN becomes its SDFH twin after the floorplan, so the outline counts the twin's area.
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is a 4:1 strip. The core keeps a margin of eight rows (2.16 um, a multiple of the M4
# pitch, so that macros flush with it keep their pins on tracks) and fills to 52% with
# the scan netlist's cells and the macros. A footprint record, as the 1.1 GHz grade gives, sets
# die and core instead, and the utilization is then only reported.
set utilization 0.52
set row_height 0.27
set site_width 0.054
set margin [expr {8 * $row_height}]
if {[info exists env(FLOW_FOOTPRINT)]} {
  # Rows and sites are counted from the record and the sizes built from them as below, so that
  # the outline comes out in exactly the release's units.
  source $env(FLOW_FOOTPRINT)
  lassign $footprint(die) die_x0 die_y0 die_x1 die_y1
  lassign $footprint(core) core_x0 core_y0 core_x1 core_y1
  set dbu_margin [expr {round($margin * $footprint(dbu))}]
  if {$die_x0 != 0 || $die_y0 != 0 || $core_x0 != $dbu_margin || $core_y0 != $dbu_margin ||
      $die_x1 - $core_x1 != $dbu_margin || $die_y1 - $core_y1 != $dbu_margin} {
    stop "the footprint's core is not $margin um inside a die at the origin"
  }
  set rows [expr {round(double($core_y1 - $core_y0) / $footprint(dbu) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set sites [expr {round(double($core_x1 - $core_x0) / $footprint(dbu) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {(10.0 * $margin + sqrt(100.0 * $margin ** 2 - 16.0 * (4.0 * $margin ** 2 - $core_target))) / 8.0}]
  set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {4.0 * $die_height}]
  set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
}
if {$core_height < 85.0} {
  stop [format "core height %.2f um is under the 85 um that the banks need" $core_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SETTINGS
set settings [open $flow_dir/$stage/outline.tcl w]
puts $settings [format "set outline(cell_area) %.3f" $cell_area]
puts $settings [format "set outline(macro_area) %.3f" $macro_area]
puts $settings [format "set outline(flops) %d" $flop_count]
puts $settings [format "set outline(utilization) %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $settings [format "set outline(die_width) %.3f" $die_width]
puts $settings [format "set outline(die_height) %.3f" $die_height]
puts $settings [format "set outline(core_width) %.3f" $core_width]
puts $settings [format "set outline(core_height) %.3f" $core_height]
puts $settings [format "set outline(margin) %.3f" $margin]
close $settings
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

check_constrained $stage
save_stage $stage
