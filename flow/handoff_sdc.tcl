source flow/kit.tcl
set flow_dir $env(FLOW_DIR)
set views_dir $env(VIEWS_DIR)
set mode $env(VIEWS_MODE)
set_thread_count 4

# LIBRARIES BY CORNER
# The port budgets take the register that lies nearest its clock's mean arrival at every corner
# loaded, so all three are read. The fakeram views are typical only, and each corner reads a copy
# under its own library name, since a second library of the same name is refused.
set corners {SS TT FF}
set copies $views_dir/sdc_$mode
file mkdir $copies
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty $corner $flavors] { read_liberty -corner $corner $file }
  foreach file $macro_libs {
    set name [file rootname [file tail $file]]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set copy $copies/${name}_$corner.lib
    set channel [open $copy w]
    puts -nonewline $channel [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)"]
    close $channel
    read_liberty -corner $corner $copy
  }
}

# ROUTED DESIGN
read_db $env(ROUTED_DB)
read_spef $views_dir/walvis_dpd_TT.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $copies/written.sdc

# CORNER-FREE TEXT
# The writer names the library of each lib cell, which differs by corner. The driving cell and the
# fakeram derates are written against any library, as the project's SDC has them. Continued lines
# are joined first, so that a repeated command is seen whole.
set channel [open $copies/written.sdc]
set lines [split [regsub -all {\\\n\s*} [read $channel] " "] \n]
close $channel
set kept {}
set seen [dict create]
foreach line $lines {
  if {[string match "# libraries:*" $line]} continue
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[regexp {^set_} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set channel [open $views_dir/walvis_dpd_$mode.sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

# VIEWS SDC
# The functional SDC without its driving cells, since the model would count the clock port's
# driving cell into every arc.
if {$mode eq "func"} {
  set views [lsearch -all -inline -not -glob $kept {set_driving_cell *}]
  if {[llength $views] == [llength $kept]} { error "the functional SDC has no set_driving_cell to drop" }
  if {[lsearch -glob $views {*set_driving_cell*}] >= 0} { error "set_driving_cell left in the views SDC" }
  set channel [open $views_dir/walvis_dpd_views.sdc w]
  puts -nonewline $channel [join $views \n]
  close $channel
}
