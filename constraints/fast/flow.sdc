source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# The layout frees scan enable so that the shift paths, the enable tree and the clock gates' test
# inputs are timed and repaired on the functional clocks; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
