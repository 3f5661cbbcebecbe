source flow/load.tcl
set stage cts
file mkdir $flow_dir/$stage

# LIBRARIES BY CORNER
# Setup is repaired at the slow corner and hold at the slow and fast ones.
# The typical corner is loaded too, since the clock tree's targets are set there.
define_corners slow typical fast
foreach {scene corner} {slow SS typical TT fast FF} {
  foreach file [kit_liberty $corner $flavors] { read_liberty -corner $scene $file }
}
# The fakeram views are typical only and serve every corner. The other corners read copies under
# their own library names, since a second library of the same name is refused.
foreach file $macro_libs {
  read_liberty -corner slow $file
  set name [file rootname [file tail $file]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach scene {typical fast} {
    set copy $flow_dir/$stage/${name}_$scene.lib
    set channel [open $copy w]
    puts -nonewline $channel [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$scene)"]
    close $channel
    read_liberty -corner $scene $copy
  }
}
read_db $flow_dir/detail_place/walvis_dpd.odb
read_sdc $env(FLOW_SDC)
source $rc_file

# SETTINGS
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
# The platform prices clock wires at 51 ohm/um. The trunks run on M4 to M7, at about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# Midway between the early and the late arrival of the rising edge at a pin.
proc rise_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stop "no rising $clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins scene clock} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [rise_arrival $pin $scene $clock]}] }
  expr {$sum / [llength $pins]}
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own. Their clock pins come back onto the
# register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "core_clk"} {
    stop "[plain [$inst getName]] is not clocked by core_clk"
  }
  $pin disconnect
  lappend srams $inst
}

# CLOCK TREES
# One tree a clock, of LVT buffers without inverters, so that every branch keeps the clock's polarity.
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The limit holds at every pin of the tree, not only at the registers, so that no trunk net is left
# with a slow edge. 50 ps at the slow corner leaves room for routing under the 60 ps of the typical one.
set_max_transition 50 -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_slew 50 -max_skew 25
# From here on every clock pin is held to the 60 ps of the typical corner at all corners. The clock
# gates' weak outputs and the SRAM taps may pass the build aim of 50 ps.
set_max_transition 60 -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTERS BY CLOCK
# The tree's sinks as the port budgets count them: flops and latches, with macros and clock gates left out.
foreach clock {core_clk fabric_clk} {
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend sinks($clock) $pin
  }
  if {[llength $sinks($clock)] == 0} { stop "$clock reaches no register" }
}

# SRAM CLOCK TAPS
# Each SRAM clock pin hangs on the free core_clk tree through a short chain of buffers of its own,
# so that it arrives 50 to 100 ps ahead of the registers that talk to the macro at the typical
# corner. The chain starts from the nearest point of the tree that leads by more than that, and
# grows one buffer at a time until the lead is nearest to the middle of the window, 75 ps, which
# is about 100 ps at the slow corner and 60 at the fast one. With some 40 ps of clock-to-output at
# the fast corner, this early clock covers the fakeram's 50 ps hold without hold buffers on the
# macro's inputs.
set early_least 50.0
set early_most 100.0
set early_aim 75.0
set chain_loss 30.0            ;# ps at the typical corner in the first and last buffer
set chain_loss_per_um 0.35     ;# ps for each um of repeated wire

set tap_nets [list [$block findNet core_clk]]
for {set index 0} {$index < [llength $tap_nets]} {incr index} {
  foreach iterm [[lindex $tap_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend tap_nets [$out getNet] }
    }
  }
}

# The SRAM pin's lead over its registers at each corner
proc sram_lead {inst} {
  estimate_parasitics -placement
  set pin [get_pins [$inst getName]/clk]
  lmap scene {slow typical fast} { expr {$::neighbour_mean($scene) - [rise_arrival $pin $scene core_clk]} }
}

# Places the inner buffers of a chain evenly between the tree point and the pin.
proc spread_chain {chain tap_x tap_y pin_x pin_y} {
  set count [llength $chain]
  for {set index 1} {$index < $count - 1} {incr index} {
    set share [expr {double($index) / ($count - 1)}]
    [$::block findInst [get_full_name [lindex $chain $index]]] setLocation \
      [expr {round($tap_x + $share * ($pin_x - 3 * $::dbu - $tap_x))}] [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
  }
}

# Inserts a buffer ahead of the chain's last one and returns the chain.
proc grow_chain {chain cell tap_x tap_y} {
  set added [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name [lindex $chain end]]/A] \
    -location [list [expr {double($tap_x) / $::dbu}] [expr {double($tap_y) / $::dbu}]] \
    -buffer_name sram_clk_delay -net_name sram_clk_delay]
  linsert $chain end-1 $added
}

