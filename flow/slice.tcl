source flow/load.tcl
source flow/zones.tcl
source flow/slice_patterns.tcl
set stage slice
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set pitch [expr {round($slice_pitch * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc plain {name} { string map {\\ {}} $name }

# ROWS
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_height [expr {round(0.27 * $dbu)}]

# BANK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $slice_bank_pattern [plain [$inst getName]] -> lane]} continue
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp "^${slice_pin}\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} {
      set pin_box [$iterm getBBox]
      dict set pins $bit [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set west [expr {[$pin_box xMin] <= [$box xMin] + 1}]
    }
  }
  set bank_pins($lane) $pins
  set bank_edge($lane) [expr {$west ? [$box xMin] - $halo : [$box xMax] + $halo}]
  set bank_west($lane) $west
}
if {[array size bank_pins] == 0} { stop "no bank matches $slice_bank_pattern" }

# REGISTERS BY COLUMN
set word_bits 128
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [plain [$inst getName]] {}] $inst
  }
}

# The columns start three sites from the halo's edge, clear of the two-site end cap there.
set gap [expr {3 * $site}]
foreach lane [array names bank_pins] { set column_end($lane) $bank_edge($lane) }
set taken {}
set slots [open $flow_dir/$stage/slots.tsv w]
set placed 0
foreach column $slice_columns {
  lassign $column column_name place map patterns
  foreach lane [lsort -integer [array names bank_pins]] {
    set members {}
    set order 0
    foreach pattern $patterns {
      set found {}
      dict for {name inst} $registers {
        set groups [lrange [regexp -inline $pattern $name] 1 end]
        if {[llength $groups] == 1} {
          set groups [list [expr {[lindex $groups 0] / $word_bits}] [expr {[lindex $groups 0] % $word_bits}]]
        }
        if {[llength $groups] == 2 && [lindex $groups 0] == $lane} {
          lappend found [list [lindex $groups 1] $inst]
        }
      }
      if {[llength $found] == 0} { stop "column $column_name, lane $lane: $pattern matches no register" }
      foreach entry [lsort -integer -index 0 $found] { lappend members [list $order {*}$entry]; incr order }
    }
    set first_row [expr {([lindex [lsort -integer [dict values $bank_pins($lane)]] 0] - [$core yMin]) / $row_height}]
    set last_row [expr {([lindex [lsort -integer [dict values $bank_pins($lane)]] end] - [$core yMin]) / $row_height}]
    set row_count [expr {$last_row - $first_row + 1}]
    if {$map eq "spread" && [llength $members] > $row_count} {
      stop "column $column_name, lane $lane: [llength $members] registers for $row_count rows"
    }
    set column_x0 [expr {$bank_west($lane) ? $bank_edge($lane) - $gap - $place * $pitch : $bank_edge($lane) + $gap + ($place - 1) * $pitch}]
    set column_end($lane) [expr {$bank_west($lane) ? min($column_end($lane), $column_x0) : max($column_end($lane), $column_x0 + $pitch)}]
    foreach member $members {
      lassign $member index bit inst
      if {$map eq "bit"} {
        if {![dict exists $bank_pins($lane) $bit]} { stop "[$inst getName]: bank $lane has no $slice_pin\[$bit\]" }
        set row [expr {([dict get $bank_pins($lane) $bit] - [$core yMin]) / $row_height}]
      } else {
        set row [expr {$first_row + $index * $row_count / [llength $members]}]
      }
      set y [expr {[$core yMin] + $row * $row_height}]
      if {![dict exists $row_orient $y]} { stop "[$inst getName]: no row at [expr {double($y) / $dbu}] um" }
      set width [[$inst getMaster] getWidth]
      set cell_x [expr {$bank_west($lane) ? $column_x0 + $pitch - $width : $column_x0}]
      set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site) * $site}]
      dict lappend taken $y [list $cell_x [expr {$cell_x + $width}] $lane]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $cell_x $y
      $inst setPlacementStatus FIRM
      puts $slots [format "%s\t%s\t%d\t%.3f\t%.3f" [plain [$inst getName]] $column_name $lane \
        [expr {double($cell_x) / $dbu}] [expr {double($y) / $dbu}]]
      incr placed
    }
  }
}
close $slots
puts "slice: $placed registers placed and fixed"

# TAPS IN THE COLUMNS
# A tap that falls in a column moves just past the lane's columns, well within the tap distance.
set moved 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $taken [$box yMin]]} continue
  foreach span [dict get $taken [$box yMin]] {
    lassign $span low high lane
    if {[$box xMin] < $high && $low < [$box xMax]} {
      set tap_width [expr {[$box xMax] - [$box xMin]}]
      set tap_x [expr {$bank_west($lane) ? $column_end($lane) - $site - $tap_width : $column_end($lane) + $site}]
      set tap_x [expr {[$core xMin] + (($tap_x - [$core xMin]) / $site) * $site}]
      $inst setPlacementStatus PLACED
      $inst setLocation $tap_x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr moved
      break
    }
  }
}
puts "slice: $moved taps moved out of the columns"

save_stage $stage
