source flow/kit.tcl
set mode $env(WINDOW_MODE)
set corner $env(WINDOW_CORNER)
set def_file $env(WINDOW_DEF)
set spef_file $env(WINDOW_SPEF)
set report_file $env(WINDOW_REPORT)
set_thread_count 2

# DESIGN
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts stderr "WINDOW ERROR: $file is missing"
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
# With scan_en held at 1 the timer passes no rising edge through a clock gate, so the gated
# registers would have no arrival in shift mode. The tree's delays do not depend on it.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
set_propagated_clock [all_clocks]
read_spef $spef_file

# Early and late rising arrival at a clock pin, as {clock early late}.
proc rise_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  error "no rising arrival at [get_full_name $pin]: [string trim $text]"
}

# SINKS
# Flops and latches only, as the port budgets count them: macros and clock gates are left out.
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lassign [rise_arrival $pin] clock early late
  set arrival([get_full_name $pin]) [list $clock $early $late]
  dict lappend sinks $clock [expr {($early + $late) / 2}]
}
if {![info exists sinks]} {
  puts stderr "WINDOW ERROR: no clock reaches a register in mode $mode"
  exit 1
}

set report [open $report_file w]
puts $report "mode\tcorner\tgroup\tclock\tregisters\tmean_ps\tleast_ps\tmost_ps\tearly_ps\tlate_ps"
dict for {clock times} $sinks {
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s\t%s\tall sinks\t%s\t%d\t%.1f\t%.1f\t%.1f\t-\t-" $mode $corner $clock \
    [llength $times] $mean($clock) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# PORT REGISTERS
# Capturing registers of each input group and launching registers of each output group.
set groups {
  {reference in} {ref_*}
  {feedback in} {fb_*}
  {coef_ready in} {coef_ready}
  {coefficient out} {coef_valid coef_index[*] coef_i[*] coef_q[*]}
  {ahb in} {ahb_h*}
  {ahb out} {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  {reset in} {core_rst_n fabric_rst_n}
  {scan in} {scan_in[*]}
  {scan out} {scan_out[*]}
}
foreach {group patterns} $groups {
  lassign $group name direction
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne "${direction}put"} continue
    if {$direction eq "in"} {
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
  set by_clock {}
  foreach register $registers {
    if {![info exists arrival($register)]} continue
    dict lappend by_clock [lindex $arrival($register) 0] $arrival($register)
  }
  if {[dict size $by_clock] == 0} {
    puts stderr "WINDOW ERROR: no clocked register on the $name $direction ports"
    exit 1
  }
  dict for {clock entries} $by_clock {
    set middle [lmap entry $entries { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }]
    set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
    set late [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    puts $report [format "%s\t%s\t%s %s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $name $direction \
      $clock [llength $entries] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
      [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] $early $late]
  }
}
close $report
