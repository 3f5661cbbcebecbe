source flow/kit.tcl
source flow/zones.tcl
set flow_dir $env(FLOW_DIR)
source $flow_dir/floorplan/outline.tcl
source $flow_dir/macros/bands.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
# The placed layout, or another that FLOORPLAN_LAYOUT names. With FLOORPLAN_SOURCE, the layout is
# held to that footprint record instead of the 52% outline rule.
set layout [expr {[info exists env(FLOORPLAN_LAYOUT)] ? $env(FLOORPLAN_LAYOUT) : "$flow_dir/detail_place/walvis_dpd.def"}]
set grade [info exists env(FLOORPLAN_SOURCE)]
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc plain {name} { string map {\\ {}} $name }
proc um {value} { expr {double($value) / $::dbu} }
proc judge {ok item text} {
  if {$ok} {
    puts "PASS  $item: $text"
  } else {
    puts "MISS  $item: $text"
    incr ::misses
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
judge [expr {abs($ratio - 4.0) <= 0.04}] outline [format "die %.2f x %.2f um, %.3f:1 (4:1 within 1%%)" $die_width $die_height $ratio]
judge [expr {[um [$core dy]] >= 85.0}] core_height [format "%.2f um (at least 85)" [um [$core dy]]]
judge [expr {abs([um [$die dx]] - $outline(die_width)) < 0.01 && abs([um [$die dy]] - $outline(die_height)) < 0.01}] \
  outline_settings "the die is the one that the floorplan wrote"

# UTILIZATION AT THE FLOORPLAN
# The scan netlist's cells as the floorplan counted them, and the macros over the core of this layout.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set utilization [expr {($outline(cell_area) + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$grade} {
  puts [format "INFO  utilization: %.2f%% at the floorplan, in the release's outline" [expr {100 * $utilization}]]
} else {
  judge [expr {abs($utilization - 0.52) <= 0.005}] utilization \
    [format "%.2f%% at the floorplan (52%% within 0.5)" [expr {100 * $utilization}]]
}

# FOOTPRINT
# Die, core, every macro's place and orientation, every pin shape and the slice slots, against the
# record of the release layout and the release's slots.
if {$grade} {
  source $env(FLOORPLAN_SOURCE)
  proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
  judge [expr {[box_of $die] eq $footprint(die)}] footprint/die "[box_of $die] (record $footprint(die))"
  judge [expr {[box_of $core] eq $footprint(core)}] footprint/core "[box_of $core] (record $footprint(core))"
  foreach entry $footprint(macros) {
    lassign $entry name master_name orientation x y
    set inst [$block findInst $name]
    set found [expr {$inst eq "NULL" ? "missing" : "[$inst getOrient] [$inst getLocation]"}]
    judge [expr {$found eq "$orientation [list $x $y]"}] footprint/macro/[plain $name] "$found (record $orientation $x $y)"
  }
  set moved {}
  foreach entry $footprint(pins) {
    lassign $entry name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set shapes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]] }
      }
    }
    if {$shapes ne [list [list $layer_name $x0 $y0 $x1 $y1]]} { lappend moved $name }
  }
  judge [expr {[llength $moved] == 0}] footprint/pins \
    "[llength $footprint(pins)] pin shapes, [llength $moved] off the record [lrange $moved 0 4]"
  set channel [open $flow_dir/slice/slots.tsv]
  set own [read $channel]
  close $channel
  set channel [open $env(FLOORPLAN_SLOTS)]
  set release [read $channel]
  close $channel
  judge [expr {$own eq $release && $own ne ""}] footprint/slots \
    "[llength [split [string trim $own] \n]] slots, [expr {$own eq $release ? "equal to" : "not equal to"}] $env(FLOORPLAN_SLOTS)"
}