# Connects the pin to a tree point through a buffer there, one at the pin and large repeaters at
# most 60 um apart between them; returns the chain from the tree point to the pin.
proc tap_chain {inst candidate pin_x pin_y} {
  lassign $candidate distance net tap_x tap_y
  [$inst findITerm clk] connect $net
  set dbu $::dbu
  set tail [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($pin_x) / $dbu - 3.0}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clk_tap -net_name sram_clk_tap]
  set head [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [get_full_name $tail]/A] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name sram_clk_head -net_name sram_clk_head]
  set chain [list $head $tail]
  for {set index 1} {$index < ceil($distance / (60.0 * $dbu))} {incr index} {
    set chain [grow_chain $chain BUFx12f_ASAP7_75t_L $tap_x $tap_y]
  }
  spread_chain $chain $tap_x $tap_y $pin_x $pin_y
  return $chain
}

foreach inst $srams {
  set name [plain [$inst getName]]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Registers on the macro's own paths
  set cell [get_cells [$inst getName]]
  set neighbours {}
  foreach pin [concat \
      [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] \
      [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set owner [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $owner]] getMaster] isBlock]} continue
    foreach register_clock [get_pins -of_objects $owner -filter "is_register_clock == 1"] { lappend neighbours $register_clock }
  }
  set neighbours [lsort -unique $neighbours]
  if {[llength $neighbours] == 0} { stop "$name has no register on its paths" }
  foreach scene {slow typical fast} { set neighbour_mean($scene) [mean_arrival $neighbours $scene core_clk] }

  # Points on the tree that lead by the aim and a margin for the chain, nearest first
  set candidates {}
  foreach net $tap_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set lead [expr {$neighbour_mean(typical) - [rise_arrival $load_pin typical core_clk]}]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$lead - $chain_loss - $chain_loss_per_um * $distance / $dbu < $early_aim} continue
      lappend candidates [list $distance $net $x $y]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {[llength $candidates] == 0} { stop "$name: no point of the core_clk tree leads its registers by enough for a chain" }

  # The chain starts with a small buffer at the tree, so that the tree sees no long stub, and ends
  # with a large one next to the pin, which drives the macro alone. Of the nearest points, the first
  # whose shortest chain leads by the aim is taken, else the one that leads most.
  set best ""
  set best_lead -1e9
  foreach candidate [lrange $candidates 0 15] {
    set chain [tap_chain $inst $candidate $pin_x $pin_y]
    set leads [sram_lead $inst]
    remove_buffers $chain
    $clock_pin disconnect
    if {[lindex $leads 1] > $best_lead} {
      set best $candidate
      set best_lead [lindex $leads 1]
    }
    if {$best_lead >= $early_aim} break
  }
  lassign $best distance net tap_x tap_y
  set chain [tap_chain $inst $best $pin_x $pin_y]
  set leads [sram_lead $inst]

  # Delay buffers ahead of the last one, one at a time, until the lead is nearest the aim
  while {[lindex $leads 1] - $early_aim > 4.0} {
    set previous $leads
    set chain [grow_chain $chain BUFx4f_ASAP7_75t_L $tap_x $tap_y]
    spread_chain $chain $tap_x $tap_y $pin_x $pin_y
    set leads [sram_lead $inst]
    if {[lindex $leads 1] < $early_aim && $early_aim - [lindex $leads 1] > [lindex $previous 1] - $early_aim} {
      remove_buffers [list [lindex $chain end-1]]
      set chain [lreplace $chain end-1 end-1]
      spread_chain $chain $tap_x $tap_y $pin_x $pin_y
      set leads [sram_lead $inst]
      break
    }
    if {[llength $chain] > 14} { stop "$name: a chain of 14 buffers leaves the pin [format %.1f [lindex $leads 1]] ps early" }
  }
  dict set tapped $inst [list [plain [$net getName]] [llength $chain] $neighbours]
}

# FABRIC TREE DELAY
# In shift mode both clock ports carry scan_clk, and the ports' registers of both trees are held
# to one mean arrival. The short fabric tree therefore waits behind a chain of buffers at its root
# until it arrives with the core tree at the slow corner.
set core_mean [mean_arrival $sinks(core_clk) slow core_clk]
set fabric_mean [mean_arrival $sinks(fabric_clk) slow fabric_clk]
set delay_location [list [expr {double([[[$block findBTerm fabric_clk] getBBox] xMax]) / $dbu + 2.0}] \
  [expr {double([[[$block findBTerm fabric_clk] getBBox] yMin] + [[[$block findBTerm fabric_clk] getBBox] yMax]) / 2 / $dbu}]]
