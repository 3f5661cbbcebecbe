if {$argc != 1} {
  puts stderr "usage: tclsh flow/slice_handoff.tcl OUTPUT"
  exit 1
}
set output [lindex $argv 0]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

source flow/zones.tcl

# FLOW LINES TAKEN OUT
# The stage's loading and saving go, and the settings that it sources are written ahead of it, so
# that the script runs in any session that holds the block with its banks placed.
set stage_text [read_file flow/slice.tcl]
foreach line {
  {source flow/load.tcl}
  {source flow/zones.tcl}
  {source flow/slice_patterns.tcl}
  {load_stage pdn}
  {save_stage $stage}
} {
  set pattern "(?n)^[regsub -all {[][$\\.]} $line {\\&}]\n"
  set count [regsub -all $pattern $stage_text {} stage_text]
  if {$count != 1} {
    puts stderr "slice_handoff: flow/slice.tcl has '$line' $count times, not once"
    exit 1
  }
}

# SCRIPT
set channel [open $output w]
puts $channel "# SETTINGS"
puts $channel "set macro_halo $macro_halo"
puts $channel ""
puts -nonewline $channel [read_file flow/slice_patterns.tcl]
puts $channel ""
puts $channel "# OUTPUT"
puts $channel "# The slots go to slice/slots.tsv under SLICE_DIR, or under the working folder."
puts $channel {set flow_dir [expr {[info exists env(SLICE_DIR)] ? $env(SLICE_DIR) : "."}]}
puts $channel {file mkdir $flow_dir/slice}
puts $channel {proc stop {message} { error "slice: $message" }}
puts $channel ""
puts -nonewline $channel $stage_text
close $channel
