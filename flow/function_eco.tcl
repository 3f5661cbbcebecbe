source flow/load.tcl
# The ECO of release 1.1 writes the routed release's stage; the repair stage writes its own.
set stage [expr {[info exists env(ECO_STAGE)] ? $env(ECO_STAGE) : "eco"}]
file mkdir $flow_dir/$stage
foreach name {ECO_START ECO_START_SPEF ECO_START_CHAINS ECO_PATCH} {
  if {![info exists env($name)] || ![file exists $env($name)]} { stop "$name names no file" }
}

# The stage's hook is read first, since it names messages that the edits give.
if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)/function_eco.tcl]} {
  source $env(FLOW_HOOKS)/function_eco.tcl
}

source flow/scenes.tcl
read_corner_libraries $stage
read_db $env(ECO_START)
read_modes
source $rc_file
read_spef $env(ECO_START_SPEF)

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set database [ord::get_db]

# JSON
# The router's Tcl has no JSON package. The patch holds only objects, arrays, strings and
# numbers, and an object is read as a dict.
proc json_skip {text position_name} {
  upvar 1 $position_name position
  regexp -start $position -indices {\A\s*} $text space
  set position [expr {[lindex $space 1] + 1}]
}

proc json_value {text position_name} {
  upvar 1 $position_name position
  json_skip $text position
  set char [string index $text $position]
  if {$char eq "\{" || $char eq "\["} {
    set close [expr {$char eq "\{" ? "\}" : "\]"}]
    set items {}
    incr position
    json_skip $text position
    if {[string index $text $position] eq $close} {
      incr position
      return $items
    }
    while 1 {
      if {$char eq "\{"} {
        lappend items [json_value $text position]
        json_skip $text position
        if {[string index $text $position] ne ":"} { stop "patch: no ':' at character $position" }
        incr position
      }
      lappend items [json_value $text position]
      json_skip $text position
      set next [string index $text $position]
      incr position
      if {$next eq $close} { return $items }
      if {$next ne ","} { stop "patch: no ',' or '$close' at character [expr {$position - 1}]" }
    }
  }
  if {[regexp -start $position -indices {\A"((?:[^"\\]|\\.)*)"} $text match inner]} {
    set position [expr {[lindex $match 1] + 1}]
    return [subst -nocommands -novariables [string range $text {*}$inner]]
  }
  if {[regexp -start $position -indices {\A(-?[0-9][0-9.eE+-]*|true|false|null)} $text match]} {
    set position [expr {[lindex $match 1] + 1}]
    return [string range $text {*}$match]
  }
  stop "patch: cannot read the JSON at character $position"
}

proc patch_list {key} {
  if {[dict exists $::patch $key]} { return [dict get $::patch $key] }
  return {}
}

proc patch_field {entry key what} {
  if {![dict exists $entry $key]} { stop "patch: $what has no '$key'" }
  dict get $entry $key
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { stop "patch: net $name is neither in the database nor new" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { stop "patch: no instance $name" }
  return $inst
}

proc plain {name} { string map {\\ {}} $name }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
  }
  return $found
}

proc mark_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
}

proc mark_inst_nets {inst} {
  foreach iterm [$inst getITerms] { mark_net [$iterm getNet] }
}

# Worst setup and hold of every scene
proc scene_slacks {} {
  set slacks [dict create]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} { stop "no $side path is timed in $scene" }
      dict set slacks $scene $side [get_property $path slack]
    }
  }
  return $slacks
}

proc worst_of {slacks side} {
  tcl::mathfunc::min {*}[lmap scene [dict keys $slacks] { dict get $slacks $scene $side }]
}

# START
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
report_scenes $flow_dir/$stage/before.rpt
set slacks_before [scene_slacks]
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
global_route -start_incremental

# PATCH
set channel [open $env(ECO_PATCH)]
set text [read $channel]
close $channel
set position 0
set patch [json_value $text position]
json_skip $text position
if {$position < [string length $text]} { stop "patch: text after the JSON at character $position" }
foreach key [dict keys $patch] {
  if {$key ni {nets cells flops reconnect remove unloaded}} { stop "patch: unknown key '$key'" }
}
set changed_nets [dict create]
set unloaded [patch_list unloaded]

