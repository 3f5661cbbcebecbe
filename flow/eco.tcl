source flow/load.tcl
set stage eco
file mkdir $flow_dir/$stage

source flow/scenes.tcl
read_corner_libraries $stage
read_db $flow_dir/route/walvis_dpd.odb
read_modes
source $rc_file
read_spef $flow_dir/route/walvis_dpd.spef

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# THRESHOLD VOLTAGES ON EXTRACTED WIRES
# A cell's flavors share one layout, so a change of flavor needs no new wires.
vt_stage $stage

# HOLD ON EXTRACTED WIRES
# Sign-off's own extraction read the scan inputs' hold up to 6 ps worse than the router's (run r05),
# so the ends are mended to a margin of 10 ps in both modes.
set margin 10.0
report_scenes $flow_dir/$stage/before.rpt
if {[worst_slack min] >= $margin} {
  puts "eco: hold worst [format %.1f [worst_slack min]] ps, nothing to mend"
} else {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Only new and resized cells may move.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  vt_hold_repair -hold_margin $margin
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Wires of every net on a new or resized cell are routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
  if {$antennas > 0} { stop "$antennas antenna violations, see $flow_dir/$stage/antenna.rpt" }
  place_fill
  check_placement -verbose
}

# CHECKS
check_slots
set violations [count_routing_faults $flow_dir/$stage/drc_final.rpt]
set report [open $flow_dir/$stage/routing.rpt w]
puts $report "router violations $violations"
close $report
if {$violations > 0} { stop "$violations routing violations, see $flow_dir/$stage/drc_final.rpt" }
check_constrained $stage
save_stage $stage

# The netlist of the routed database, which the repair stage's patch is written against. Taps,
# decaps and fillers hold no logic and stay out of it, as in the finished netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $flow_dir/$stage/walvis_dpd.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $flow_dir/$stage/walvis_dpd.spef
report_scenes $flow_dir/$stage/slack.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/hold.rpt