# MACROS
set wanted {}
foreach zone $zones {
  if {[lindex $zone 0] ne "column"} continue
  foreach entry [lindex $zone 1] { dict set wanted [lindex $entry 0] [lindex $entry 1] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  if {![dict exists $wanted $name]} {
    judge 0 macro/$name "not in the zones"
    continue
  }
  judge [expr {[$inst getOrient] eq [dict get $wanted $name]}] macro/$name/orientation \
    "[$inst getOrient] (wanted [dict get $wanted $name])"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro/$name/fixed [$inst getPlacementStatus]
}

# KEEP-OUTS AND HALOS
# No row may come within the halo of a macro, and every macro has a soft keep-out on its input pins.
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowded 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] halos "$crowded rows within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
set macro_count [dict size $wanted]
judge [expr {$soft >= $macro_count}] keep_outs "$soft soft keep-outs for the hold buffers of $macro_count macros"

# PIN SIDES
foreach group $pin_groups {
  lassign $group name edge over patterns
  set low [expr {[llength $over] ? [lindex $band([lindex $over 0]) 0] : 0}]
  set high [expr {[llength $over] ? [lindex $band([lindex $over end]) 1] : 1e9}]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { set member 1 }
    }
    if {!$member} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                    [$box yMin] <= [$die yMin] ? "bottom" : "top"}]
    set along [um [expr {$side in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    if {$side ne $edge || ($side in {top bottom} && ($along < $low || $along > $high))} { lappend wrong $port }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] pins/$name \
    "$count ports on the $edge edge[expr {[llength $over] ? " over $over" : ""}][expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through SI pins, repair cells and its lockup latch.
# The scan loads of a net, found directly or behind the buffers and inverters of repair; the port
# counts as a load too. On a routed layout the hold repair of shift mode puts up to 17 buffers in
# front of a scan input, so the search goes 32 deep.
proc scan_loads {net port} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set behind {}
    foreach net $nets {
      if {[$port getNet] eq $net} { lappend found port }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend behind $output }
        }
      }
    }
    if {[llength $found]} { return $found }
    set nets $behind
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set changes 0
  set clock ""
  set last ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    set loads [scan_loads $net $scan_out]
    if {$loads eq "port"} break
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set root [clock_of $inst]
      if {$clock ne "" && $root ne $clock} {
        incr changes
        if {![string match DLL* $last]} { lappend chain_faults "chain $chain changes clock without a lockup latch" }
      }
      set clock $root
      set last_name [regsub {\$.*$} [plain [$inst getName]] {}]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    set last $master
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain ends in an open output"
      break
    }
  }
  if {$changes > 1} { lappend chain_faults "chain $chain changes clock $changes times" }
  if {[info exists last_name] && [regexp {\.stage1$} $last_name]} { lappend chain_faults "chain $chain ends on $last_name" }
  lappend lengths $length
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge [expr {[llength $lengths] == 16 && $longest - $shortest <= 1 && $shortest > 0}] chains \
  "[llength $lengths] chains of $shortest to $longest flops (16, equal within one)"
judge [expr {[llength $chain_faults] == 0}] chain_rules \
  "[llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
judge [expr {[tcl::mathop::+ 0 {*}$lengths] == $flops}] chain_cover "[tcl::mathop::+ 0 {*}$lengths] of $flops scan flops on chains"

# ROUTING LAYERS
# Signals and pins stay on M1 to M7; M8 and M9 carry only the supply mesh, with its pins on M9.
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set net [$bterm getNet]
      set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > 7) || ($supply && [[$box getTechLayer] getName] ne "M9")} { lappend high_pins [$bterm getName] }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] layers/pins "[llength $high_pins] pins off their layers [lrange $high_pins 0 4]"
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { dict set mesh [[$box getTechLayer] getName] 1 }
    }
  }
}
set channel [open $layout]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
if {$start < 0 || $end < 0} { judge 0 layers/signals "the DEF has no NETS section" }
set signal_high [regexp -all {\m(M8|M9|Pad)\M} [string range $text $start $end]]
judge [expr {$signal_high == 0}] layers/signals "$signal_high signal shapes above M7"
judge [expr {[dict exists $mesh M8] && [dict exists $mesh M9] && [dict exists $mesh M1] && [dict exists $mesh M2]}] \
  layers/supply "supply shapes on [lsort [dict keys $mesh]]"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: every target met"