foreach name [patch_list nets] {
  if {[$block findNet $name] ne "NULL"} { stop "patch: net $name is in the database already" }
  odb::dbNet_create $block $name
  mark_net [$block findNet $name]
}

# New cells are named as the release names its instances, with escaped brackets.
proc add_cell {name master_name pins} {
  set master [$::database findMaster $master_name]
  if {$master eq "NULL"} { stop "patch: no master $master_name for $name" }
  if {[$::block findInst $name] ne "NULL"} { stop "patch: instance $name is in the database already" }
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "patch: $master_name has no pin $pin ($name)" }
    if {[$iterm getSigType] in {POWER GROUND}} { stop "patch: supply pin $pin of $name is named" }
    set net [find_net $net_name]
    if {[$iterm isOutputSignal] && [llength [drivers $net]] > 0} { stop "patch: $name/$pin drives $net_name, which has a driver" }
    $iterm connect $net
    mark_net $net
  }
  return $inst
}

set logic_cells {}
foreach cell [patch_list cells] {
  set name [patch_field $cell name "a cell"]
  lappend logic_cells [add_cell $name [patch_field $cell master $name] [patch_field $cell pins $name]]
}

# FLOPS
# Each flop comes in as the scan twin that the scan swap gives a DFFHQN of its drive and flavor.
# CLK, SE and SI are joined once the flop is placed.
set new_flops {}
foreach flop [patch_list flops] {
  set name [patch_field $flop name "a flop"]
  set master_name [patch_field $flop master $name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor] ||
      [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor] eq "NULL"} {
    stop "patch: $name ($master_name) has no scan twin"
  }
  set pins [patch_field $flop pins $name]
  foreach pin [dict keys $pins] {
    if {$pin ni {D QN}} { stop "patch: $name names pin $pin, which the stage joins" }
  }
  set clock_net [find_net [patch_field $flop clock_net $name]]
  if {[$clock_net getSigType] ne "CLOCK"} { stop "patch: clock_net [$clock_net getName] of $name is no clock net" }
  set inst [add_cell $name SDFHx${drive}_ASAP7_75t_$flavor $pins]
  lappend new_flops [list $inst $clock_net]
}

# RECONNECTIONS
foreach move [patch_list reconnect] {
  set inst [find_inst [patch_field $move inst "a reconnection"]]
  set pin [patch_field $move pin "reconnection of [$inst getName]"]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stop "patch: [plain [$inst getName]] has no pin $pin" }
  if {![$iterm isInputSignal]} { stop "patch: [plain [$inst getName]]/$pin is no input" }
  set old [$iterm getNet]
  if {[dict exists $move was] && ($old eq "NULL" || [$old getName] ne [dict get $move was])} {
    stop "patch: [plain [$inst getName]]/$pin is not on [dict get $move was]"
  }
  mark_net $old
  $iterm disconnect
  set net [find_net [patch_field $move net "reconnection of [$inst getName]/$pin"]]
  $iterm connect $net
  mark_net $net
}

# REMOVALS
# The chains are left as the release stitched them, so no register may go.
set removed {}
foreach name [patch_list remove] {
  set inst [find_inst $name]
  if {![dict exists $released [$inst getName]]} { stop "patch: $name is a new cell" }
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isSequential] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    stop "patch: $name ([[$inst getMaster] getName]) is no logic cell"
  }
  mark_inst_nets $inst
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# PATCH CHECKS
set flop_cells [lmap flop $new_flops { lindex $flop 0 }]
set new_cells [concat $logic_cells $flop_cells]
set patch_masters [dict create]
foreach inst $new_cells {
  dict set patch_masters [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    if {$inst in $flop_cells && $pin in {CLK SE SI}} continue
    if {[$iterm isOutputSignal] && "[plain [$inst getName]]/$pin" in $unloaded} continue
    stop "patch: [plain [$inst getName]]/$pin is left open"
  }
}
set empty 0
set dangling {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {$name in [patch_list nets]} { stop "patch: new net $name joins no pin" }
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    incr empty
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength [drivers $net]]}]
  if {[llength [drivers $net]] == 0} { stop "patch: net $name is left without a driver" }
  if {$loads == 0} { lappend dangling $name }
}
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { stop "[$inst getName] has no supply on [[$iterm getMTerm] getName]" }
  }
}
puts "function eco: [llength $logic_cells] cells, [llength $new_flops] flops, [llength [patch_list nets]] nets,\
  [llength [patch_list reconnect]] pins moved, [llength $removed] cells and $empty nets removed"

