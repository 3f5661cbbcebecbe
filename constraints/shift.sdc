# CLOCKS
# In scan shift both clock ports carry the tester's one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fabric_clk}]

set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode holds scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so their arcs take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {coef_valid coef_index[*] coef_i[*] coef_q[*] scan_out[*]}]
set_load 8 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN PORTS
# The tester launches scan_in and samples scan_out on scan_clk. Each side gets 40% of the shift
# period, which leaves the block 2 ns for the first and last chain stage and the wire to the west edge.
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional ports still during shift. They get the scan budget, so that no
# port of this mode is left untimed.
set functional_inputs [get_ports {ref_* fb_* coef_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready core_rst_n fabric_rst_n}]
set functional_outputs [get_ports {coef_valid coef_index[*] coef_i[*] coef_q[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
