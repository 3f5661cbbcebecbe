source flow/load.tcl
set stage scan_stitch
load_stage global_place

set block [ord::get_db_block]
set database [ord::get_db]
set chain_count 16

proc plain {name} { string map {\\ {}} $name }

# The port that a clock net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk fabric_clk}} { stop "[$inst getName] is clocked from '$root'" }
  lappend flops [list $inst $root {*}[center $inst]]
}
set total [llength $flops]

# CHAINS BY LOCATION
# Horizontal bands of equal count, one a chain. A chain takes its band's fabric_clk flops first,
# then runs east along the band's upper half and back west along its lower half, so that both
# of its ends lie near the scan pins on the west edge.
set by_height [lsort -integer -index 3 [lsort -integer -index 2 $flops]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set fabric [lsort -integer -index 2 [lsearch -all -inline -index 1 $band fabric_clk]]
  set core [lsearch -all -inline -index 1 $band core_clk]
  set middle [lindex [lsort -integer -index 3 $core] [expr {[llength $core] / 2}] 3]
  set upper {}
  set lower {}
  foreach flop $core {
    if {[lindex $flop 3] >= $middle} { lappend upper $flop } else { lappend lower $flop }
  }

  # The last fabric_clk flop feeds the lockup latch, which a synchronizer's first stage must not.
  set turns 0
  while {$turns < [llength $fabric] && [regexp {\.stage1$} [regsub {\$.*$} [plain [[lindex $fabric end 0] getName]] {}]]} {
    set fabric [linsert [lrange $fabric 0 end-1] 0 [lindex $fabric end]]
    incr turns
  }
  set order [concat $fabric [lsort -integer -index 2 $upper] [lsort -integer -decreasing -index 2 $lower]]

  # A chain must not end on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {\.stage1$} [regsub {\$.*$} [plain [[lindex $order $end 0] getName]] {}]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $tail
  }
  lappend chains $order
}

# STITCHING
# SDFH has only QN, so every stage inverts; the shift test takes that into account.
set lockup_master [$database findMaster DLLx1_ASAP7_75t_R]
set report [open $flow_dir/$stage/chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { stop "no scan_in\[$chain\] or scan_out\[$chain\] port" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set clock ""
  set position 0
  foreach flop $order {
    lassign $flop inst root x y
    if {$clock ne "" && $root ne $clock} {
      if {[incr changes($chain)] > 1} { stop "chain $chain changes clock tree more than once" }
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x0 y0
      $latch setLocation [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $net
    }
    puts $report "$chain\t$position\t[plain [$inst getName]]\t$root"
    set clock $root
    set previous $inst
    incr position
  }

  # The scan output is tied low in the RTL: its port buffer now takes the chain's end.
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set input ""
  if {$driver ne ""} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend input $iterm }
    }
  }
  if {[llength $input] == 1 && [[[$driver getInst] getMaster] getType] eq "CORE" &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [lindex $input 0] connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
}
close $report

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

set lengths [lmap order $chains { llength $order }]
puts "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

check_constrained $stage
save_stage $stage
