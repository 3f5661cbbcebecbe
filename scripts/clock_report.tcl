source flow/kit.tcl
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
set def_file $env(CLOCK_DEF)
set spef_file $env(CLOCK_SPEF)
set report_file $env(CLOCK_REPORT)

set slew_limit 60.0            ;# ps at every clock pin, typical corner
set port_limit 30.0            ;# ps between a port register and its clock's mean arrival
set early_least 50.0           ;# ps of SRAM clock lead over its registers, typical corner
set early_most 100.0

set failures {}
proc fail {text} { lappend ::failures $text }

# DESIGN
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts stderr "CLOCK ERROR: $file is missing"
    exit 1
  }
}
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
foreach file [kit_liberty $corner $flavors] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
# The timer passes no rising edge through a clock gate whose test enable is held at 1, which
# leaves the gated registers without a latency in shift mode. The enable is freed for this report
# only: the clock network and its delays are the same either way.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
set_propagated_clock [all_clocks]
read_spef $spef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# Rising-edge arrival at a pin, midway between early and late, as {clock time}.
proc rise_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2}]]
    }
  }
  error "no rising arrival at [get_full_name $pin]: [string trim $text]"
}

# Worst slew of either edge at a pin.
proc pin_slew {pin} {
  sta::with_output_to_variable text [list report_slews -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "no slew at [get_full_name $pin]: [string trim $text]"
  }
  expr {max($rise_max, $fall_max)}
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates down to the registers and macros.
set tree_pins {}
set sram_pins {}
set gate_outputs {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set master [[$iterm getInst] getMaster]
    lappend tree_pins [sta_pin $iterm]
    if {![$iterm isInputSignal]} continue
    if {[$master isBlock]} {
      lappend sram_pins $iterm
      continue
    }
    set gate [string match ICG* [$master getName]]
    if {[$master isSequential] && !$gate} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
        lappend nets [$out getNet]
        if {$gate} { lappend gate_outputs [$out getNet] }
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]

# SINKS BY CLOCK
# Flops and latches, as the port budgets count them: macros and clock gates are no sinks.
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  lassign [rise_arrival $pin] clock time
  dict lappend sinks $clock $time
  set arrival([get_full_name $pin]) [list $clock $time]
}
if {![info exists sinks]} {
  puts stderr "CLOCK ERROR: no clock reaches a register in mode $mode"
  exit 1
}

set report [open $report_file w]
puts $report "MODE $mode CORNER $corner"
puts $report ""
puts $report "clock           sinks   mean_ps    min_ps    max_ps   skew_ps"
dict for {clock times} $sinks {
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-12s %8d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $mean($clock) $low $high [expr {$high - $low}]]
}

# CLOCK GATES
# Mean arrival behind each gate against its clock's mean.
puts $report ""
puts $report "gate                          sinks   mean_ps   off_ps"
foreach net $gate_outputs {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [plain [[$iterm getInst] getName]] }
  }
  set behind {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [get_full_name [sta_pin $iterm]]
      if {[info exists arrival($name)]} {
        lappend behind [lindex $arrival($name) 1]
        set gate_clock [lindex $arrival($name) 0]
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  if {[llength $behind] == 0} continue
  set gate_mean [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}]
  puts $report [format "%-28s %6d %9.1f %8.1f" $gate [llength $behind] $gate_mean [expr {$gate_mean - $mean($gate_clock)}]]
}

# PORT REGISTERS
# A register that an input reaches or that launches an output, against its clock's mean arrival.
puts $report ""
puts $report "interface     clock                 registers  mean_off_ps  worst_off_ps  worst register"
set interfaces {
  reference {ref_*} feedback {fb_*} coefficient {coef_*} ahb {ahb_*}
  reset {core_rst_n fabric_rst_n} scan {scan_in* scan_out*}
}
foreach {interface patterns} $interfaces {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
          lappend registers [get_full_name $clock_pin]
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port]} { lappend registers [get_full_name $pin] }
      }
    }
  }
  set registers [lsort -unique $registers]
  set offsets {}
  foreach name $registers {
    if {![info exists arrival($name)]} continue
    lassign $arrival($name) clock time
    lappend offsets [list [expr {$time - $mean($clock)}] $name $clock]
  }
  if {[llength $offsets] == 0} {
    puts $report [format "%-12s  %-21s %9d" $interface - 0]
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $offsets { lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] }]] 0]
  set sum 0.0
  foreach entry $offsets { set sum [expr {$sum + [lindex $entry 0]}] }
  set clocks [lsort -unique [lmap entry $offsets { lindex $entry 2 }]]
  puts $report [format "%-12s  %-21s %9d %12.1f %13.1f  %s" $interface [join $clocks ,] [llength $offsets] \
    [expr {$sum / [llength $offsets]}] [lindex $worst 0] [lindex $worst 1]]
  if {[lindex $worst 0] > $port_limit} {
    fail [format "%s port register %s is %.1f ps from the mean of %s" $interface [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
  }
}

# SRAM CLOCK PINS
# Lead of each SRAM clock pin over the registers on the macro's own paths.
puts $report ""
puts $report "sram                          registers   lead_ps"
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set cell [get_cells [$inst getName]]
  set neighbours {}
  foreach pin [concat \
      [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] \
      [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      set name [get_full_name $clock_pin]
      if {[info exists arrival($name)]} { dict set neighbours $name [lindex $arrival($name) 1] }
    }
  }
  if {[dict size $neighbours] == 0} {
    fail "[plain [$inst getName]] has no register on its paths"
    continue
  }
  set times [dict values $neighbours]
  set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [lindex [rise_arrival [sta_pin $iterm]] 1]}]
  puts $report [format "%-28s %10d %9.1f" [plain [$inst getName]] [dict size $neighbours] $lead]

  # The window holds at the typical corner; the lead scales with the corner's delays.
  if {$corner eq "TT" && ($lead < $early_least || $lead > $early_most)} {
    fail [format "%s leads its registers by %.1f ps, outside %.0f to %.0f" [plain [$inst getName]] $lead $early_least $early_most]
  }
}

# SLEW ON THE CLOCK TREE
# Every pin of the network: buffer and gate pins, register and macro clock pins.
set slews {}
foreach pin $tree_pins { lappend slews [list [pin_slew $pin] [get_full_name $pin]] }
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_pin
set over 0
foreach entry $slews { if {[lindex $entry 0] > $slew_limit} { incr over } }
puts $report ""
puts $report [format "slew: %d clock tree pins, worst %.1f ps at %s, %d over %.0f ps" [llength $tree_pins] $worst_slew $worst_pin $over $slew_limit]
foreach entry [lrange $slews 0 [expr {min($over, 20) - 1}]] {
  puts $report [format "  %7.1f  %s" {*}$entry]
}
if {$corner eq "TT" && $over > 0} {
  fail [format "%d clock tree pins over %.0f ps at the typical corner, worst %.1f ps at %s" $over $slew_limit $worst_slew $worst_pin]
}

puts $report ""
if {[llength $failures] == 0} {
  puts $report "PASS"
} else {
  foreach text $failures { puts $report "FAIL $text" }
}
close $report
if {[llength $failures] > 0} {
  foreach text $failures { puts stderr "CLOCK FAIL ($mode $corner): $text" }
  exit 1
}
