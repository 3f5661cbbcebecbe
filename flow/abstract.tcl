set flow_dir $env(FLOW_DIR)
set abstract $env(VIEWS_DIR)/walvis_dpd.lef
set_thread_count 4

read_db $env(ROUTED_DB)

# Every layer that the block uses is blocked over the whole die, so the top routes around it.
write_abstract_lef -bloat_occupied_layers $abstract

# SYMMETRY
# The chip places the second engine mirrored about the vertical axis (FN), facing the first, which
# needs Y. X allows the flip about the horizontal axis too. The writer gives no symmetry.
set channel [open $abstract]
set text [read $channel]
close $channel
if {[regsub {(\n(\s*)SIZE [^\n]*;\n)} $text "\\1\\2SYMMETRY X Y ;\n" text] != 1} {
  error "no SIZE line in $abstract"
}

# M9 OBSTRUCTION
# M9 holds only the supply pins, so the die-wide M9 block would cover them and stop the chip's M9
# straps from landing on them.
set obs [string first "\n  OBS\n" $text]
set blocks [string range $text $obs end]
if {$obs < 0 || [regsub {\n\s*LAYER M9 ;\n\s*RECT [^\n]*;} $blocks "" blocks] != 1} {
  error "no die-wide M9 obstruction in $abstract"
}
set text [string range $text 0 [expr {$obs - 1}]]$blocks

set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