set delays 0
while {$core_mean - $fabric_mean > 4.0} {
  set added [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net fabric_clk -location $delay_location \
    -buffer_name fabric_clk_delay -net_name fabric_clk_delayed]
  estimate_parasitics -placement
  set last_mean $fabric_mean
  set fabric_mean [mean_arrival $sinks(fabric_clk) slow fabric_clk]
  if {$fabric_mean - $last_mean < 1.0} { stop "a delay buffer on fabric_clk added no latency" }
  if {$fabric_mean - $core_mean > $core_mean - $last_mean} {
    remove_buffers [list $added]
    estimate_parasitics -placement
    set fabric_mean [mean_arrival $sinks(fabric_clk) slow fabric_clk]
    break
  }
  if {[incr delays] > 40} { stop "fabric_clk still arrives [format %.1f [expr {$core_mean - $fabric_mean}]] ps early" }
}
if {abs($fabric_mean - $core_mean) > 10.0} {
  stop [format "fabric_clk arrives %.1f ps off core_clk at the slow corner" [expr {$fabric_mean - $core_mean}]]
}
puts [format "fabric tree: %d delay buffers, mean %.1f ps against %.1f ps for core_clk" $delays $fabric_mean $core_mean]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE KEPT AS BUILT
# Repair would otherwise resize and swap the tree's buffers, which moves the mean arrival that the
# port budgets, the fabric delay and the SRAM leads were set against.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend tree_cells [$iterm getInst] }
  }
}
foreach inst [lsort -unique $tree_cells] { $inst setDoNotTouch 1 }
puts "tree: [llength [lsort -unique $tree_cells]] cells kept as built"

# TIMING REPAIR
# The clock gates' enables come from the sequencer across the lanes and need buffers of their own.
repair_design
repair_timing -setup -setup_margin 10
vt_stage $stage
vt_hold_repair -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLICE SLOTS
# Every scripted register must stand within 1 um of the slot that the slice gave it.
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

# SRAM LEADS AFTER REPAIR
set taps [open $flow_dir/$stage/sram_taps.tsv w]
puts $taps "sram\ttap_net\tchain\tregisters\tslow_lead_ps\ttypical_lead_ps\tfast_lead_ps"
set outside {}
dict for {inst entry} $tapped {
  lassign $entry net chain neighbours
  set pin [get_pins [$inst getName]/clk]
  set leads [lmap scene {slow typical fast} {
    expr {[mean_arrival $neighbours $scene core_clk] - [rise_arrival $pin $scene core_clk]}
  }]
  puts $taps [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f" [plain [$inst getName]] $net $chain [llength $neighbours] {*}$leads]
  if {[lindex $leads 1] < $early_least || [lindex $leads 1] > $early_most} {
    lappend outside [format "%s %.1f ps" [plain [$inst getName]] [lindex $leads 1]]
  }
}
close $taps
if {[llength $outside] > 0} { stop "SRAM clock pins lead their registers by other than 50 to 100 ps at the typical corner: $outside" }

# CLOCK FIGURES
set report [open $flow_dir/$stage/clocks.rpt w]
puts $report "clock\tcorner\tsinks\tmean_ps\tmin_ps\tmax_ps\tskew_ps"
foreach clock {core_clk fabric_clk} {
  foreach scene {slow typical fast} {
    set times [lmap pin $sinks($clock) { rise_arrival $pin $scene $clock }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $scene [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
  }
}

# Slew at every input pin of the clock network, against 60 ps at the typical corner
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_slews -scene typical -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      stop "no slew at [get_full_name $pin]: $text"
    }
    lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
  }
}
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] worst_slew worst_pin
puts $report [format "worst clock pin slew at the typical corner: %.1f ps at %s, %d pins" $worst_slew $worst_pin [llength $slews]]
close $report
if {$worst_slew > 60.0} { stop [format "clock pin slew %.1f ps at %s is over 60 ps at the typical corner" $worst_slew $worst_pin] }

# TIMING BY CORNER
set report [open $flow_dir/$stage/slack.rpt w]
foreach scene {slow typical fast} {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts $report [format "%s %s worst %.1f ps: %s -> %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/hold.rpt
report_cts -out_file $flow_dir/$stage/tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/$stage/limits.rpt

check_constrained $stage
save_stage $stage