# PLACEMENT
# A new cell is put at the centroid of the cells it connects to: the driver of each input and
# the loads of each output. Cells that meet only new cells wait for those to be placed.
set waiting $new_cells
while {[llength $waiting] > 0} {
  set placed {}
  set left {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
        set neighbour [$other getInst]
        if {[$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    lappend placed [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  if {[llength $placed] == 0} { stop "no placed cell meets [lmap inst $left { plain [$inst getName] }]" }
  foreach entry $placed {
    lassign $entry inst x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set waiting $left
}

# FILL
# Fill is taken out for the edits and put back after routing. The [frozen] placement check does not
# count fill, and fill comes back the same wherever a gap is unchanged.
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Only new cells may move. Every released cell stays locked through repair too, since the setup
# repair shifts dont_touch cells by a site to make room.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# SCAN CHAINS
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [lindex [drivers $net] 0]
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set channel [open $env(ECO_START_CHAINS)]
if {[gets $channel] ne "chain\tposition\tinstance\tclock"} { stop "$env(ECO_START_CHAINS) has no chain record header" }
set chains [dict create]
set places [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position name clock
  set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {![string is integer -strict $chain] || $position ne $length || $clock eq ""} {
    stop "cannot read '$line' in $env(ECO_START_CHAINS)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "chain flop $name is not in the database" }
  dict lappend chains $chain [list $name $clock]
  dict set places $name [center $inst]
}
close $channel
set lengths_before [dict map {chain order} $chains { llength $order }]

# The pin or port on a stage's output net that leads on to the next chain input (a scan flop's
# SI, a lockup latch's D or a scan output), through the hold buffers that the release put there,
# and the last input pin on that way, where a new flop is put in.
proc chain_reach {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop [plain [$inst getName]] $iterm] }
  if {[string match DLL* $master] && $pin eq "D"} { return [list latch [plain [$inst getName]] $iterm] }
  if {$pin ne "A" || ![regexp {^(BUF|HB|INV)} $master]} { return "" }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] $iterm] }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set reached [chain_reach $load]
      if {$reached ne ""} { return $reached }
    }
  }
  return ""
}

proc chain_load {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set reached [chain_reach $iterm]
    if {$reached ne ""} { lappend found [list $iterm {*}$reached] }
  }
  if {[llength $found] != 1} { stop "net [$net getName] leads to [llength $found] chain inputs" }
  lindex $found 0
}

# Each new flop joins, next to its nearest flop of the same clock, one of the shortest chains
# that carry that clock, so that the lengths stay within one flop of each other. The closest
# pair of new flop and neighbour goes first.
set flop_clock [dict create]
foreach flop $new_flops {
  lassign $flop inst clock_net
  set root [clock_root $clock_net]
  if {$root ni {core_clk fabric_clk}} { stop "[plain [$inst getName]] is clocked from '$root'" }
  dict set flop_clock [$inst getName] $root
}
proc offer {inst chain name} {
  lassign [center $inst] x y
  lassign [dict get $::places $name] x0 y0
  set distance [expr {hypot($x - $x0, $y - $y0)}]
  set flop [$inst getName]
  if {![dict exists $::nearest $flop $chain] || $distance < [lindex [dict get $::nearest $flop $chain] 0]} {
    dict set ::nearest $flop $chain [list $distance $name]
  }
}

