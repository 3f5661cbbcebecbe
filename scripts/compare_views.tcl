set views_dir $env(VIEWS_DIR)
set side $env(COMPARE_SIDE)
set folder $views_dir/compare
set corners {SS TT FF}

set tolerance_ps 5.0           ;# a figure may differ by the larger of these
set tolerance_share 0.02

# A figure is named GROUP KIND CLOCK; KIND is setup (latest arrival at the port), hold (earliest
# change at the port), late or early (clock to output), all in ps after the launching edge.
set port_groups {
  ref    {ref_*}
  fb     {fb_*}
  coef   {coef_*}
  ahb    {ahb_*}
  resets {core_rst_n fabric_rst_n}
  scan   {scan_in[*] scan_out[*]}
}

proc fail {text} {
  puts stderr "COMPARE ERROR: $text"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} { fail "$path is missing" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# TABLE
# Joins the figures of both sides for every corner into compare.rst and fails beyond the tolerance.
if {$side eq "table"} {
  set rows {}
  set failures 0
  foreach corner $corners {
    foreach kind {view layout} {
      set figures($kind) [dict create]
      foreach line [split [string trim [read_file $folder/${kind}_$corner.tsv]] \n] {
        lassign [split $line \t] name value port sram
        dict set figures($kind) $name [list $value $port $sram]
      }
    }
    if {[lsort [dict keys $figures(view)]] ne [lsort [dict keys $figures(layout)]]} {
      fail "$corner: the view and the layout give different figures"
    }
    dict for {name entry} $figures(layout) {
      lassign $entry layout port sram
      set view [lindex [dict get $figures(view) $name] 0]
      set difference [expr {$view - $layout}]
      set allowed [expr {max($tolerance_ps, $tolerance_share * abs($layout))}]
      # Paths between the clocks are held by the crossing's set_max_delay -ignore_clock_latency,
      # which the model leaves out, so they are shown and not judged.
      if {[string match "* to *" $name]} {
        set verdict "crossing"
      } elseif {abs($difference) <= $allowed} {
        set verdict ""
      } else {
        set verdict "over"
        incr failures
      }
      lappend rows [list $corner "$name ([string map {\\ {}} $port])[expr {$sram ? " *" : ""}]" \
        [format %.1f $view] [format %.1f $layout] [format %+.1f $difference] $verdict]
    }
  }

  set headings {corner figure view layout difference verdict}
  foreach heading $headings index {0 1 2 3 4 5} {
    set width($index) [string length $heading]
    foreach row $rows { set width($index) [expr {max($width($index), [string length [lindex $row $index]])}] }
  }
  set rule [join [lmap index {0 1 2 3 4 5} { string repeat = $width($index) }] "  "]
  set lines [list $rule]
  lappend lines [join [lmap heading $headings index {0 1 2 3 4 5} { format %-*s $width($index) $heading }] "  "]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row index {0 1 2 3 4 5} { format %-*s $width($index) $cell }] "  "]]
  }
  lappend lines $rule
  lappend lines ""
  lappend lines "Figures in ps after the launching edge at the clock port. setup: latest arrival at the input;"
  lappend lines "hold: earliest change at the input; late, early: clock to output. Each is the tightest port of"
  lappend lines "its group, named in brackets. * rests on the typical-only fakeram views (an estimate)."
  lappend lines "A crossing (launching clock to capturing clock) is not judged, since the model leaves out"
  lappend lines "the crossing's set_max_delay -ignore_clock_latency."
  lappend lines "Tolerance: [format %.0f $tolerance_ps] ps or [format %.0f [expr {$tolerance_share * 100}]]% of the layout's figure, whichever is larger."
  lappend lines [expr {$failures ? "FAIL: $failures figures over the tolerance" : "PASS"}]
  set channel [open $views_dir/compare.rst w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {$failures ? 1 : 0}]
}

source flow/kit.tcl
set corner $env(VIEWS_CORNER)
set_thread_count 4
file mkdir $folder

# SDC FOR A CELL
# The views SDC counts port delays from a register near the clock's mean arrival, which a wrapper
# can't name. Both sides read it with the delays counted from the clock ports instead.
set text [read_file $views_dir/walvis_dpd_views.sdc]
set count [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text "" text]
if {[string match "*get_pins*" $text]} { fail "the views SDC names an inner pin besides the reference pins" }
set channel [open $folder/ports.sdc w]
puts -nonewline $channel $text
close $channel

if {$side eq "view"} {
  # WRAPPER
  set netlist [read_file $views_dir/walvis_dpd.v]
  if {![regexp {module\s+walvis_dpd\s*\(([^;]*)\);} $netlist -> names]} {
    fail "no module walvis_dpd header in $views_dir/walvis_dpd.v"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
  set names [lmap name [split $names ,] { string trim $name }]
  set lines [list "module walvis_dpd_wrapper ([join $names {, }]);"]
  foreach line $declarations { lappend lines [string trim $line] }
  lappend lines "  walvis_dpd u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  lappend lines endmodule
  set channel [open $folder/wrapper.v w]
  puts $channel [join $lines \n]
  close $channel

  read_liberty $views_dir/walvis_dpd_$corner.lib
  read_verilog $folder/wrapper.v
  link_design walvis_dpd_wrapper
  read_sdc $folder/ports.sdc
  set_propagated_clock [all_clocks]
} else {
  # ROUTED BLOCK
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  foreach file $macro_lefs { read_lef $file }
  foreach file [kit_liberty $corner $flavors] { read_liberty $file }
  foreach file $macro_libs { read_liberty $file }
  read_def $env(FLOW_DIR)/final/walvis_dpd.def
  read_sdc $folder/ports.sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/walvis_dpd_$corner.spef
}

# FIGURES
proc on_sram {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { return 1 }
  }
  return 0
}

# The worst path of each path group, so that a port whose paths end on both clocks gives both.
proc worst_paths {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  find_timing_paths $option $port -path_delay $delay -group_path_count 1
}

set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }

set figures [dict create]
set measured 0
foreach {group patterns} $port_groups {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set direction [get_property $port direction]
      set kinds [expr {$direction eq "input" ? {setup max hold min} : {late max early min}}]
      foreach {kind delay} $kinds {
        foreach path [worst_paths $direction $port $delay] {
          set points [get_property $path points]
          if {$kind in {setup hold}} {
            set value [get_property [lindex $points 0] required]
            set tighter [expr {$kind eq "setup" ? "<" : ">"}]
          } else {
            set value [get_property [lindex $points end] arrival]
            set tighter [expr {$kind eq "late" ? ">" : "<"}]
          }
          set clock [get_name [get_property $path startpoint_clock]]
          set capture [get_name [get_property $path endpoint_clock]]
          if {$capture ne $clock} { append clock " to $capture" }
          incr measured
          set key "$group $kind $clock"
          if {![dict exists $figures $key] || [expr "$value $tighter [lindex [dict get $figures $key] 0]"]} {
            dict set figures $key [list $value $name $path]
          }
        }
      }
    }
  }
}
if {$measured == 0} { fail "no port path was found" }

set channel [open $folder/${side}_$corner.tsv w]
dict for {key entry} [lsort -stride 2 -index 0 $figures] {
  lassign $entry value name path
  set sram [expr {$side eq "layout" ? [on_sram $path] : 0}]
  puts $channel [join [list $key [format %.2f $value] $name $sram] \t]
}
close $channel
puts "$side $corner: [dict size $figures] figures from $measured paths"
