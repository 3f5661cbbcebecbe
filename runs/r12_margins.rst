.. Written by scripts/margins_table.py from func_SS.tsv, func_FF.tsv, shift_SS.tsv, shift_FF.tsv.

==============  =====  ======  ===========  =============================================================================================================  ==========  =========================================================================================================
group           mode   corner  setup slack  setup start → end                                                                                              hold slack  hold start → end
==============  =====  ======  ===========  =============================================================================================================  ==========  =========================================================================================================
lanes           func   SS      +62.9 ps     ``g_lane[1].u_lane.partial_carry[90]$_DFF_P_/QN`` → ``g_lane[1].u_lane.sum_im[32]$_DFF_P_/D``                  +51.3 ps    ``g_lane[2].u_lane.v_negative[2]$_DFF_P_/QN`` → ``g_lane[2].u_lane.v_one[2]$_DFF_P_/SI``
lanes           func   FF      +492.8 ps    ``g_lane[1].u_lane.first_pipe[2]$_SDFF_PP0_/QN`` → ``g_lane[1].u_lane.result_re[42]$_DFFE_PP_/D``              +16.8 ps    ``g_lane[2].u_lane.second_word[69]$_DFFE_PP_/QN`` → ``g_lane[2].u_lane.second_word[70]$_DFFE_PP_/SI``
lanes           shift  SS      +8972.9 ps   ``g_lane[1].u_lane.partial_carry[90]$_DFF_P_/QN`` → ``g_lane[1].u_lane.sum_im[32]$_DFF_P_/D``                  +51.3 ps    ``g_lane[2].u_lane.v_negative[2]$_DFF_P_/QN`` → ``g_lane[2].u_lane.v_one[2]$_DFF_P_/SI``
lanes           shift  FF      +9402.8 ps   ``g_lane[1].u_lane.first_pipe[2]$_SDFF_PP0_/QN`` → ``g_lane[1].u_lane.result_re[42]$_DFFE_PP_/D``              +16.8 ps    ``g_lane[2].u_lane.second_word[69]$_DFFE_PP_/QN`` → ``g_lane[2].u_lane.second_word[70]$_DFFE_PP_/SI``
broadcast       func   SS      +177.7 ps    ``u_gram.bcast_select[4]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[83]$_DFFE_PP_/D``                              +60.0 ps    ``u_bcast.stage_word[198]$_DFFE_PP_/QN`` → ``u_bcast.stage_word[199]$_DFFE_PP_/SI``
broadcast       func   FF      +590.5 ps    ``u_gram.bcast_select[4]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[83]$_DFFE_PP_/D``                              +20.5 ps    ``u_bcast.stage_word[198]$_DFFE_PP_/QN`` → ``u_bcast.stage_word[199]$_DFFE_PP_/SI``
broadcast       shift  SS      +9087.7 ps   ``u_gram.bcast_select[4]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[83]$_DFFE_PP_/D``                              +60.0 ps    ``u_bcast.stage_word[198]$_DFFE_PP_/QN`` → ``u_bcast.stage_word[199]$_DFFE_PP_/SI``
broadcast       shift  FF      +9500.5 ps   ``u_gram.bcast_select[4]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[83]$_DFFE_PP_/D``                              +20.5 ps    ``u_bcast.stage_word[198]$_DFFE_PP_/QN`` → ``u_bcast.stage_word[199]$_DFFE_PP_/SI``
rotator         func   SS      +40.4 ps     ``u_rotate.u_twiddle_y.minus_sine[2]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_sine_low[24]$_DFF_P_/D``            +40.5 ps    ``u_rotate.data_y[14]$_DFFE_PP_/QN`` → ``u_rotate.data_y[1]$_DFFE_PP_/SI``
rotator         func   FF      +478.7 ps    ``u_rotate.u_twiddle_y.minus_sine[10]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_sine_high[22]$_DFF_P_/D``          +14.4 ps    ``u_rotate.data_y[14]$_DFFE_PP_/QN`` → ``u_rotate.data_y[1]$_DFFE_PP_/SI``
rotator         shift  SS      +8950.4 ps   ``u_rotate.u_twiddle_y.minus_sine[2]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_sine_low[24]$_DFF_P_/D``            +40.5 ps    ``u_rotate.data_y[14]$_DFFE_PP_/QN`` → ``u_rotate.data_y[1]$_DFFE_PP_/SI``
rotator         shift  FF      +9388.7 ps   ``u_rotate.u_twiddle_y.minus_sine[10]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_sine_high[22]$_DFF_P_/D``          +14.4 ps    ``u_rotate.data_y[14]$_DFFE_PP_/QN`` → ``u_rotate.data_y[1]$_DFFE_PP_/SI``
transform       func   SS      +37.2 ps     ``u_fft.u_twiddle.cosine[4]$_DFF_P_/QN`` → ``u_fft.u_cmul.im_cosine_low[18]$_DFF_P_/D``                        +47.6 ps    ``u_fft.difference_im[0]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_sine_high[24]$_DFF_P_/SI``
transform       func   FF      +484.5 ps    ``u_fft.u_twiddle.cosine[11]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_cosine_high[19]$_DFF_P_/D``                      +15.8 ps    ``u_fft.bufa_addr[1]$_SDFF_PP0_/QN`` → ``u_fft.bufa_addr[0]$_SDFF_PP0_/SI``
transform       shift  SS      +8947.2 ps   ``u_fft.u_twiddle.cosine[4]$_DFF_P_/QN`` → ``u_fft.u_cmul.im_cosine_low[18]$_DFF_P_/D``                        +47.6 ps    ``u_fft.difference_im[0]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_sine_high[24]$_DFF_P_/SI``
transform       shift  FF      +9394.5 ps   ``u_fft.u_twiddle.cosine[11]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_cosine_high[19]$_DFF_P_/D``                      +15.8 ps    ``u_fft.bufa_addr[1]$_SDFF_PP0_/QN`` → ``u_fft.bufa_addr[0]$_SDFF_PP0_/SI``
products        func   SS      +46.2 ps     ``u_prodgen.a_multiplicand[10]$_DFF_P_/QN`` → ``u_prodgen.u_multiplier_a.product_sum[16]$_DFF_P_/D``           +53.3 ps    ``u_prodgen.sum_scaled[12]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[13]$_DFF_P_/SI``
products        func   FF      +511.5 ps    ``u_prodgen.error_sums$_SDFFE_PP0P_/QN`` → ``u_prodgen.sum_real[28]$_DFF_P_/D``                                +16.4 ps    ``u_prodgen.magnitude_window[1][12]$_DFF_P_/QN`` → ``u_prodgen.x_delay1[4]$_DFF_P_/SI``
products        shift  SS      +4608.6 ps   ``scan_lockup_3/Q`` → ``u_prodgen.b_multiplier[7]$_DFF_P_/SI``                                                 +53.3 ps    ``u_prodgen.sum_scaled[12]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[13]$_DFF_P_/SI``
products        shift  FF      +4765.8 ps   ``scan_lockup_3/Q`` → ``u_prodgen.b_multiplier[7]$_DFF_P_/SI``                                                 +16.4 ps    ``u_prodgen.magnitude_window[1][12]$_DFF_P_/QN`` → ``u_prodgen.x_delay1[4]$_DFF_P_/SI``
gram            func   SS      +118.7 ps    ``u_gram.u_convert.value[1]$_DFF_P_/QN`` → ``u_gram.u_convert.magnitude[40]$_DFF_P_/D``                        +54.2 ps    ``u_gram.entry_index[10]$_DFF_P_/QN`` → ``u_gram.entry_index[11]$_DFF_P_/SI``
gram            func   FF      +520.6 ps    ``u_gram.u_convert.value[1]$_DFF_P_/QN`` → ``u_gram.u_convert.magnitude[37]$_DFF_P_/D``                        +16.9 ps    ``u_gram.u_convert.tag_pipe[47]$_DFF_P_/QN`` → ``u_gram.u_convert.tag_pipe[46]$_DFF_P_/SI``
gram            shift  SS      +9028.7 ps   ``u_gram.u_convert.value[1]$_DFF_P_/QN`` → ``u_gram.u_convert.magnitude[40]$_DFF_P_/D``                        +54.2 ps    ``u_gram.entry_index[10]$_DFF_P_/QN`` → ``u_gram.entry_index[11]$_DFF_P_/SI``
gram            shift  FF      +9430.6 ps   ``u_gram.u_convert.value[1]$_DFF_P_/QN`` → ``u_gram.u_convert.magnitude[37]$_DFF_P_/D``                        +16.9 ps    ``u_gram.u_convert.tag_pipe[47]$_DFF_P_/QN`` → ``u_gram.u_convert.tag_pipe[46]$_DFF_P_/SI``
solver          func   SS      +61.8 ps     ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.result[19]$_DFF_P_/D``  +48.0 ps    ``u_solver.u_core.u_fma.stage2_sum[3]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage2_carry[3]$_DFF_P_/SI``
solver          func   FF      +485.6 ps    ``u_solver.u_core.u_fma.stage2_carry[5]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_zero$_DFF_P_/D``         +14.3 ps    ``u_gram.u_convert.out_value[13]$_DFF_P_/QN`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/SI``
solver          shift  SS      +8971.8 ps   ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.result[19]$_DFF_P_/D``  +48.0 ps    ``u_solver.u_core.u_fma.stage2_sum[3]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage2_carry[3]$_DFF_P_/SI``
solver          shift  FF      +9395.6 ps   ``u_solver.u_core.u_fma.stage2_carry[5]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_zero$_DFF_P_/D``         +14.3 ps    ``u_gram.u_convert.out_value[13]$_DFF_P_/QN`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/SI``
rest            func   SS      +199.1 ps    ``u_seq.elapsed[5]$_SDFFE_PP0P_/QN`` → ``u_seq.elapsed[31]$_SDFFE_PP0P_/D``                                    +50.1 ps    ``u_seq.lambda[15]$_DFFE_PP_/QN`` → ``u_seq.mu[18]$_DFFE_PP_/SI``
rest            func   FF      +578.3 ps    ``u_seq.elapsed[5]$_SDFFE_PP0P_/QN`` → ``u_seq.elapsed[31]$_SDFFE_PP0P_/D``                                    +15.8 ps    ``u_seq.lambda[15]$_DFFE_PP_/QN`` → ``u_seq.mu[18]$_DFFE_PP_/SI``
rest            shift  SS      +4655.5 ps   ``scan_lockup_9/Q`` → ``u_capture.fb_word[1]$_DFFE_PP_/SI``                                                    +50.1 ps    ``u_seq.lambda[15]$_DFFE_PP_/QN`` → ``u_seq.mu[18]$_DFFE_PP_/SI``
rest            shift  FF      +4788.4 ps   ``scan_lockup_9/Q`` → ``u_capture.fb_word[1]$_DFFE_PP_/SI``                                                    +15.8 ps    ``u_seq.lambda[15]$_DFFE_PP_/QN`` → ``u_seq.mu[18]$_DFFE_PP_/SI``
fabric          func   SS      +1733.2 ps   ``u_ahb.rb_index[4]$_DFFE_PP_/QN`` → ``scan_lockup_3/D``                                                       +53.1 ps    ``u_ahb.launch_lambda[26]$_DFFE_PP_/QN`` → ``u_ahb.launch_mu[6]$_DFFE_PP_/SI``
fabric          func   FF      +1792.6 ps   ``u_ahb.rb_index[4]$_DFFE_PP_/QN`` → ``scan_lockup_3/D``                                                       +16.3 ps    ``u_ahb.launch_lambda[26]$_DFFE_PP_/QN`` → ``u_ahb.launch_mu[6]$_DFFE_PP_/SI``
fabric          shift  SS      +4733.2 ps   ``u_ahb.rb_index[4]$_DFFE_PP_/QN`` → ``scan_lockup_3/D``                                                       +53.1 ps    ``u_ahb.launch_lambda[26]$_DFFE_PP_/QN`` → ``u_ahb.launch_mu[6]$_DFFE_PP_/SI``
fabric          shift  FF      +4792.6 ps   ``u_ahb.rb_index[4]$_DFFE_PP_/QN`` → ``scan_lockup_3/D``                                                       +16.3 ps    ``u_ahb.launch_lambda[26]$_DFFE_PP_/QN`` → ``u_ahb.launch_mu[6]$_DFFE_PP_/SI``
core_to_fabric  func   SS      +588.9 ps    ``u_solver.rejected$_SDFFE_PP0P_/QN`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/D``                             n/a         false path
core_to_fabric  func   FF      +802.3 ps    ``u_solver.rejected$_SDFFE_PP0P_/QN`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/D``                             n/a         false path
fabric_to_core  func   SS      +250.9 ps    ``u_ahb.rb_index[0]$_DFFE_PP_/QN`` → ``u_cdc.rb_data[3]$_DFFE_PP_/D``                                          n/a         false path
fabric_to_core  func   FF      +629.7 ps    ``u_ahb.rb_index[3]$_DFFE_PP_/QN`` → ``u_cdc.rb_data[1]$_DFFE_PP_/D``                                          n/a         false path
sram_read       func   SS      +336.9 ps    ``u_solver_mem0.u_macro/rd_out[53]`` → ``u_bcast.stage_word[53]$_DFFE_PP_/D``                                  +48.8 ps    ``u_cap_buffer.u_macro/rd_out[0]`` → ``u_prodgen.read_word[0]$_DFF_P_/D``
sram_read       func   FF      +445.2 ps    ``u_solver_mem0.u_macro/rd_out[53]`` → ``u_bcast.stage_word[53]$_DFFE_PP_/D``                                  +106.0 ps   ``u_cap_buffer.u_macro/rd_out[0]`` → ``u_prodgen.read_word[0]$_DFF_P_/D``
sram_read       shift  SS      +9246.9 ps   ``u_solver_mem0.u_macro/rd_out[53]`` → ``u_bcast.stage_word[53]$_DFFE_PP_/D``                                  +48.8 ps    ``u_cap_buffer.u_macro/rd_out[0]`` → ``u_prodgen.read_word[0]$_DFF_P_/D``
sram_read       shift  FF      +9355.2 ps   ``u_solver_mem0.u_macro/rd_out[53]`` → ``u_bcast.stage_word[53]$_DFFE_PP_/D``                                  +106.0 ps   ``u_cap_buffer.u_macro/rd_out[0]`` → ``u_prodgen.read_word[0]$_DFF_P_/D``
sram_write      func   SS      +221.7 ps    ``u_rotate.collect[98]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[34]``                                    +94.4 ps    ``u_fft.bufa_wd[54]$_SDFF_PP0_/QN`` → ``u_buffer_a.u_macro/wd_in[54]``
sram_write      func   FF      +545.9 ps    ``u_rotate.collect[98]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[34]``                                    +28.7 ps    ``u_fft.bufa_wd[44]$_SDFF_PP0_/QN`` → ``u_buffer_a.u_macro/wd_in[44]``
sram_write      shift  SS      +9131.7 ps   ``u_rotate.collect[98]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[34]``                                    +94.4 ps    ``u_fft.bufa_wd[54]$_SDFF_PP0_/QN`` → ``u_buffer_a.u_macro/wd_in[54]``
sram_write      shift  FF      +9455.9 ps   ``u_rotate.collect[98]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[34]``                                    +28.7 ps    ``u_fft.bufa_wd[44]$_SDFF_PP0_/QN`` → ``u_buffer_a.u_macro/wd_in[44]``
ref_in          func   SS      +278.3 ps    ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                            +87.6 ps    ``ref_q[6]`` → ``u_capture.ref_q_reg[6]$_DFF_P_/D``
ref_in          func   FF      +424.3 ps    ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                            +28.9 ps    ``ref_i[14]`` → ``u_capture.ref_i_reg[14]$_DFF_P_/D``
ref_in          shift  SS      +5586.5 ps   ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                            +87.9 ps    ``ref_q[6]`` → ``u_capture.ref_q_reg[6]$_DFF_P_/D``
ref_in          shift  FF      +5736.2 ps   ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                            +30.9 ps    ``ref_i[14]`` → ``u_capture.ref_i_reg[14]$_DFF_P_/D``
fb_in           func   SS      +230.6 ps    ``fb_q[6]`` → ``u_capture.fb_q_reg[6]$_DFF_P_/D``                                                              +83.4 ps    ``fb_q[11]`` → ``u_capture.fb_q_reg[11]$_DFF_P_/D``
fb_in           func   FF      +372.3 ps    ``fb_q[12]`` → ``u_capture.fb_q_reg[12]$_DFF_P_/D``                                                            +28.8 ps    ``fb_q[11]`` → ``u_capture.fb_q_reg[11]$_DFF_P_/D``
fb_in           shift  SS      +5588.8 ps   ``fb_q[6]`` → ``u_capture.fb_q_reg[6]$_DFF_P_/D``                                                              +83.6 ps    ``fb_q[11]`` → ``u_capture.fb_q_reg[11]$_DFF_P_/D``
fb_in           shift  FF      +5734.2 ps   ``fb_q[12]`` → ``u_capture.fb_q_reg[12]$_DFF_P_/D``                                                            +30.7 ps    ``fb_q[11]`` → ``u_capture.fb_q_reg[11]$_DFF_P_/D``
coef_in         func   SS      +44.2 ps     ``coef_ready`` → ``u_solver.u_stream.clamped_parts[5]$_SDFFE_PP0P_/D``                                         +104.7 ps   ``coef_ready`` → ``u_solver.u_stream.done$_SDFF_PP0_/D``
coef_in         func   FF      +305.0 ps    ``coef_ready`` → ``u_solver.u_stream.shadow[359]$_SDFFE_PP0P_/D``                                              +41.7 ps    ``coef_ready`` → ``u_solver.u_stream.coef_valid$_SDFFE_PP0P_/D``
coef_in         shift  SS      +5352.4 ps   ``coef_ready`` → ``u_solver.u_stream.clamped_parts[5]$_SDFFE_PP0P_/D``                                         +104.9 ps   ``coef_ready`` → ``u_solver.u_stream.done$_SDFF_PP0_/D``
coef_in         shift  FF      +5616.8 ps   ``coef_ready`` → ``u_solver.u_stream.shadow[359]$_SDFFE_PP0P_/D``                                              +43.7 ps    ``coef_ready`` → ``u_solver.u_stream.coef_valid$_SDFFE_PP0P_/D``
coef_out        func   SS      +226.3 ps    ``u_solver.u_stream.coef_i[4]$_DFFE_PP_/QN`` → ``coef_i[4]``                                                   +133.7 ps   ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``
coef_out        func   FF      +410.6 ps    ``u_solver.u_stream.coef_i[4]$_DFFE_PP_/QN`` → ``coef_i[4]``                                                   +64.0 ps    ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``
coef_out        shift  SS      +5538.1 ps   ``u_solver.u_stream.coef_i[4]$_DFFE_PP_/QN`` → ``coef_i[4]``                                                   +133.5 ps   ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``
coef_out        shift  FF      +5718.7 ps   ``u_solver.u_stream.coef_i[4]$_DFFE_PP_/QN`` → ``coef_i[4]``                                                   +62.0 ps    ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``
ahb_in          func   SS      +525.7 ps    ``ahb_haddr[3]`` → ``u_ahb.hrdata[24]$_SDFFE_PP0P_/D``                                                         +68.2 ps    ``ahb_hwdata[18]`` → ``u_ahb.gain[18]$_SDFFE_PP0P_/D``
ahb_in          func   FF      +1105.0 ps   ``ahb_haddr[3]`` → ``u_ahb.hrdata[24]$_SDFFE_PP0P_/D``                                                         +27.4 ps    ``ahb_hwdata[21]`` → ``u_ahb.step[21]$_SDFFE_PP0P_/D``
ahb_in          shift  SS      +4740.6 ps   ``ahb_haddr[3]`` → ``u_ahb.hrdata[24]$_SDFFE_PP0P_/D``                                                         +48.7 ps    ``ahb_hwdata[18]`` → ``u_ahb.gain[18]$_SDFFE_PP0P_/D``
ahb_in          shift  FF      +5305.9 ps   ``ahb_haddr[3]`` → ``u_ahb.hrdata[24]$_SDFFE_PP0P_/D``                                                         +26.9 ps    ``ahb_hwdata[21]`` → ``u_ahb.step[21]$_SDFFE_PP0P_/D``
ahb_out         func   SS      +1339.7 ps   ``u_ahb.hrdata[29]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[29]``                                                      +188.0 ps   ``u_ahb.hrdata[9]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[9]``
ahb_out         func   FF      +1522.5 ps   ``u_ahb.hrdata[29]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[29]``                                                      +89.8 ps    ``u_ahb.hrdata[9]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[9]``
ahb_out         shift  SS      +5524.8 ps   ``u_ahb.hrdata[29]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[29]``                                                      +207.5 ps   ``u_ahb.hrdata[9]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[9]``
ahb_out         shift  FF      +5721.6 ps   ``u_ahb.hrdata[29]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[29]``                                                      +90.3 ps    ``u_ahb.hrdata[9]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[9]``
resets_in       func   SS      +213.6 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``                                                                        +84.9 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       func   FF      +329.1 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``                                                                        +36.9 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       shift  SS      +5608.6 ps   ``fabric_rst_n`` → ``fabric_rst$_DFF_P_/D``                                                                    +85.2 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       shift  FF      +5741.0 ps   ``core_rst_n`` → ``core_rst$_DFF_P_/D``                                                                        +38.2 ps    ``fabric_rst_n`` → ``fabric_rst$_DFF_P_/D``
scan_in         func   SS      +15.9 ps     ``scan_in[8]`` → ``u_ahb.start_req$_SDFFE_PP0P_/SI``                                                           +200.4 ps   ``scan_in[10]`` → ``u_capture.ref_word[1]$_DFFE_PP_/SI``
scan_in         func   FF      +260.4 ps    ``scan_in[0]`` → ``u_ahb.launch_mu[21]$_DFFE_PP_/SI``                                                          +85.9 ps    ``scan_in[10]`` → ``u_capture.ref_word[1]$_DFFE_PP_/SI``
scan_in         shift  SS      +5417.8 ps   ``scan_in[15]`` → ``u_fft.u_cmul.total_re[24]$_DFF_P_/SI``                                                     +15.4 ps    ``scan_in[4]`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/SI``
scan_in         shift  FF      +5649.5 ps   ``scan_in[15]`` → ``u_fft.u_cmul.total_re[24]$_DFF_P_/SI``                                                     +10.6 ps    ``scan_in[4]`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/SI``
scan_out        func   SS      +320.1 ps    ``u_capture.ref_word[52]$_DFFE_PP_/QN`` → ``scan_out[14]``                                                     +147.9 ps   ``u_prodgen.read_word[7]$_DFF_P_/QN`` → ``scan_out[5]``
scan_out        func   FF      +453.4 ps    ``u_fft.u_cmul.total_re[25]$_DFF_P_/QN`` → ``scan_out[15]``                                                    +65.7 ps    ``u_prodgen.read_word[7]$_DFF_P_/QN`` → ``scan_out[5]``
scan_out        shift  SS      +5631.9 ps   ``u_capture.ref_word[52]$_DFFE_PP_/QN`` → ``scan_out[14]``                                                     +147.7 ps   ``u_prodgen.read_word[7]$_DFF_P_/QN`` → ``scan_out[5]``
scan_out        shift  FF      +5761.5 ps   ``u_fft.u_cmul.total_re[25]$_DFF_P_/QN`` → ``scan_out[15]``                                                    +63.7 ps    ``u_prodgen.read_word[7]$_DFF_P_/QN`` → ``scan_out[5]``
==============  =====  ======  ===========  =============================================================================================================  ==========  =========================================================================================================

=====  ======  ==========  ==========  ==========  ========  ========  ==========
mode   corner  setup       sign-off    difference  hold      sign-off  difference
=====  ======  ==========  ==========  ==========  ========  ========  ==========
func   SS      +15.9 ps    +15.9 ps    -0.0 ps     +40.5 ps  +40.5 ps  +0.0 ps
func   FF      +260.4 ps   +260.4 ps   -0.0 ps     +14.3 ps  +14.3 ps  -0.0 ps
shift  SS      +4608.6 ps  +4608.6 ps  +0.0 ps     +15.4 ps  +15.4 ps  +0.0 ps
shift  FF      +4765.8 ps  +4765.8 ps  -0.0 ps     +10.6 ps  +10.6 ps  +0.0 ps
=====  ======  ==========  ==========  ==========  ========  ========  ==========

core_clk register to register, func SS: +37.2 ps in group transform, ``u_fft.u_twiddle.cosine[4]$_DFF_P_/QN`` → ``u_fft.u_cmul.im_cosine_low[18]$_DFF_P_/D``.