set nearest [dict create]
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set root [dict get $flop_clock [$inst getName]]
  set synchronizer [regexp {\.stage1$} [regsub {\$.*$} [plain [$inst getName]] {}]]
  dict for {chain order} $chains {
    set last [lindex $order end 0]
    foreach entry $order {
      lassign $entry name clock
      if {$clock eq $root && !($synchronizer && $name eq $last)} { offer $inst $chain $name }
    }
  }
}

set waiting [lmap flop $new_flops { lindex $flop 0 }]
set stitched {}
set scan_nets 0
while {[llength $waiting] > 0} {
  set best ""
  foreach inst $waiting {
    if {![dict exists $nearest [$inst getName]]} { stop "no chain carries the clock of [plain [$inst getName]]" }
    set carriers [dict keys [dict get $nearest [$inst getName]]]
    set shortest [tcl::mathfunc::min {*}[lmap chain $carriers { llength [dict get $chains $chain] }]]
    foreach chain $carriers {
      if {[llength [dict get $chains $chain]] != $shortest} continue
      lassign [dict get $nearest [$inst getName] $chain] distance name
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $chain $name] }
    }
  }
  lassign $best distance inst chain neighbour_name
  set order [dict get $chains $chain]
  set index [lsearch -exact -index 0 $order $neighbour_name]
  set neighbour [$block findInst $neighbour_name]

  # The stage after the neighbour, as the record has it, must be what the wires lead to.
  set output [[$neighbour findITerm QN] getNet]
  lassign [chain_load $output] load kind reached cut
  set next [lindex $order [expr {$index + 1}]]
  if {$next eq ""} {
    set expected port
  } elseif {[lindex $next 1] ne [lindex $order $index 1]} {
    set expected latch
  } else {
    set expected [list flop [lindex $next 0]]
  }
  if {$kind ne [lindex $expected 0] || ($kind eq "flop" && $reached ne [lindex $expected 1])} {
    stop "chain $chain: [lindex $order $index 0] leads to $kind $reached, the record has [join $expected]"
  }

  set flop_output [$inst findITerm QN]
  set net [$flop_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_eco_[incr scan_nets]"]
    $flop_output connect $net
  }
  # The new flop goes in at the chain input itself. A buffer or inverter on the way may also
  # drive functional loads (run r11 moved one such inverter and broke 74 lane registers), so
  # nothing before the last pin is moved.
  if {$cut eq ""} { stop "chain $chain: [lindex $order $index 0] drives its scan output without a buffer" }
  set before [$cut getNet]
  $cut disconnect
  $cut connect $net
  [$inst findITerm SI] connect $before
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  foreach changed [list $net $before [[$neighbour findITerm SE] getNet]] { mark_net $changed }
  set name [plain [$inst getName]]
  set root [dict get $flop_clock [$inst getName]]
  dict set chains $chain [linsert $order [expr {$index + 1}] [list $name $root]]
  dict set places $name [center $inst]
  lappend stitched [list $name $chain $neighbour_name [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  set waiting [lsearch -all -inline -not -exact $waiting $inst]
  foreach other $waiting {
    if {[dict get $flop_clock [$other getName]] eq $root} { offer $other $chain $name }
  }
}

file mkdir $flow_dir/scan_stitch
set channel [open $flow_dir/scan_stitch/chains.tsv w]
puts $channel "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    puts $channel "$chain\t$position\t[join $entry \t]"
    incr position
  }
}
close $channel

# CLOCKS
# Each new flop takes the nearest leaf of the tree below the clock gate (or port) of its
# clock_net, so the tree keeps its buffers and their places.
proc clock_gate_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [lindex [drivers $net] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $net }
  return $leaves
}

