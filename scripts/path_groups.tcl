source flow/kit.tcl
set mode $env(MARGIN_MODE)
set corner $env(MARGIN_CORNER)
set def_file $env(MARGIN_DEF)
set spef_file $env(MARGIN_SPEF)
set table_file $env(MARGIN_TABLE)

# Capture blocks of the register-to-register groups, by the first name of the instance path
set blocks {
  lanes      g_lane
  broadcast  u_bcast
  rotator    u_rot*
  transform  u_fft
  products   u_prodgen
  gram       u_gram
  solver     u_solver
}

# Port groups: name, direction, ports
set port_groups {
  ref_in      in   {ref_*}
  fb_in       in   {fb_*}
  coef_in     in   {coef_*}
  coef_out    out  {coef_*}
  ahb_in      in   {ahb_*}
  ahb_out     out  {ahb_*}
  resets_in   in   {core_rst_n fabric_rst_n}
  scan_in     in   {scan_in*}
  scan_out    out  {scan_out*}
}

# DESIGN
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts stderr "MARGIN ERROR: $file is missing"
    exit 1
  }
}
suppress_message STA 1212
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
foreach file [kit_liberty $corner $flavors] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }
read_def $def_file

# The SDC refers the port delays to the register nearest its clock's mean arrival, so the
# parasitics are read first and the choice is made on the routed wires.
read_spef $spef_file

# The timer passes no rising edge through a clock gate whose test enable is held at 1, which
# would leave the gated registers unclocked in shift mode. The gates' own test enables are held
# at 0 instead, so the clocks pass as in functional mode while the flops still shift.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1

proc plain {name} { string map {\\ {}} $name }

proc is_macro {inst} { [$inst getMaster] isBlock }

# REGISTERS BY CLOCK TREE
# From each clock port through buffers, inverters and clock gates to the registers' clock pins.
set block [ord::get_db_block]
proc tree_registers {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen [dict create [lindex $nets 0] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set gate [string match ICG* [$master getName]]
      if {[$master isSequential] || $gate} { dict set found [$inst getName] 1 }
      if {[$master isSequential] && !$gate} continue
      foreach out [$inst getITerms] {
        set net [$out getNet]
        if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $seen $net]} {
          dict set seen $net 1
          lappend nets $net
        }
      }
    }
  }
  return $found
}
set trees [dict create core [tree_registers core_clk] fabric [tree_registers fabric_clk]]

# ENDPOINTS AND STARTPOINTS
# Register data pins and clock-gate enables, sorted by tree and capture block. Macros are left
# to the SRAM groups.
proc block_of {name} {
  regexp {^([^./]+)} [plain $name] -> first
  foreach {group pattern} $::blocks {
    if {[string match $pattern [regsub {\[\d+\]$} $first ""]]} { return $group }
  }
  return rest
}
foreach tree {core fabric} {
  set launch($tree) {}
  foreach group [concat [dict keys $blocks] rest] { set capture($tree,$group) {} }
}
set gate_pins [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
foreach pin [concat [all_registers -data_pins] $gate_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[is_macro $inst]} continue
  foreach tree {core fabric} {
    if {[dict exists $trees $tree [$inst getName]]} {
      lappend capture($tree,[block_of [$inst getName]]) $pin
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[is_macro $inst]} continue
  foreach tree {core fabric} {
    if {[dict exists $trees $tree [$inst getName]]} { lappend launch($tree) $pin }
  }
}
set macros [get_cells -hier * -filter "ref_name =~ fakeram*"]
set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == clk"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]

# GROUPS
# Each group is {kind name sides from to}, where "any" leaves that end free.
set groups {}
set names [concat [dict keys $blocks] rest]
set core_capture [concat {*}[lmap group $names { set capture(core,$group) }]]
set fabric_capture [concat {*}[lmap group $names { set capture(fabric,$group) }]]
if {$mode eq "func"} {
  foreach group $names {
    lappend groups [list core $group {max min} $launch(core) $capture(core,$group)]
  }
  lappend groups [list fabric fabric {max min} $launch(fabric) $fabric_capture]
  # Hold between the clocks is a false path in the SDC, so the crossings have setup only.
  lappend groups [list crossing core_to_fabric max $launch(core) $fabric_capture]
  lappend groups [list crossing fabric_to_core max $launch(fabric) $core_capture]
} else {
  # One clock drives both trees in shift, so every register launches into each capture block.
  set everything [concat $launch(core) $launch(fabric)]
  foreach group $names {
    lappend groups [list core $group {max min} $everything $capture(core,$group)]
  }
  lappend groups [list fabric fabric {max min} $everything $fabric_capture]
}
lappend groups [list sram sram_read {max min} $macro_clocks any]
lappend groups [list sram sram_write {max min} any $macro_inputs]
foreach {name direction patterns} $port_groups {
  set ports [get_ports -quiet $patterns -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  if {$direction eq "in"} {
    lappend groups [list port $name {max min} $ports any]
  } else {
    lappend groups [list port $name {max min} any $ports]
  }
}

# WORST PATHS
proc worst_path {side from to} {
  set selection {}
  if {$from ne "any"} { lappend selection -from $from }
  if {$to ne "any"} { lappend selection -to $to }
  set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return {none - -} }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [plain [get_full_name [get_property $path startpoint]]] \
    [plain [get_full_name [get_property $path endpoint]]]
}

set table [open $table_file.new w]
puts $table "# mode $mode corner $corner"
puts $table [join {kind group setup_ps setup_start setup_end hold_ps hold_start hold_end seconds} \t]
foreach group $groups {
  lassign $group kind name sides from to
  set start [clock milliseconds]
  set row [list $kind $name]
  foreach side {max min} {
    if {$side ni $sides} {
      lappend row n/a - -
    } elseif {[llength $from] == 0 || [llength $to] == 0} {
      lappend row none - -
    } else {
      lappend row {*}[worst_path $side $from $to]
    }
  }
  lappend row [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  puts $table [join $row \t]
  puts "$name: [expr {$from eq "any" ? "any" : [llength $from]}] from, [expr {$to eq "any" ? "any" : [llength $to]}] to"
  puts [join $row "  "]
}

# Whole design, so that a path outside every group shows
set start [clock milliseconds]
set row [list all all]
foreach side {max min} { lappend row {*}[worst_path $side any any] }
lappend row [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $table [join $row \t]
close $table
file rename -force $table_file.new $table_file
