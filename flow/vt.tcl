# THRESHOLD VOLTAGE STAGE
# Only the 1.1 GHz grade sets FLOW_VT_CAP. Cells on failing and near-failing setup paths move to
# SLVT, worst path first, until the SLVT share reaches the cap; SLVT cells whose paths keep ample
# slack then go back to LVT, and a last pass mends what that cost. Clock tree cells, clock gates,
# lockup latches, everything kept as built and cells barred from repair, the scan flops among
# them, stay as they are.
set vt_enabled [info exists ::env(FLOW_VT_CAP)]
set vt_cap [expr {$vt_enabled ? $::env(FLOW_VT_CAP) : 0.0}]
set vt_margin [expr {[info exists ::env(FLOW_VT_MARGIN)] ? $::env(FLOW_VT_MARGIN) : 10.0}]
set vt_room [expr {[info exists ::env(FLOW_VT_ROOM)] ? $::env(FLOW_VT_ROOM) : 60.0}]

proc vt_physical {master} { regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] }

proc vt_twin {master flavor} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_[flavor_suffix $flavor]]
  if {$name eq [$master getName]} { return "" }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return "" }
  }
  set twin [[ord::get_db] findMaster $name]
  expr {$twin eq "NULL" ? "" : $name}
}

proc vt_count {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [vt_physical $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  }
  list $cells $fast
}

# A cell may change flavor unless it drives a clock net or is kept as built.
proc vt_free {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [vt_physical $master] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(ICG|DLL|DHL)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc vt_setup_paths {margin count} {
  find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $margin -sort_by_slack
}

proc vt_worst {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { stop "no setup path is timed" }
  get_property [lindex $paths 0] slack
}

proc vt_tns {} {
  set total 0.0
  foreach path [vt_setup_paths 0.0 100000] { set total [expr {$total + [get_property $path slack]}] }
  return $total
}

# Moves the free cells of the paths under the margin to SLVT, worst path first, within the cap.
proc vt_raise {margin cap report} {
  set block [ord::get_db_block]
  lassign [vt_count] cells fast
  set moved 0
  for {set round 1} {$round <= 12} {incr round} {
    set paths [vt_setup_paths $margin 4000]
    if {[llength $paths] == 0} break
    set seen [dict create]
    set this_round 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![vt_free $inst]} continue
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        if {double($fast + 1) / $cells > $cap} {
          puts $report [format "raise: cap of %.0f%% reached in round %d" [expr {100 * $cap}] $round]
          return $moved
        }
        set twin [vt_twin [$inst getMaster] SLVT]
        if {$twin eq ""} continue
        replace_cell $name $twin
        incr fast
        incr moved
        incr this_round
      }
    }
    puts $report [format "raise round %d: %d paths under %.1f ps, %d cells to SLVT, worst %.1f ps" \
      $round [llength $paths] $margin $this_round [vt_worst]]
    if {$this_round == 0} break
  }
  return $moved
}

# Moves SLVT cells whose every path keeps the room back to LVT.
proc vt_lower {room report} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || ![vt_free $inst]} continue
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    if {$worst < $room} continue
    set twin [vt_twin [$inst getMaster] LVT]
    if {$twin eq ""} continue
    replace_cell [$inst getName] $twin
    incr moved
  }
  puts $report [format "lower: %d SLVT cells with %.0f ps of room to LVT, worst %.1f ps" $moved $room [vt_worst]]
  return $moved
}

proc vt_summary {report label} {
  lassign [vt_count] cells fast
  set line [format "%s: SLVT %d of %d cells (%.2f%%), setup worst %.1f ps, total negative %.1f ps" \
    $label $fast $cells [expr {100.0 * $fast / $cells}] [vt_worst] [vt_tns]]
  puts $report $line
  puts "vt: $line"
}

proc vt_stage {stage} {
  if {!$::vt_enabled} return
  set report [open $::flow_dir/$stage/vt.rpt w]
  vt_summary $report before
  set raised [vt_raise $::vt_margin $::vt_cap $report]
  set lowered [vt_lower $::vt_room $report]
  set mended [vt_raise $::vt_margin $::vt_cap $report]
  puts $report "moves: $raised raised, $lowered lowered, $mended raised again"
  vt_summary $report after
  close $report
  lassign [vt_count] cells fast
  if {double($fast) / $cells > $::vt_cap + 1e-9} {
    stop [format "SLVT share %.2f%% is over the stage's cap of %.0f%%" [expr {100.0 * $fast / $cells}] [expr {100 * $::vt_cap}]]
  }
}

# Hold buffers stay LVT or RVT: SLVT is barred for the length of a hold repair.
proc vt_hold_repair {args} {
  set slvt {}
  if {"SLVT" in $::flavors} { set slvt [get_lib_cells *_ASAP7_75t_SL] }
  if {[llength $slvt]} { set_dont_use $slvt }
  repair_timing -hold {*}$args
  if {[llength $slvt]} {
    unset_dont_use $slvt
    set_dont_use $::dont_use_cells
  }
}
