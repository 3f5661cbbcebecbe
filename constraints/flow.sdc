source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# The layout frees scan enable so that the shift paths, the enable tree and the clock gates' test
# inputs are timed and repaired on the functional clocks; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# SCAN INPUTS
# Each chain starts on fabric_clk flops, so the scan inputs are also timed on that clock. Otherwise
# the path from scan_in to the first flop is a crossing here and gets no hold repair, while shift
# mode times it on the one test clock.
set_input_delay {*}$fabric_outside -max 400 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {scan_in[*]}]
