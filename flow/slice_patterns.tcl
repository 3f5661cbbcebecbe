# BANKS
# The first group of the pattern is the lane that the bank serves.
set slice_bank_pattern {^g_bank\[(\d+)\]\.u_bank\.u_macro$}
set slice_pin rd_out

# COLUMNS
# Each column is a name, its place counted from the bank's pins (1 is next to them), a map and the
# register patterns. A pattern with two groups gives lane and bit; one with a single group gives
# the bit of a word that packs all lanes, 128 bits a lane. The map "bit" puts bit b at the height
# of pin b; "spread" lays the bits of all its patterns in order over the rows of the pins.
set slice_columns {
  {operand 1 bit {{^g_lane\[(\d+)\]\.u_lane\.own_word\[(\d+)\]$}}}
  {second 2 bit {{^g_lane\[(\d+)\]\.u_lane\.second_word\[(\d+)\]$}}}
  {broadcast 3 bit {{^u_bcast\.stage_word\[(\d+)\]$}}}
  {slot 4 spread {{^g_lane\[(\d+)\]\.u_lane\.u_slot\[(\d+)\]$} {^g_lane\[(\d+)\]\.u_lane\.sum_re\[(\d+)\]$} {^g_lane\[(\d+)\]\.u_lane\.sum_im\[(\d+)\]$}}}
  {partial_sum 5 spread {{^g_lane\[(\d+)\]\.u_lane\.partial_sum\[(\d+)\]$}}}
  {partial_carry 6 spread {{^g_lane\[(\d+)\]\.u_lane\.partial_carry\[(\d+)\]$}}}
  {accumulator 7 spread {{^g_lane\[(\d+)\]\.u_lane\.acc_re\[(\d+)\]$} {^g_lane\[(\d+)\]\.u_lane\.acc_im\[(\d+)\]$}}}
}

# COLUMN PITCH
# Wider than SDFHx1 (1.35 um), so that repair can upsize a column register in place.
set slice_pitch 1.62
