.. Written by scripts/margins_table.py from func_SS.tsv, func_FF.tsv, shift_SS.tsv, shift_FF.tsv.

==============  =====  ======  ===========  ==================================================================================================================  ==========  ===========================================================================================================================
group           mode   corner  setup slack  setup start → end                                                                                                   hold slack  hold start → end
==============  =====  ======  ===========  ==================================================================================================================  ==========  ===========================================================================================================================
lanes           func   SS      +51.8 ps     ``g_lane[2].u_lane.partial_sum[40]$_DFF_P_/QN`` → ``g_lane[2].u_lane.sum_re[24]$_DFF_P_/D``                         +42.5 ps    ``g_lane[0].u_lane.v_negative[12]$_DFF_P_/QN`` → ``g_lane[0].u_lane.v_two[12]$_DFF_P_/SI``
lanes           func   FF      +427.2 ps    ``g_lane[0].u_lane.first_pipe[2]$_SDFF_PP0_/QN`` → ``g_lane[0].u_lane.result_re[42]$_DFFE_PP_/D``                   +16.5 ps    ``g_lane[0].u_lane.own_word[14]$_DFFE_PP_/QN`` → ``g_lane[0].u_lane.own_word[15]$_DFFE_PP_/SI``
lanes           shift  SS      +9052.8 ps   ``g_lane[2].u_lane.partial_sum[40]$_DFF_P_/QN`` → ``g_lane[2].u_lane.sum_re[24]$_DFF_P_/D``                         +42.5 ps    ``g_lane[0].u_lane.v_negative[12]$_DFF_P_/QN`` → ``g_lane[0].u_lane.v_two[12]$_DFF_P_/SI``
lanes           shift  FF      +9428.2 ps   ``g_lane[0].u_lane.first_pipe[2]$_SDFF_PP0_/QN`` → ``g_lane[0].u_lane.result_re[42]$_DFFE_PP_/D``                   +16.5 ps    ``g_lane[0].u_lane.own_word[14]$_DFFE_PP_/QN`` → ``g_lane[0].u_lane.own_word[15]$_DFFE_PP_/SI``
broadcast       func   SS      +155.1 ps    ``u_gram.bcast_select[0]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[125]$_DFFE_PP_/D``                                  +40.3 ps    ``u_bcast.delayed_slot[3]$_SDFF_PP0_/QN`` → ``u_bcast.delayed_slot[2]$_SDFF_PP0_/SI``
broadcast       func   FF      +515.4 ps    ``u_gram.bcast_select[0]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[125]$_DFFE_PP_/D``                                  +16.1 ps    ``u_bcast.delayed_slot[3]$_SDFF_PP0_/QN`` → ``u_bcast.delayed_slot[2]$_SDFF_PP0_/SI``
broadcast       shift  SS      +9156.1 ps   ``u_gram.bcast_select[0]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[125]$_DFFE_PP_/D``                                  +40.3 ps    ``u_bcast.delayed_slot[3]$_SDFF_PP0_/QN`` → ``u_bcast.delayed_slot[2]$_SDFF_PP0_/SI``
broadcast       shift  FF      +9516.4 ps   ``u_gram.bcast_select[0]$_SDFF_PP0_/QN`` → ``u_bcast.stage_word[125]$_DFFE_PP_/D``                                  +16.1 ps    ``u_bcast.delayed_slot[3]$_SDFF_PP0_/QN`` → ``u_bcast.delayed_slot[2]$_SDFF_PP0_/SI``
rotator         func   SS      +46.9 ps     ``u_rotate.u_twiddle_y.cosine[4]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.im_cosine_low[23]$_DFF_P_/D``                   +31.9 ps    ``u_rotate.data_x[28]$_DFFE_PP_/QN`` → ``u_rotate.data_x[31]$_DFFE_PP_/SI``
rotator         func   FF      +412.3 ps    ``u_rotate.u_twiddle_y.cosine[9]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_cosine_high[23]$_DFF_P_/D``                  +12.6 ps    ``u_rotate.data_x[28]$_DFFE_PP_/QN`` → ``u_rotate.data_x[31]$_DFFE_PP_/SI``
rotator         shift  SS      +9047.9 ps   ``u_rotate.u_twiddle_y.cosine[4]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.im_cosine_low[23]$_DFF_P_/D``                   +31.9 ps    ``u_rotate.data_x[28]$_DFFE_PP_/QN`` → ``u_rotate.data_x[31]$_DFFE_PP_/SI``
rotator         shift  FF      +9413.3 ps   ``u_rotate.u_twiddle_y.cosine[9]$_DFF_P_/QN`` → ``u_rotate.u_cmul_y.re_cosine_high[23]$_DFF_P_/D``                  +12.6 ps    ``u_rotate.data_x[28]$_DFFE_PP_/QN`` → ``u_rotate.data_x[31]$_DFFE_PP_/SI``
transform       func   SS      +46.6 ps     ``u_fft.u_twiddle.cosine[3]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_cosine_low[17]$_DFF_P_/D``                             +35.2 ps    ``u_fft.u_twiddle.cosine[15]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_cosine_low[24]$_DFF_P_/SI``
transform       func   FF      +417.3 ps    ``u_fft.u_twiddle.minus_sine[3]$_DFF_P_/QN`` → ``u_fft.u_cmul.im_sine_low[23]$_DFF_P_/D``                           +14.2 ps    ``u_fft.count[0]$_SDFFE_PP0P_/QN`` → ``u_fft.bufa_wd[0]$_SDFF_PP0_/SI``
transform       shift  SS      +4630.6 ps   ``scan_lockup_14/Q`` → ``u_fft.u_cmul.re_sine_low[12]$_DFF_P_/SI``                                                  +35.2 ps    ``u_fft.u_twiddle.cosine[15]$_DFF_P_/QN`` → ``u_fft.u_cmul.re_cosine_low[24]$_DFF_P_/SI``
transform       shift  FF      +4776.7 ps   ``scan_lockup_14/Q`` → ``u_fft.u_cmul.re_sine_low[12]$_DFF_P_/SI``                                                  +14.2 ps    ``u_fft.count[0]$_SDFFE_PP0P_/QN`` → ``u_fft.bufa_wd[0]$_SDFF_PP0_/SI``
products        func   SS      +51.3 ps     ``u_prodgen.d_multiplicand[14]$_DFF_P_/QN`` → ``u_prodgen.u_multiplier_d.product_sum[15]$_DFF_P_/D``                +39.4 ps    ``u_prodgen.c_multiplier[2]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[24]$_DFF_P_/SI``
products        func   FF      +419.2 ps    ``u_prodgen.error_sums$_SDFFE_PP0P_/QN`` → ``u_prodgen.sum_imag[28]$_DFF_P_/D``                                     +13.9 ps    ``u_prodgen.c_multiplier[2]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[24]$_DFF_P_/SI``
products        shift  SS      +4617.3 ps   ``scan_lockup_3/Q`` → ``u_prodgen.read_word[36]$_DFF_P_/SI``                                                        +39.4 ps    ``u_prodgen.c_multiplier[2]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[24]$_DFF_P_/SI``
products        shift  FF      +4771.4 ps   ``scan_lockup_3/Q`` → ``u_prodgen.read_word[36]$_DFF_P_/SI``                                                        +13.9 ps    ``u_prodgen.c_multiplier[2]$_DFF_P_/QN`` → ``u_prodgen.sum_scaled[24]$_DFF_P_/SI``
gram            func   SS      +62.6 ps     ``u_gram.u_convert.normalized[19]$_DFF_P_/QN`` → ``u_gram.u_convert.out_value[27]$_DFF_P_/D``                       +39.9 ps    ``u_bcast.delayed_own_bank[1]$_SDFF_PP0_/QN`` → ``u_gram.bcast_prefetch_zero$_SDFF_PP0_/SI``
gram            func   FF      +431.5 ps    ``u_gram.u_convert.normalized[19]$_DFF_P_/QN`` → ``u_gram.u_convert.out_value[27]$_DFF_P_/D``                       +14.2 ps    ``u_bcast.delayed_own_bank[1]$_SDFF_PP0_/QN`` → ``u_gram.bcast_prefetch_zero$_SDFF_PP0_/SI``
gram            shift  SS      +9063.6 ps   ``u_gram.u_convert.normalized[19]$_DFF_P_/QN`` → ``u_gram.u_convert.out_value[27]$_DFF_P_/D``                       +39.9 ps    ``u_bcast.delayed_own_bank[1]$_SDFF_PP0_/QN`` → ``u_gram.bcast_prefetch_zero$_SDFF_PP0_/SI``
gram            shift  FF      +9432.5 ps   ``u_gram.u_convert.normalized[19]$_DFF_P_/QN`` → ``u_gram.u_convert.out_value[27]$_DFF_P_/D``                       +14.2 ps    ``u_bcast.delayed_own_bank[1]$_SDFF_PP0_/QN`` → ``u_gram.bcast_prefetch_zero$_SDFF_PP0_/SI``
solver          func   SS      +45.8 ps     ``u_solver.u_core.u_fma.stage2_sum[6]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_zero$_DFF_P_/D``                +32.2 ps    ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[4]$_DFF_P_/SI``
solver          func   FF      +408.7 ps    ``u_solver.u_core.u_fma.stage2_carry[4]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[2]$_DFF_P_/D``  +13.3 ps    ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[4]$_DFF_P_/SI``
solver          shift  SS      +9046.8 ps   ``u_solver.u_core.u_fma.stage2_sum[6]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_zero$_DFF_P_/D``                +32.2 ps    ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[4]$_DFF_P_/SI``
solver          shift  FF      +9409.7 ps   ``u_solver.u_core.u_fma.stage2_carry[4]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[2]$_DFF_P_/D``  +13.3 ps    ``u_solver.u_core.u_fma.stage3_leading_zeros[0]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_leading_zeros[4]$_DFF_P_/SI``
rest            func   SS      +79.8 ps     ``core_rst$_DFF_P_/QN`` → ``u_cg_solver.u_icg/ENA``                                                                 +43.8 ps    ``u_seq.elapsed[0]$_SDFFE_PP0P_/QN`` → ``u_seq.result[17]$_SDFFE_PP0P_/SI``
rest            func   FF      +444.9 ps    ``core_rst$_DFF_P_/QN`` → ``u_cg_solver.u_icg/ENA``                                                                 +18.5 ps    ``u_cdc.core_ready$_DFF_P_/QN`` → ``u_cdc.requests_settled$_SDFF_PP0_/SI``
rest            shift  SS      +4623.7 ps   ``scan_lockup_12/Q`` → ``u_capture.ref_half[31]$_DFFE_PP_/SI``                                                      +43.8 ps    ``u_seq.elapsed[0]$_SDFFE_PP0P_/QN`` → ``u_seq.result[17]$_SDFFE_PP0P_/SI``
rest            shift  FF      +4773.4 ps   ``scan_lockup_12/Q`` → ``u_capture.ref_half[31]$_DFFE_PP_/SI``                                                      +18.5 ps    ``u_cdc.core_ready$_DFF_P_/QN`` → ``u_cdc.requests_settled$_SDFF_PP0_/SI``
fabric          func   SS      +1740.7 ps   ``u_ahb.rb_index[3]$_DFFE_PP_/QN`` → ``scan_lockup_4/D``                                                            +52.8 ps    ``u_ahb.damping[14]$_SDFFE_PP0P_/QN`` → ``u_ahb.step[14]$_SDFFE_PP0P_/SI``
fabric          func   FF      +1797.2 ps   ``u_ahb.rb_index[3]$_DFFE_PP_/QN`` → ``scan_lockup_4/D``                                                            +16.3 ps    ``u_ahb.damping[14]$_SDFFE_PP0P_/QN`` → ``u_ahb.step[14]$_SDFFE_PP0P_/SI``
fabric          shift  SS      +4740.7 ps   ``u_ahb.rb_index[3]$_DFFE_PP_/QN`` → ``scan_lockup_4/D``                                                            +52.8 ps    ``u_ahb.damping[14]$_SDFFE_PP0P_/QN`` → ``u_ahb.step[14]$_SDFFE_PP0P_/SI``
fabric          shift  FF      +4797.2 ps   ``u_ahb.rb_index[3]$_DFFE_PP_/QN`` → ``scan_lockup_4/D``                                                            +16.3 ps    ``u_ahb.damping[14]$_SDFFE_PP0P_/QN`` → ``u_ahb.step[14]$_SDFFE_PP0P_/SI``
core_to_fabric  func   SS      +506.2 ps    ``u_solver.rejected$_SDFFE_PP0P_/QN`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/D``                                  n/a         false path
core_to_fabric  func   FF      +742.3 ps    ``u_solver.rejected$_SDFFE_PP0P_/QN`` → ``u_cdc.u_rejected_sync.stage1$_DFF_P_/D``                                  n/a         false path
fabric_to_core  func   SS      +172.2 ps    ``u_ahb.rb_index[1]$_DFFE_PP_/QN`` → ``u_cdc.rb_data[0]$_DFFE_PP_/D``                                               n/a         false path
fabric_to_core  func   FF      +597.1 ps    ``u_ahb.rb_index[0]$_DFFE_PP_/QN`` → ``u_cdc.rb_data[0]$_DFFE_PP_/D``                                               n/a         false path
sram_read       func   SS      +208.8 ps    ``u_solver_mem1.u_macro/rd_out[58]`` → ``u_bcast.stage_word[122]$_DFFE_PP_/D``                                      +50.0 ps    ``u_cap_buffer.u_macro/rd_out[29]`` → ``u_prodgen.read_word[29]$_DFF_P_/D``
sram_read       func   FF      +352.2 ps    ``u_solver_mem0.u_macro/rd_out[44]`` → ``u_bcast.stage_word[44]$_DFFE_PP_/D``                                       +106.4 ps   ``u_cap_buffer.u_macro/rd_out[29]`` → ``u_prodgen.read_word[29]$_DFF_P_/D``
sram_read       shift  SS      +9209.8 ps   ``u_solver_mem1.u_macro/rd_out[58]`` → ``u_bcast.stage_word[122]$_DFFE_PP_/D``                                      +50.0 ps    ``u_cap_buffer.u_macro/rd_out[29]`` → ``u_prodgen.read_word[29]$_DFF_P_/D``
sram_read       shift  FF      +9353.2 ps   ``u_solver_mem0.u_macro/rd_out[44]`` → ``u_bcast.stage_word[44]$_DFFE_PP_/D``                                       +106.4 ps   ``u_cap_buffer.u_macro/rd_out[29]`` → ``u_prodgen.read_word[29]$_DFF_P_/D``
sram_write      func   SS      +162.9 ps    ``u_rotate.collect[124]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[60]``                                        +96.7 ps    ``u_fft.bufb_wd[62]$_SDFF_PP0_/QN`` → ``u_buffer_b.u_macro/wd_in[62]``
sram_write      func   FF      +485.6 ps    ``u_rotate.collect[109]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[45]``                                        +30.3 ps    ``u_fft.bufb_wd[20]$_SDFF_PP0_/QN`` → ``u_buffer_b.u_macro/wd_in[20]``
sram_write      shift  SS      +9163.9 ps   ``u_rotate.collect[124]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[60]``                                        +96.7 ps    ``u_fft.bufb_wd[62]$_SDFF_PP0_/QN`` → ``u_buffer_b.u_macro/wd_in[62]``
sram_write      shift  FF      +9486.6 ps   ``u_rotate.collect[109]$_DFFE_PP_/QN`` → ``u_solver_mem1.u_macro/wd_in[45]``                                        +30.3 ps    ``u_fft.bufb_wd[20]$_SDFF_PP0_/QN`` → ``u_buffer_b.u_macro/wd_in[20]``
ref_in          func   SS      +186.8 ps    ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                                 +79.6 ps    ``ref_i[1]`` → ``u_capture.ref_i_reg[1]$_DFF_P_/D``
ref_in          func   FF      +332.7 ps    ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                                 +27.8 ps    ``ref_valid`` → ``u_capture.ref_valid_reg$_DFF_P_/D``
ref_in          shift  SS      +5587.5 ps   ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                                 +80.2 ps    ``ref_i[1]`` → ``u_capture.ref_i_reg[1]$_DFF_P_/D``
ref_in          shift  FF      +5734.1 ps   ``ref_q[7]`` → ``u_capture.ref_q_reg[7]$_DFF_P_/D``                                                                 +27.4 ps    ``ref_valid`` → ``u_capture.ref_valid_reg$_DFF_P_/D``
fb_in           func   SS      +141.5 ps    ``fb_i[9]`` → ``u_capture.fb_i_reg[9]$_DFF_P_/D``                                                                   +67.8 ps    ``fb_i[2]`` → ``u_capture.fb_i_reg[2]$_DFF_P_/D``
fb_in           func   FF      +282.4 ps    ``fb_i[9]`` → ``u_capture.fb_i_reg[9]$_DFF_P_/D``                                                                   +23.2 ps    ``fb_i[2]`` → ``u_capture.fb_i_reg[2]$_DFF_P_/D``
fb_in           shift  SS      +5592.2 ps   ``fb_i[9]`` → ``u_capture.fb_i_reg[9]$_DFF_P_/D``                                                                   +68.5 ps    ``fb_i[2]`` → ``u_capture.fb_i_reg[2]$_DFF_P_/D``
fb_in           shift  FF      +5733.7 ps   ``fb_i[9]`` → ``u_capture.fb_i_reg[9]$_DFF_P_/D``                                                                   +22.8 ps    ``fb_i[2]`` → ``u_capture.fb_i_reg[2]$_DFF_P_/D``
coef_in         func   SS      +57.7 ps     ``coef_ready`` → ``u_solver.u_stream.read_index[3]$_SDFFE_PP0P_/D``                                                 +104.3 ps   ``coef_ready`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/D``
coef_in         func   FF      +234.7 ps    ``coef_ready`` → ``u_solver.u_stream.coef_q[3]$_DFFE_PP_/D``                                                        +51.6 ps    ``coef_ready`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/D``
coef_in         shift  SS      +5458.4 ps   ``coef_ready`` → ``u_solver.u_stream.read_index[3]$_SDFFE_PP0P_/D``                                                 +105.0 ps   ``coef_ready`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/D``
coef_in         shift  FF      +5636.1 ps   ``coef_ready`` → ``u_solver.u_stream.coef_q[3]$_DFFE_PP_/D``                                                        +51.1 ps    ``coef_ready`` → ``u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_/D``
coef_out        func   SS      +175.0 ps    ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``                                             +144.7 ps   ``u_solver.u_stream.coef_q[9]$_DFFE_PP_/QN`` → ``coef_q[9]``
coef_out        func   FF      +311.2 ps    ``u_solver.u_stream.coef_valid$_SDFFE_PP0P_/QN`` → ``coef_valid``                                                   +71.3 ps    ``u_solver.u_stream.coef_q[14]$_DFFE_PP_/QN`` → ``coef_q[14]``
coef_out        shift  SS      +5576.3 ps   ``u_solver.u_stream.coef_index[2]$_SDFFE_PP0P_/QN`` → ``coef_index[2]``                                             +144.1 ps   ``u_solver.u_stream.coef_q[9]$_DFFE_PP_/QN`` → ``coef_q[9]``
coef_out        shift  FF      +5711.9 ps   ``u_solver.u_stream.coef_valid$_SDFFE_PP0P_/QN`` → ``coef_valid``                                                   +71.8 ps    ``u_solver.u_stream.coef_q[14]$_DFFE_PP_/QN`` → ``coef_q[14]``
ahb_in          func   SS      +506.9 ps    ``ahb_haddr[2]`` → ``u_ahb.hrdata[14]$_SDFFE_PP0P_/D``                                                              +72.0 ps    ``ahb_hwdata[1]`` → ``u_ahb.chain[1]$_SDFFE_PP0P_/D``
ahb_in          func   FF      +1107.2 ps   ``ahb_haddr[2]`` → ``u_ahb.hrdata[14]$_SDFFE_PP0P_/D``                                                              +31.7 ps    ``ahb_haddr[4]`` → ``u_ahb.data_word[2]$_SDFFE_PP0P_/D``
ahb_in          shift  SS      +4713.4 ps   ``ahb_haddr[2]`` → ``u_ahb.hrdata[14]$_SDFFE_PP0P_/D``                                                              +62.7 ps    ``ahb_hwdata[1]`` → ``u_ahb.chain[1]$_SDFFE_PP0P_/D``
ahb_in          shift  FF      +5298.6 ps   ``ahb_haddr[2]`` → ``u_ahb.hrdata[14]$_SDFFE_PP0P_/D``                                                              +36.5 ps    ``ahb_haddr[4]`` → ``u_ahb.data_word[2]$_SDFFE_PP0P_/D``
ahb_out         func   SS      +1287.2 ps   ``u_ahb.hrdata[3]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[3]``                                                             +167.9 ps   ``u_ahb.hresp$_SDFF_PP0_/QN`` → ``ahb_hresp``
ahb_out         func   FF      +1502.3 ps   ``u_ahb.hrdata[3]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[3]``                                                             +74.8 ps    ``u_ahb.hresp$_SDFF_PP0_/QN`` → ``ahb_hresp``
ahb_out         shift  SS      +5480.7 ps   ``u_ahb.hrdata[3]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[3]``                                                             +177.2 ps   ``u_ahb.hresp$_SDFF_PP0_/QN`` → ``ahb_hresp``
ahb_out         shift  FF      +5710.9 ps   ``u_ahb.hrdata[3]$_SDFFE_PP0P_/QN`` → ``ahb_hrdata[3]``                                                             +70.0 ps    ``u_ahb.hresp$_SDFF_PP0_/QN`` → ``ahb_hresp``
resets_in       func   SS      +95.7 ps     ``core_rst_n`` → ``core_rst$_DFF_P_/D``                                                                             +110.1 ps   ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       func   FF      +230.8 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``                                                                             +41.0 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       shift  SS      +5579.0 ps   ``fabric_rst_n`` → ``fabric_rst$_DFF_P_/D``                                                                         +110.7 ps   ``core_rst_n`` → ``core_rst$_DFF_P_/D``
resets_in       shift  FF      +5721.1 ps   ``fabric_rst_n`` → ``fabric_rst$_DFF_P_/D``                                                                         +40.6 ps    ``core_rst_n`` → ``core_rst$_DFF_P_/D``
scan_in         func   SS      +9.1 ps      ``scan_in[2]`` → ``u_ahb.mask[7][12]$_SDFF_PP0_/SI``                                                                +147.9 ps   ``scan_in[1]`` → ``u_prodgen.u_multiplier_d.product_carry[3]$_DFF_P_/SI``
scan_in         func   FF      +245.3 ps    ``scan_in[14]`` → ``u_ahb.launch_lambda[30]$_DFFE_PP_/SI``                                                          +55.3 ps    ``scan_in[1]`` → ``u_prodgen.u_multiplier_d.product_carry[3]$_DFF_P_/SI``
scan_in         shift  SS      +5527.8 ps   ``scan_in[0]`` → ``u_prodgen.u_multiplier_d.product_sum[7]$_DFF_P_/SI``                                             +25.3 ps    ``scan_in[11]`` → ``u_ahb.mask[0][21]$_SDFF_PP0_/SI``
scan_in         shift  FF      +5698.5 ps   ``scan_in[0]`` → ``u_prodgen.u_multiplier_d.product_sum[7]$_DFF_P_/SI``                                             +16.6 ps    ``scan_in[3]`` → ``u_ahb.hresp$_SDFF_PP0_/SI``
scan_out        func   SS      +234.3 ps    ``u_capture.ref_half[0]$_DFFE_PP_/QN`` → ``scan_out[9]``                                                            +158.7 ps   ``u_capture.fb_i_reg[0]$_DFF_P_/QN`` → ``scan_out[0]``
scan_out        func   FF      +367.7 ps    ``u_capture.fb_half[31]$_DFFE_PP_/QN`` → ``scan_out[11]``                                                           +69.8 ps    ``u_capture.fb_i_reg[0]$_DFF_P_/QN`` → ``scan_out[0]``
scan_out        shift  SS      +5635.6 ps   ``u_capture.ref_half[0]$_DFFE_PP_/QN`` → ``scan_out[9]``                                                            +158.0 ps   ``u_capture.fb_i_reg[0]$_DFF_P_/QN`` → ``scan_out[0]``
scan_out        shift  FF      +5768.4 ps   ``u_capture.fb_half[31]$_DFFE_PP_/QN`` → ``scan_out[11]``                                                           +70.3 ps    ``u_capture.fb_i_reg[0]$_DFF_P_/QN`` → ``scan_out[0]``
==============  =====  ======  ===========  ==================================================================================================================  ==========  ===========================================================================================================================

=====  ======  ==========  ==========  ==========  ========  ========  ==========
mode   corner  setup       sign-off    difference  hold      sign-off  difference
=====  ======  ==========  ==========  ==========  ========  ========  ==========
func   SS      +9.1 ps     +9.1 ps     -0.0 ps     +31.9 ps  +31.9 ps  -0.0 ps
func   FF      +230.8 ps   +230.8 ps   +0.0 ps     +12.6 ps  +12.6 ps  +0.0 ps
shift  SS      +4617.3 ps  +4617.3 ps  +0.0 ps     +25.3 ps  +25.3 ps  +0.0 ps
shift  FF      +4771.4 ps  +4771.4 ps  -0.0 ps     +12.6 ps  +12.6 ps  +0.0 ps
=====  ======  ==========  ==========  ==========  ========  ========  ==========

core_clk register to register, func SS: +45.8 ps in group solver, ``u_solver.u_core.u_fma.stage2_sum[6]$_DFF_P_/QN`` → ``u_solver.u_core.u_fma.stage3_zero$_DFF_P_/D``.