set clocked {}
foreach flop $new_flops {
  lassign $flop inst clock_net
  set gate [clock_gate_net $clock_net]
  set leaves [clock_leaves $gate]
  if {[lsearch -exact $leaves $clock_net] < 0} { stop "[$clock_net getName] is no leaf below [$gate getName]" }
  lassign [center $inst] x y
  set best ""
  foreach leaf $leaves {
    if {[llength [$leaf getBTerms]] > 0} continue
    lassign [center [[lindex [drivers $leaf] 0] getInst]] x0 y0
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf
  mark_net $leaf
  lappend clocked [list [plain [$inst getName]] [$leaf getName] [$gate getName]]
}
write_db $flow_dir/$stage/applied.odb

# REPAIR
# Released cells are dont_touch, so repair sizes only new cells and adds only new buffers.
# Remapping and cloning are off to keep the patch's logic, and cell moves are off to keep the tree.
# Setup aims 5 ps over zero as the route stage does on global routes, and hold keeps the
# release's 10 ps in both modes.
set setup_margin 5.0
set hold_margin 10.0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch 1 }
}
set slacks_applied [scene_slacks]
repair_design
set repair_options {-skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp}
if {[worst_of [scene_slacks] max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$repair_options
}

# Hold is mended only where it misses the margin, so that released ends which meet it get no padding.
if {[worst_of [scene_slacks] min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_options
}
set slacks_repaired [scene_slacks]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch 0 }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# New cells and their nets
set clock_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_cells [plain [$inst getName]] }
  }
  mark_inst_nets $inst
}
if {[llength $clock_cells] > 0} { stop "new cells drive clock nets: [lrange $clock_cells 0 9]" }

# ROUTING
# Every net on a new cell, every net that lost or gained a pin and every net of a removed cell
# is routed again.
set rerouted [lsort [lmap name [dict keys $changed_nets] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "function eco: [llength $rerouted] nets routed again"
if {[catch {global_route -end_incremental -congestion_report_file $flow_dir/$stage/congestion.rpt} message]} {
  stop "global route failed, see $flow_dir/$stage/congestion.rpt: $message"
}

# An ECO's detailed route can stop on pins without access (DRT-1231) of nets that were not
# touched. Those nets lose their wires too and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} message]} break
  if {$attempt > 3 || ![string match *DRT-1231* $message]} { stop "detailed route failed: $message" }
  set blocked {}
  foreach {-> inst_name pin} [regexp -all -inline {(\S+)/(\w+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; lappend blocked [$net getName] }
  }
  if {[llength $blocked] == 0} { stop "detailed route failed and names no net to route again: $message" }
  puts "function eco: DRT-1231 on [llength $blocked] nets, routing again"
  lappend rerouted {*}$blocked
}
set channel [open $flow_dir/$stage/function_eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
if {$antennas > 0} { stop "$antennas antenna violations, see $flow_dir/$stage/antenna.rpt" }

# FILL AGAIN
place_fill
check_placement -verbose
set fill_added 0
set fill_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $fill $name] && [dict get $fill $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr fill_kept
  } else {
    incr fill_added
  }
}
set fill_removed [expr {[dict size $fill] - $fill_kept}]

# CELLS
set repair_cells 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] master0 x0 y0 orient0 status0
    lassign [$inst getLocation] x y
    if {$master ne $master0} { lappend moved "[plain $name] resized from $master0 to $master" }
    if {$x != $x0 || $y != $y0 || [$inst getOrient] ne $orient0 || [$inst getPlacementStatus] ne $status0} {
      lappend moved "[plain $name] moved from $x0 $y0 $orient0 $status0 to $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
  } elseif {![dict exists $patch_masters $name]} {
    incr repair_cells
  } elseif {$master ne [dict get $patch_masters $name]} {
    lappend resized "[plain $name] [dict get $patch_masters $name] -> $master"
  }
}
set channel [open $flow_dir/$stage/function_eco_moved.txt w]
foreach entry $moved { puts $channel $entry }
close $channel
if {[llength $moved] > 0} { stop "[llength $moved] released cells moved or changed, see $flow_dir/$stage/function_eco_moved.txt" }

