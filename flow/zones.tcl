# ZONES WEST TO EAST
# A band holds the units whose instance names match its patterns, each pattern in braces of its
# own, and is as wide as its share of their cell area. Cells that no band names (the broadcast
# stages, the glue between units) add nothing to any band. A column holds macros, each given as
# instance, orientation (R0 puts the pins on the west edge, MY on the east edge) and its place.
set zones {
  {band control {{^u_ahb\.} {^u_cdc\.} {^u_seq\.} {^u_cg_} {^core_rst} {^fabric_rst}}}
  {column {{u_cap_buffer.u_macro MY middle}}}
  {band front {{^u_capture\.} {^u_prodgen\.}}}
  {column {{u_buffer_a.u_macro MY north} {u_buffer_b.u_macro MY south}}}
  {band transform {{^u_fft\.} {^u_rotate\.}}}
  {band lane0 {{^g_lane\[0\]\.} {^u_gram\.}}}
  {column {{g_bank[0].u_bank.u_macro R0 north}}}
  {band lane1 {{^g_lane\[1\]\.}}}
  {column {{g_bank[1].u_bank.u_macro R0 north}}}
  {band lane2 {{^g_lane\[2\]\.}}}
  {column {{g_bank[2].u_bank.u_macro R0 north}}}
  {band lane3 {{^g_lane\[3\]\.}}}
  {column {{g_bank[3].u_bank.u_macro R0 north}}}
  {band solver {{^u_solver\.}}}
  {column {{u_solver_mem0.u_macro R0 north} {u_solver_mem1.u_macro R0 south}}}
}

# MACRO SPACING
set macro_halo 1.08            ;# rows cut around every macro
set hold_buffers_per_input 5   ;# room kept beside the input pins
set least_band_width 14.0      ;# narrower row pieces get no taps

# PIN SIDES
# Each group is placed on an edge over the band or bands that it names.
set pin_groups {
  {reference top {front} {ref_valid ref_i[*] ref_q[*]}}
  {feedback bottom {front} {fb_valid fb_i[*] fb_q[*]}}
  {coefficient top {solver} {coef_valid coef_ready coef_index[*] coef_i[*] coef_q[*]}}
  {control left {} {core_clk fabric_clk core_rst_n fabric_rst_n ahb_* scan_en scan_in[*] scan_out[*]}}
}
