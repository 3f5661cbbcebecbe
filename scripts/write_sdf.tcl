source flow/kit.tcl
set corner $env(SDF_CORNER)
set def_file $env(SDF_DEF)
set spef_file $env(SDF_SPEF)
set sdf_file $env(SDF_FILE)

# DESIGN
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts stderr "SDF ERROR: $file is missing"
    exit 1
  }
}
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
foreach file [kit_liberty $corner $flavors] { read_liberty $file }
foreach file $macro_libs { read_liberty $file }
read_def $def_file

# SHIFT MODE
# With scan_en held at 1 the timer passes no edge through the clock gates, which leaves the gated
# trees without slew. The enable is freed, as in the clock report, so that every arc is timed.
set ::clock_tree_built 1
read_sdc $sdc_dir/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $spef_file

# DELAYS
write_sdf -divider . -digits 4 -no_timestamp $sdf_file
if {![file exists $sdf_file] || [file size $sdf_file] == 0} {
  puts stderr "SDF ERROR: $sdf_file was not written"
  exit 1
}
puts "wrote $sdf_file for $corner"
