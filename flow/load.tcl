source flow/kit.tcl
source flow/vt.tcl
set flow_dir $env(FLOW_DIR)
set_thread_count 4

proc read_libraries {} {
  foreach file [kit_liberty SS $::flavors] { read_liberty $file }
  foreach file $::macro_libs { read_liberty $file }
}

proc load_stage {stage} {
  file mkdir $::flow_dir/$::stage
  read_libraries
  read_db $::flow_dir/$stage/walvis_dpd.odb
  read_sdc $::env(FLOW_SDC)
  source $::rc_file
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/walvis_dpd.odb
  write_def $::flow_dir/$stage/walvis_dpd.def
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    source $::env(FLOW_HOOKS)/$stage.tcl
  }
}

proc stop {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# The timer's own gap report must be empty: no endpoint, input or output left untimed.
proc check_constrained {stage} {
  set report $::flow_dir/$stage/unconstrained.rpt
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    stop "constraints leave gaps, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
  }
}
