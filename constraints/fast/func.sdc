# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# MODE
# Functional mode holds scan enable low, so the clock gates follow their enables and the flops their data.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# REFERENCE CAPTURE
set reference_inputs [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_outside -max 400 $reference_inputs
set_input_delay {*}$core_outside -min 0 $reference_inputs

# FEEDBACK CAPTURE
set feedback_inputs [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay {*}$core_outside -max 450 $feedback_inputs
set_input_delay {*}$core_outside -min 0 $feedback_inputs

# COEFFICIENT STREAM
set coefficient_outputs [get_ports {coef_valid coef_index[*] coef_i[*] coef_q[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]
set_output_delay {*}$core_outside -max 400 $coefficient_outputs
set_output_delay {*}$core_outside -min 0 $coefficient_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2200 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2200 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# Each reset comes from the SoC's reset controller on its own clock and feeds only its retiming flop
# beside the west pins. The controller's flop and its wire to the west edge take up to 500 ps on
# core_clk, as in release 1.0, which leaves the retiming flop 409 ps less uncertainty at 1.1 GHz.
# fabric_rst_n keeps half of the unchanged 4 ns period.
set_input_delay {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 2000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# SCAN PORTS
# The chains are idle in this mode, but their ends are timed on core_clk with the coefficient
# budget so that no port is left unconstrained.
# The ten chains that start on the fabric tree take their first flop on fabric_clk, so the paths
# from their scan_in ports cross clocks and fall under the crossings' set_max_delay below.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Settings, status and readback cross through request and acknowledge handshakes. A word that crosses
# is held from before its request or acknowledge changes, and is loaded no sooner than two edges of
# the receiving clock after the first synchronizer flop samples that change: at least 1,818 ps on
# core_clk and 8 ns on fabric_clk. The bound stays at 1000 ps without the tree latencies, which keeps
# the word's skew more than 800 ps inside the synchronizer's delay at either period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