# CHECKS
check_slots
set violations [count_routing_faults $flow_dir/$stage/drc_final.rpt]
set channel [open $flow_dir/$stage/routing.rpt w]
puts $channel "router violations $violations"
close $channel
if {$violations > 0} { stop "$violations routing violations, see $flow_dir/$stage/drc_final.rpt" }
check_constrained $stage
save_stage $stage

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $flow_dir/$stage/walvis_dpd.spef
report_scenes $flow_dir/$stage/slack.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $flow_dir/$stage/hold.rpt
set slacks_after [scene_slacks]
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Worst paths through the new cells, by scene
set new_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}

# REPORT
set channel [open $flow_dir/$stage/function_eco.rpt w]
puts $channel "patch [file normalize $env(ECO_PATCH)]"
puts $channel "start [file normalize $env(ECO_START)]"
puts $channel ""
puts $channel "cells added"
puts $channel [format "  logic %d\n  flops %d\n  repair %d\n  fill %d" [llength $logic_cells] [llength $new_flops] $repair_cells $fill_added]
puts $channel "cells removed"
puts $channel [format "  patch %d\n  fill %d" [llength $removed] $fill_removed]
puts $channel "cells resized [llength $resized]"
foreach entry $resized { puts $channel "  $entry" }
puts $channel "released cells moved or resized [llength $moved]"
puts $channel "nets rerouted [llength $rerouted] (function_eco_nets.txt)"
puts $channel "router violations $violations"
puts $channel "nets removed $empty"
puts $channel "nets driven without a load [llength $dangling] [lrange $dangling 0 9]"
puts $channel "slew and capacitance violations [join $limits_before /] before, [join $limits_after /] after"
puts $channel ""
puts $channel "chain  before  after  new flops"
foreach chain [lsort -integer [dict keys $chains]] {
  set names [lmap entry $stitched { expr {[lindex $entry 1] == $chain ? [lindex $entry 0] : [continue]} }]
  puts $channel [format "%5d  %6d  %5d  %s" $chain [dict get $lengths_before $chain] [llength [dict get $chains $chain]] [join $names " "]]
}
puts $channel ""
puts $channel "flop  chain  after  distance um  clock leaf  gate"
foreach entry $stitched {
  lassign $entry name chain neighbour distance
  set clock [lsearch -exact -inline -index 0 $clocked $name]
  puts $channel [format "%s  %d  %s  %.1f  %s  %s" $name $chain $neighbour $distance [lindex $clock 1] [lindex $clock 2]]
}
puts $channel ""
puts $channel "mode   corner  setup before  after   hold before  after"
foreach {scene mode corner} {slow func SS fast func FF shift_slow shift SS shift_fast shift FF} {
  puts $channel [format "%-6s %-6s  %12.1f  %6.1f  %11.1f  %6.1f" $mode $corner \
    [dict get $slacks_before $scene max] [dict get $slacks_after $scene max] [dict get $slacks_before $scene min] [dict get $slacks_after $scene min]]
}
puts $channel "after the patch, on estimated wires: setup [format %.1f [worst_of $slacks_applied max]] ps, hold [format %.1f [worst_of $slacks_applied min]] ps"
puts $channel "after repair, on estimated wires: setup [format %.1f [worst_of $slacks_repaired max]] ps, hold [format %.1f [worst_of $slacks_repaired min]] ps"
puts $channel ""
puts $channel "worst paths through new cells"
foreach scene {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -through $new_pins -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { stop "no $side path through the new cells is timed in $scene" }
    puts $channel [format "  %s %s %.1f ps: %s -> %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel

# VERDICT
set faults {}
foreach side {max min} kind {setup hold} {
  if {[worst_of $slacks_after $side] < 0} { lappend faults [format "%s misses by %.1f ps" $kind [expr {-[worst_of $slacks_after $side]}]] }
}
foreach before $limits_before after $limits_after kind {slew capacitance} {
  if {$after > $before} { lappend faults "$after $kind violations, $before at the start" }
}
if {[llength $faults] > 0} { stop "on extracted wires: [join $faults {, }]" }
