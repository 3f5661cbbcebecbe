set platform_dir $env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# LIBERTY BY CORNER
proc kit_liberty {corner flavors} {
  set files {}
  foreach flavor $flavors {
    foreach group {INVBUF_* SIMPLE_* AO_* OA_* SEQ_*} {
      set found [lsort [glob -nocomplain $::library_dir/asap7sc7p5t_${group}${flavor}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $flavor $corner Liberty in $::library_dir"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# CELL FLAVORS AND CONSTRAINTS
# The releases use LVT and RVT cells and the constraints in constraints/. The 1.1 GHz grade adds
# SLVT and names its own constraints folder.
set flavors {LVT RVT}
if {[info exists ::env(FLOW_FLAVORS)]} { set flavors $::env(FLOW_FLAVORS) }
set sdc_dir constraints
if {[info exists ::env(FLOW_SDC_DIR)]} { set sdc_dir $::env(FLOW_SDC_DIR) }

proc flavor_suffix {flavor} {
  dict get {LVT L RVT R SLVT SL} $flavor
}

set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_libs [lmap name $macro_names { file join $library_dir $name.lib }]

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $flavors { file join $platform_dir lef asap7sc7p5t_28_[flavor_suffix $flavor]_1x_220121a.lef }]
set macro_lefs [lmap name $macro_names { file join $platform_dir lef $name.lef }]
set rc_file $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# CELLS KEPT OUT OF SYNTHESIS AND REPAIR
# DFFHQx4 has no scan twin, and scan flops, latches and clock gates come only from the RTL or the scan scripts.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL* ICG*}
