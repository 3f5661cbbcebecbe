source flow/kit.tcl
set flow_dir [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "build/flow"}]
set def_file $flow_dir/final/walvis_dpd.def
set slot_file $flow_dir/slice/slots.tsv
set limit 1.0                  ;# um between a register and its slot

foreach file [list $def_file $slot_file] {
  if {![file exists $file]} {
    puts stderr "SLOT ERROR: $file is missing"
    exit 1
  }
}

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLOTS
# The DEF escapes the brackets of hierarchical names, the slice table does not.
set slots [open $slot_file]
set checked 0
set off {}
set missing {}
while {[gets $slots line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
    puts stderr "SLOT ERROR: cannot read '$line' in $slot_file"
    exit 1
  }
  lassign $fields name column lane slot_x slot_y
  incr checked
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot(double($x) / $dbu - $slot_x, double($y) / $dbu - $slot_y)}]
  if {$distance > $limit} { lappend off [format "%s %.2f um" $name $distance] }
}
close $slots

# VERDICT
if {$checked == 0} {
  puts "check_slots: no slots read from $slot_file"
  exit 1
}
foreach entry [lrange $off 0 9] { puts "OFF   $entry" }
foreach name [lrange $missing 0 9] { puts "GONE  $name" }
if {[llength $off] || [llength $missing]} {
  puts [format "check_slots: %d of %d scripted registers more than %.1f um from their slots, %d missing" \
    [llength $off] $checked $limit [llength $missing]]
  exit 1
}
puts [format "check_slots: all %d scripted registers within %.1f um of their slots" $checked $limit]
