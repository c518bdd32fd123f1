# run release-2.3, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
bank,unit,domain,clock,flops,quiet_flops,load_fraction,quiet_mw
u_core.u_colsum_store.g_offset.word,column sums,clk_core,gated,1536,1536,0.0209,1.224
u_core.u_reg_file.crc_rows,SPI and registers,clk_core,free-running,240,240,0.0000,1.185
u_core.u_colsum_store.g_bank.u_bank.rdata,column sums,clk_core,gated,256,256,0.0644,0.439
u_core.u_line_store.g_buffer.u_buf.rdata,line buffers,clk_core,gated,384,384,0.0384,0.418
u_core.u_colsum_store.g_offset.sum_last,column sums,clk_core,gated,384,384,0.0429,0.384
u_core.u_colsum_store.g_offset.sum_before_last,column sums,clk_core,gated,384,384,0.0429,0.371
u_core.g_lane.u_lane.old_select,lanes,clk_core,free-running,50,50,0.2222,0.317
u_core.g_lane.u_lane.new_select,lanes,clk_core,free-running,50,50,0.2222,0.315
u_core.u_patch_window.g_row.position5,window,clk_core,gated,320,320,0.0355,0.302
u_core.u_patch_window.g_row.position2,window,clk_core,gated,320,320,0.0355,0.275
u_core.u_patch_window.g_row.position1,window,clk_core,gated,320,320,0.0354,0.273
u_core.u_patch_window.g_row.position4,window,clk_core,gated,320,320,0.0355,0.272
u_core.u_patch_window.g_row.position3,window,clk_core,gated,320,320,0.0355,0.271
u_core.u_ivst.out_taps,tables,clk_core,free-running,48,48,0.1753,0.264
u_core.g_lane.u_lane.new_square,lanes,clk_core,gated,168,48,0.0568,0.233
u_core.g_lane.u_lane.tap6,lanes,clk_core,free-running,120,40,0.1227,0.230
u_core.g_lane.u_lane.old_square,lanes,clk_core,gated,168,48,0.0567,0.227
u_core.u_colsum_store.g_offset.position2,column sums,clk_core,free-running,48,48,0.0803,0.215
u_core.u_output_queue.hold_data,output,clk_core,free-running,48,48,0.0229,0.212
u_core.u_output_queue.skid0,output,clk_core,free-running,50,50,0.0215,0.212
u_core.u_output_queue.skid1,output,clk_core,free-running,50,50,0.0200,0.212
u_core.g_lane.u_lane.products,lanes,clk_core,free-running,216,35,0.0341,0.183
u_core.u_vst.g_tap.stabilized,tables,clk_core,free-running,40,40,0.0352,0.177
u_core.u_vst.g_tap.base,tables,clk_core,free-running,40,40,0.0158,0.173
u_core.u_ivst.waiting,tables,clk_core,free-running,30,30,0.1456,0.172
u_core.u_nlm_normalize.center,accumulators and normalization,clk_core,free-running,40,40,0.0352,0.171
u_core.u_colsum_store.g_offset.update,column sums,clk_core,free-running,24,24,0.2142,0.170
u_core.g_lane.u_lane.tap1,lanes,clk_core,gated,120,32,0.0934,0.170
u_core.g_lane.u_lane.tap_select,lanes,clk_core,free-running,25,25,0.2222,0.168
u_core.u_csi_rx.hold_word,receiver,clk_byte,free-running,50,50,0.0504,0.164
u_core.u_patch_window.g_row.g_taps.position0,window,clk_core,gated,200,200,0.0353,0.159
u_core.u_reg_file.rdata,SPI and registers,clk_core,free-running,32,32,0.0000,0.159
u_core.u_reg_file.frame_count,SPI and registers,clk_core,free-running,32,32,0.0000,0.157
u_core.u_colsum_store.g_offset.selected2,column sums,clk_core,free-running,24,24,0.2222,0.156
u_core.g_lane.u_lane.tap2,lanes,clk_core,gated,120,32,0.0934,0.155
u_core.g_lane.u_lane.tap3,lanes,clk_core,gated,120,32,0.0934,0.151
u_core.g_lane.u_lane.tap4,lanes,clk_core,gated,120,32,0.0934,0.148
u_core.g_lane.u_lane.tap5,lanes,clk_core,gated,120,32,0.0928,0.147
u_core.u_vst.g_tap.slope,tables,clk_core,free-running,32,32,0.0122,0.144
u_core.u_colsum_store.g_offset.load,column sums,clk_core,free-running,24,24,0.0535,0.135
u_core.g_lane.u_lane.old_square,lanes,clk_core,free-running,168,24,0.0609,0.134
u_core.g_lane.u_lane.new_square,lanes,clk_core,free-running,168,24,0.0609,0.130
u_core.u_colsum_store.g_offset.bank_load,column sums,clk_core,free-running,24,24,0.0535,0.128
u_core.u_vst.g_tap.offset,tables,clk_core,free-running,28,28,0.0524,0.119
u_core.u_colsum_store.g_offset.new_word2,column sums,clk_core,free-running,24,24,0.0535,0.111
u_core.u_nlm_normalize.g_tap.value_sum,accumulators and normalization,clk_core,free-running,92,20,0.0494,0.108
u_core.u_output_fifo.u_gray_fifo.storage,output,clk_core,gated,400,400,0.0036,0.100
u_core.u_lane_channel.acc_products,accumulators and normalization,clk_core,free-running,84,18,0.0189,0.097
u_core.u_input_fifo.u_gray_fifo.storage,receiver,clk_byte,gated,400,400,0.0066,0.096
u_core.u_frame_control.cycle_q,frame control,clk_core,free-running,28,14,0.2222,0.094
u_core.u_frame_control.window_rows,frame control,clk_core,free-running,24,24,0.0002,0.090
u_core.u_frame_control.column_q,frame control,clk_core,free-running,20,20,0.0294,0.085
u_core.u_nlm_normalize.g_tap.remainder,accumulators and normalization,clk_core,free-running,56,14,0.0785,0.080
u_core.u_reg_file.crc_count,SPI and registers,clk_core,free-running,16,16,0.0000,0.079
u_core.g_lane.u_lane.tap5,lanes,clk_core,free-running,120,14,0.0849,0.075
u_core.u_nlm_normalize.divisor_triple,accumulators and normalization,clk_core,free-running,16,16,0.0389,0.073
u_core.g_lane.u_lane.tap3,lanes,clk_core,free-running,120,14,0.0854,0.072
u_core.g_lane.u_lane.tap4,lanes,clk_core,free-running,120,14,0.0854,0.072
u_core.g_lane.u_lane.tap2,lanes,clk_core,free-running,120,14,0.0854,0.071
u_core.g_lane.u_lane.tap1,lanes,clk_core,free-running,120,14,0.0854,0.069
u_core.u_csi_rx.crc,receiver,clk_byte,free-running,16,16,0.2294,0.062
u_core.u_nlm_normalize.slot_weight,accumulators and normalization,clk_core,free-running,13,13,0.0406,0.061
u_core.u_line_store.g_buffer.u_buf.read_done,line buffers,clk_core,free-running,8,8,0.2336,0.059
u_core.u_reg_file.status,SPI and registers,clk_core,free-running,12,12,0.0000,0.058
u_core.u_frame_control.out_flight,frame control,clk_core,free-running,11,11,0.0579,0.056
u_core.u_csi_rx.header_low,receiver,clk_byte,free-running,16,16,0.0000,0.055
u_core.u_csi_rx.frame_number,receiver,clk_byte,free-running,16,16,0.0000,0.054
u_core.u_colsum_store.column_left,column sums,clk_core,free-running,48,9,0.0271,0.050
u_core.u_video_out.upper_taps,output,clk_host,free-running,24,18,0.1872,0.049
u_core.u_lane_channel.center_taps,accumulators and normalization,clk_core,gated,40,40,0.0352,0.048
u_core.u_output_queue.used,output,clk_core,free-running,11,11,0.0343,0.048
u_core.u_colsum_store.column_far,column sums,clk_core,free-running,48,9,0.0271,0.047
u_core.u_lane_channel.center_issue,accumulators and normalization,clk_core,gated,40,40,0.0355,0.047
u_core.u_colsum_store.column_old,column sums,clk_core,free-running,48,9,0.0270,0.046
u_core.u_output_queue.read_index,output,clk_core,free-running,11,11,0.0193,0.045
u_core.u_output_queue.write_index,output,clk_core,free-running,11,11,0.0193,0.043
u_core.g_lane.u_lane.distance,lanes,clk_core,gated,54,8,0.0360,0.041
u_core.u_ivst.base,tables,clk_core,free-running,12,7,0.1270,0.041
u_core.u_frame_control.crc_row,frame control,clk_core,free-running,8,8,0.0000,0.040
u_core.u_frame_control.pop_column,frame control,clk_core,free-running,9,9,0.0235,0.040
u_core.g_lane.u_lane.g_center.lane_center_weight,lanes,clk_core,free-running,8,8,0.0000,0.039
u_core.g_lane.u_lane.old_large,lanes,clk_core,gated,12,8,0.0124,0.039
u_core.u_frame_control.written_column,frame control,clk_core,free-running,9,9,0.0235,0.039
u_core.u_output_queue.release_left,output,clk_core,free-running,9,9,0.0236,0.039
u_core.u_frame_control.commit_x,frame control,clk_core,free-running,9,9,0.0237,0.039
u_core.g_event.u_sync_event.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,8,8,0.0000,0.038
u_core.g_event.u_sync_event.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,8,8,0.0000,0.038
u_core.event_seen,core and chip top levels,clk_core,free-running,8,8,0.0000,0.038
u_core.u_frame_control.valid_q,frame control,clk_core,free-running,7,7,0.0000,0.038
u_core.g_lane.u_lane.new_large,lanes,clk_core,gated,12,8,0.0124,0.038
u_core.u_csi_rx.byte0,receiver,clk_byte,free-running,8,8,0.2108,0.037
u_core.u_frame_control.next_x,frame control,clk_core,free-running,9,9,0.0237,0.037
u_core.u_output_queue.line_fill,output,clk_core,free-running,9,9,0.0235,0.036
u_core.u_frame_control.read_x,frame control,clk_core,free-running,9,9,0.0237,0.036
u_core.u_csi_rx.byte1,receiver,clk_byte,free-running,8,8,0.2108,0.036
u_core.u_frame_control.slot_x,frame control,clk_core,free-running,9,9,0.0237,0.036
u_core.u_ivst.slope,tables,clk_core,free-running,8,6,0.1123,0.036
u_core.u_video_out.fall_taps,output,clk_host,free-running,12,12,0.1935,0.035
u_core.u_csi_rx.capture_data1,receiver,clk_byte,free-running,8,8,0.2108,0.033
u_core.u_csi_rx.capture_data0,receiver,clk_byte,free-running,8,8,0.2108,0.033
u_core.u_video_out.rise_taps,output,clk_host,free-running,12,11,0.1970,0.033
u_core.g_lane.u_lane.old_distance,lanes,clk_core,gated,42,6,0.0857,0.032
u_core.g_lane.u_lane.sum_right,lanes,clk_core,gated,48,6,0.0255,0.032
u_core.u_frame_control.read_pass,frame control,clk_core,free-running,8,8,0.0001,0.031
u_core.u_frame_control.written_row,frame control,clk_core,free-running,8,8,0.0001,0.031
u_core.g_lane.u_lane.new_distance,lanes,clk_core,gated,42,6,0.0864,0.031
u_core.u_output_queue.release_row,output,clk_core,free-running,8,8,0.0001,0.031
u_core.u_frame_control.slot_pass,frame control,clk_core,free-running,8,8,0.0001,0.030
u_core.u_frame_control.next_pass,frame control,clk_core,free-running,8,8,0.0001,0.030
u_core.u_output_queue.line_row,output,clk_core,free-running,8,8,0.0001,0.030
u_core.u_frame_control.pop_row,frame control,clk_core,free-running,8,8,0.0001,0.030
u_core.u_frame_control.commit_pass,frame control,clk_core,free-running,8,8,0.0001,0.030
u_core.g_lane.u_lane.sum_center,lanes,clk_core,gated,48,6,0.0255,0.030
u_core.u_csi_rx.pair_index,receiver,clk_byte,free-running,10,9,0.0509,0.029
u_core.g_lane.u_lane.sum_left,lanes,clk_core,gated,48,6,0.0255,0.028
u_core.g_lane.u_lane.g_center.center6,lanes,clk_core,free-running,4,4,0.2222,0.027
u_core.u_csi_rx.event_toggle,receiver,clk_byte,free-running,8,8,0.0000,0.027
u_core.u_lane_channel.acc_weight,accumulators and normalization,clk_core,free-running,13,5,0.0175,0.026
u_core.u_ivst.step,tables,clk_core,free-running,4,4,0.2124,0.026
u_core.u_csi_rx.tap1_high,receiver,clk_byte,free-running,8,8,0.0361,0.025
u_core.u_csi_rx.tap2_high,receiver,clk_byte,free-running,8,8,0.0420,0.025
u_core.u_csi_rx.tap0_high,receiver,clk_byte,free-running,8,8,0.0431,0.025
u_core.u_csi_rx.tap01_low,receiver,clk_byte,free-running,8,8,0.0764,0.024
u_core.g_lane.u_lane.new_large,lanes,clk_core,free-running,12,4,0.0148,0.024
u_core.u_csi_rx.row_count,receiver,clk_byte,free-running,8,8,0.0001,0.021
u_core.g_lane.u_lane.old_large,lanes,clk_core,free-running,12,4,0.0148,0.021
u_core.g_lane.u_lane.distance,lanes,clk_core,free-running,54,4,0.0394,0.021
u_core.table_dist_shift,core and chip top levels,clk_core,free-running,4,4,0.0000,0.020
u_core.u_frame_control.last_q,frame control,clk_core,free-running,4,4,0.0007,0.020
u_core.u_frame_control.first_q,frame control,clk_core,free-running,4,4,0.0007,0.019
u_core.g_lane.u_lane.idle6,lanes,clk_core,free-running,3,3,0.1481,0.019
u_core.u_weight_table.g_lane.lane_weight,tables,clk_core,free-running,24,3,0.0771,0.019
u_core.u_video_out.pixel_count,output,clk_host,free-running,9,9,0.0543,0.018
u_core.u_output_fifo.u_gray_fifo.wr_binary,output,clk_core,free-running,4,4,0.0498,0.018
u_core.g_lane.u_lane.new_distance,lanes,clk_core,free-running,42,3,0.0950,0.018
u_core.u_output_fifo.u_gray_fifo.g_pointer_sync.u_rd_gray_sync.sync_stage2,output,clk_core,free-running,4,4,0.0265,0.017
u_core.u_output_fifo.u_gray_fifo.g_pointer_sync.u_rd_gray_sync.sync_stage1,output,clk_core,free-running,4,4,0.0265,0.017
u_core.u_output_fifo.u_gray_fifo.wr_gray,output,clk_core,free-running,4,4,0.0265,0.017
u_core.g_lane.u_lane.sum_left,lanes,clk_core,free-running,48,3,0.0297,0.017
u_core.u_input_fifo.u_gray_fifo.rd_binary,receiver,clk_core,free-running,4,4,0.0499,0.017
u_core.g_lane.u_lane.sum_right,lanes,clk_core,free-running,48,3,0.0297,0.017
u_core.g_lane.u_lane.old_distance,lanes,clk_core,free-running,42,3,0.0943,0.017
u_core.g_lane.u_lane.sum_center,lanes,clk_core,free-running,48,3,0.0297,0.017
u_core.u_frame_control.output_q,frame control,clk_core,free-running,3,3,0.0000,0.016
u_core.g_lane.u_lane.lane_weight,lanes,clk_core,free-running,24,3,0.0771,0.016
u_core.u_input_fifo.u_gray_fifo.g_pointer_sync.u_wr_gray_sync.sync_stage2,receiver,clk_core,free-running,4,4,0.0266,0.016
u_core.u_nlm_normalize.weight_sum,accumulators and normalization,clk_core,free-running,13,3,0.0586,0.016
u_core.u_input_fifo.u_gray_fifo.g_pointer_sync.u_wr_gray_sync.sync_stage1,receiver,clk_core,free-running,4,4,0.0266,0.016
u_core.u_input_fifo.u_gray_fifo.rd_gray,receiver,clk_core,free-running,4,4,0.0266,0.016
u_core.u_patch_window.g_row.left0_319,window,clk_core,gated,16,16,0.0007,0.015
u_core.u_output_queue.lines_ready,output,clk_core,free-running,3,3,0.0002,0.015
u_core.u_csi_rx.abort_cause,receiver,clk_byte,free-running,4,4,0.0000,0.014
u_core.u_line_store.read_buffer_d1,line buffers,clk_core,free-running,3,3,0.0619,0.014
u_core.u_line_store.read_buffer_d2,line buffers,clk_core,free-running,3,3,0.0619,0.013
u_core.u_frame_control.phase,frame control,clk_core,free-running,4,2,0.2222,0.013
u_core.u_patch_window.g_row.left1_319,window,clk_core,gated,16,16,0.0007,0.013
u_core.u_input_fifo.u_gray_fifo.wr_binary,receiver,clk_byte,free-running,4,4,0.0718,0.012
u_core.u_patch_window.g_row.right4_317,window,clk_core,gated,16,16,0.0007,0.012
u_core.u_nlm_normalize.steps_left,accumulators and normalization,clk_core,free-running,3,2,0.2124,0.012
u_core.u_output_queue.pipe_valid,output,clk_core,free-running,2,2,0.2091,0.012
u_core.u_input_fifo.u_gray_fifo.wr_gray,receiver,clk_byte,free-running,4,4,0.0383,0.011
u_core.u_output_queue.skid_count,output,clk_core,free-running,2,2,0.1930,0.011
u_core.u_input_fifo.u_gray_fifo.g_pointer_sync.u_rd_gray_sync.sync_stage2,receiver,clk_byte,free-running,4,4,0.0383,0.011
u_core.u_input_fifo.u_gray_fifo.g_pointer_sync.u_rd_gray_sync.sync_stage1,receiver,clk_byte,free-running,4,4,0.0383,0.011
u_core.u_patch_window.g_row.right4_318,window,clk_core,gated,16,16,0.0007,0.011
u_core.u_patch_window.g_row.right3_318,window,clk_core,gated,16,16,0.0007,0.011
u_core.u_frame_control.in_vst,frame control,clk_core,free-running,2,2,0.0983,0.011
u_core.u_frame_control.zero_q,frame control,clk_core,free-running,2,2,0.0000,0.011
u_core.u_frame_control.input_state,frame control,clk_core,free-running,2,2,0.0000,0.011
u_core.u_frame_control.update_q,frame control,clk_core,free-running,2,2,0.0000,0.010
u_core.u_frame_control.subtract_q,frame control,clk_core,free-running,2,2,0.0000,0.010
u_core.u_output_queue.pipe_kind0,output,clk_core,free-running,2,2,0.0000,0.010
u_core.u_output_queue.pipe_kind1,output,clk_core,free-running,2,2,0.0000,0.010
u_core.u_frame_control.engine,frame control,clk_core,free-running,2,2,0.0000,0.010
u_core.u_lane_channel.acc_last,accumulators and normalization,clk_core,free-running,1,1,0.2124,0.009
u_core.u_weight_table.entry,tables,clk_core,gated,512,512,0.0000,0.009
u_core.u_output_fifo.u_gray_fifo.rd_binary,output,clk_host,free-running,4,4,0.1145,0.009
u_core.u_output_fifo.u_gray_fifo.rd_gray,output,clk_host,free-running,4,4,0.0611,0.008
u_core.u_output_fifo.u_gray_fifo.g_pointer_sync.u_wr_gray_sync.sync_stage1,output,clk_host,free-running,4,4,0.0611,0.008
u_core.u_output_fifo.u_gray_fifo.g_pointer_sync.u_wr_gray_sync.sync_stage2,output,clk_host,free-running,4,4,0.0611,0.008
u_core.u_nlm_normalize.sum_ready,accumulators and normalization,clk_core,free-running,1,1,0.2124,0.008
u_core.u_csi_rx.frame_state,receiver,clk_byte,free-running,2,2,0.0000,0.007
u_core.u_vst.out_valid,tables,clk_core,free-running,1,1,0.2124,0.007
u_core.u_ivst.out_valid,tables,clk_core,free-running,1,1,0.2124,0.007
u_core.u_frame_control.committed,frame control,clk_core,free-running,1,1,0.2142,0.007
u_core.u_output_queue.hold_valid,output,clk_core,free-running,1,1,0.2124,0.006
u_core.u_lane_channel.acc_first,accumulators and normalization,clk_core,free-running,1,1,0.2124,0.006
u_core.u_nlm_normalize.out_valid,accumulators and normalization,clk_core,free-running,1,1,0.2124,0.006
u_core.u_csi_rx.packet_state,receiver,clk_byte,free-running,2,2,0.0010,0.006
u_core.u_vst.lookup_valid,tables,clk_core,free-running,1,1,0.2124,0.006
u_core.u_patch_window.g_row.g_taps.tap3_319,window,clk_core,gated,5,5,0.0007,0.006
u_core.u_input_fifo.u_gray_fifo.rd_empty,receiver,clk_core,free-running,1,1,0.2124,0.006
u_core.u_frame_control.window_read,frame control,clk_core,free-running,1,1,0.2151,0.006
u_core.u_lane_channel.acc_valid,accumulators and normalization,clk_core,free-running,1,1,0.0000,0.006
u_core.u_reset_config.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.006
u_core.u_nlm_normalize.sum_zero,accumulators and normalization,clk_core,free-running,1,1,0.0000,0.006
u_core.u_output_fifo.u_gray_fifo.wr_full,output,clk_core,free-running,1,1,0.2078,0.006
u_core.u_reset_output.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.006
u_core.u_reset_core.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_output_queue.output_dropped,output,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.slot_valid,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.slot_ready_early,frame control,clk_core,free-running,1,1,0.0007,0.005
u_core.u_output_queue.abort_pending,output,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.queue_abort,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_sync_host_ready.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_reset_output.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_reset_config.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_reset_input.sync_stage1,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_sync_host_ready.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_reset_input.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_reset_core.sync_stage2,"clocks, resets and synchronizers",clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.frame_start,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_reg_file.irq,SPI and registers,clk_core,free-running,1,1,0.0000,0.005
u_core.u_output_queue.frame_done,output,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.frame_abort,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_output_queue.drop_frame,output,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.start_pending,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_reg_file.toggle_seen,SPI and registers,clk_core,free-running,1,1,0.0001,0.005
u_core.u_reg_file.u_request_sync.sync_stage2,SPI and registers,clk_core,free-running,1,1,0.0001,0.005
u_core.u_reg_file.u_request_sync.sync_stage1,SPI and registers,clk_core,free-running,1,1,0.0001,0.005
u_core.u_reg_file.access_valid,SPI and registers,clk_core,free-running,1,1,0.0002,0.005
u_core.u_frame_control.crc_row_set,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.crc_error,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_output_queue.abort_done,output,clk_core,free-running,1,1,0.0000,0.005
u_core.u_frame_control.rows_complete,frame control,clk_core,free-running,1,1,0.0000,0.005
u_core.u_patch_window.g_row.g_taps.tap4_319,window,clk_core,gated,5,5,0.0007,0.005
u_core.u_video_out.state,output,clk_host,free-running,2,2,0.0008,0.004
u_core.u_csi_rx.abort_pending,receiver,clk_byte,free-running,1,1,0.0000,0.004
u_core.u_csi_rx.sot_error,receiver,clk_byte,free-running,1,1,0.0000,0.004
u_core.u_output_fifo.u_gray_fifo.rd_count,output,clk_host,free-running,2,2,0.0010,0.004
u_core.u_csi_rx.capture_sync,receiver,clk_byte,free-running,1,1,0.0010,0.004
u_core.u_sync_enable.sync_stage2,"clocks, resets and synchronizers",clk_byte,free-running,1,1,0.0000,0.004
u_core.u_video_out.u_ddr_data_7.rise_data,output,clk_host,free-running,1,1,0.2301,0.004
u_core.u_input_fifo.u_gray_fifo.wr_full,receiver,clk_byte,free-running,1,1,0.0000,0.004
u_core.u_reset_byte.sync_stage1,"clocks, resets and synchronizers",clk_byte,free-running,1,1,0.0000,0.003
u_core.u_reset_byte.sync_stage2,"clocks, resets and synchronizers",clk_byte,free-running,1,1,0.0000,0.003
u_core.u_csi_rx.capture_err_sot,receiver,clk_byte,free-running,1,1,0.0000,0.003
u_core.u_csi_rx.burst_sync,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_csi_rx.start_pending,receiver,clk_byte,free-running,1,1,0.0000,0.003
u_core.u_csi_rx.sot_error_last,receiver,clk_byte,free-running,1,1,0.0000,0.003
u_core.u_sync_enable.sync_stage1,"clocks, resets and synchronizers",clk_byte,free-running,1,1,0.0000,0.003
u_core.u_video_out.u_ddr_data_2.rise_data,output,clk_host,free-running,1,1,0.2452,0.003
u_core.u_video_out.u_ddr_data_9.rise_data,output,clk_host,free-running,1,1,0.1727,0.003
u_core.u_video_out.u_ddr_data_5.rise_data,output,clk_host,free-running,1,1,0.2490,0.003
u_core.u_patch_window.g_row.g_taps.tap4_318,window,clk_core,gated,5,5,0.0007,0.003
u_core.u_video_out.u_ddr_data_1.fall_data,output,clk_host,free-running,1,1,0.2438,0.003
u_core.u_video_out.u_ddr_data_7.fall_data,output,clk_host,free-running,1,1,0.2264,0.003
u_core.u_video_out.u_ddr_data_2.fall_data,output,clk_host,free-running,1,1,0.2444,0.003
u_core.u_csi_rx.capture_valid0,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_video_out.u_ddr_data_3.fall_data,output,clk_host,free-running,1,1,0.2433,0.003
u_core.u_video_out.u_ddr_data_0.rise_data,output,clk_host,free-running,1,1,0.2436,0.003
u_core.u_video_out.u_ddr_data_4.rise_data,output,clk_host,free-running,1,1,0.2456,0.003
u_core.u_csi_rx.valid0,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_video_out.u_ddr_data_9.fall_data,output,clk_host,free-running,1,1,0.1865,0.003
u_core.u_video_out.u_ddr_data_5.fall_data,output,clk_host,free-running,1,1,0.2246,0.003
u_core.u_video_out.u_ddr_data_6.rise_data,output,clk_host,free-running,1,1,0.1986,0.003
u_core.u_video_out.u_ddr_data_4.fall_data,output,clk_host,free-running,1,1,0.2425,0.003
u_core.u_video_out.u_ddr_data_1.rise_data,output,clk_host,free-running,1,1,0.2447,0.003
u_core.u_video_out.u_ddr_data_10.rise_data,output,clk_host,free-running,1,1,0.0771,0.003
u_core.u_video_out.u_ddr_data_0.fall_data,output,clk_host,free-running,1,1,0.2450,0.003
scan_lockup_1,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_csi_rx.capture_valid1,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_csi_rx.valid1,receiver,clk_byte,free-running,1,1,0.0010,0.003
u_core.u_video_out.u_ddr_data_8.fall_data,output,clk_host,free-running,1,1,0.1268,0.003
u_core.u_video_out.u_ddr_data_6.fall_data,output,clk_host,free-running,1,1,0.2316,0.003
u_core.u_video_out.u_ddr_data_3.rise_data,output,clk_host,free-running,1,1,0.2428,0.003
u_core.u_video_out.u_ddr_data_11.rise_data,output,clk_host,free-running,1,1,0.0179,0.003
u_core.u_reset_host.sync_stage1,"clocks, resets and synchronizers",clk_host,free-running,1,1,0.0000,0.002
u_core.u_video_out.u_ddr_data_11.fall_data,output,clk_host,free-running,1,1,0.0433,0.002
u_core.u_video_out.u_ddr_fval.fall_data,output,clk_host,free-running,1,1,0.0000,0.002
u_core.u_video_out.u_ddr_data_10.fall_data,output,clk_host,free-running,1,1,0.0639,0.002
u_core.u_video_out.u_ddr_clk.rise_data,output,clk_host,free-running,1,1,0.0000,0.002
u_core.u_reset_host.sync_stage2,"clocks, resets and synchronizers",clk_host,free-running,1,1,0.0000,0.002
u_core.u_video_out.u_ddr_fval.rise_data,output,clk_host,free-running,1,1,0.0000,0.002
u_core.u_video_out.u_ddr_clk.fall_data,output,clk_host,free-running,1,1,0.0000,0.002
u_core.u_video_out.frame_done,output,clk_host,free-running,1,1,0.0000,0.002
scan_lockup_2,output,clk_host,free-running,1,1,0.2246,0.002
u_core.u_vst.segment,tables,clk_core,gated,576,576,0.0000,0.002
u_core.u_video_out.u_ddr_lval.rise_data,output,clk_host,free-running,1,1,0.0015,0.002
u_core.u_video_out.u_ddr_lval.fall_data,output,clk_host,free-running,1,1,0.0015,0.002
u_core.u_output_fifo.u_gray_fifo.rd_empty,output,clk_host,free-running,1,1,0.0015,0.002
u_core.u_spi_slave.shift_out,SPI and registers,clk_spi,free-running,32,32,0.0028,0.001
u_core.u_ivst.segment,tables,clk_core,gated,640,640,0.0000,0.001
u_core.u_spi_slave.shift_in,SPI and registers,clk_spi,free-running,19,19,0.1632,0.001
u_core.u_spi_slave.req_wdata,SPI and registers,clk_spi,free-running,20,20,0.0040,0.000
u_core.u_spi_slave.frame_addr,SPI and registers,clk_spi,free-running,15,15,0.0106,0.000
u_core.u_spi_slave.req_addr,SPI and registers,clk_spi,free-running,15,15,0.0027,0.000
scan_lockup_0,receiver,clk_byte,gated,1,1,0.0094,0.000
u_core.u_spi_slave.bit_count,SPI and registers,clk_spi,free-running,6,3,0.0833,0.000
u_core.u_reg_file.access_wdata,SPI and registers,clk_core,gated,20,20,0.0000,0.000
u_core.u_spi_slave.read_frame,SPI and registers,clk_spi,free-running,1,1,0.0015,0.000
u_core.u_spi_slave.req_toggle,SPI and registers,clk_spi,free-running,1,1,0.0207,0.000
u_core.u_spi_slave.u_ack_sync.sync_stage2,SPI and registers,clk_spi,free-running,1,1,0.0207,0.000
u_core.u_spi_slave.req_write,SPI and registers,clk_spi,free-running,1,1,0.0003,0.000
u_core.u_reset_spi.sync_stage1,"clocks, resets and synchronizers",clk_spi,free-running,1,1,0.0002,0.000
u_core.u_reset_spi.sync_stage2,"clocks, resets and synchronizers",clk_spi,free-running,1,1,0.0002,0.000
u_core.u_spi_slave.refused,SPI and registers,clk_spi,free-running,1,1,0.0000,0.000
u_core.u_spi_slave.busy_out,SPI and registers,clk_spi,free-running,1,1,0.0000,0.000
u_core.u_reg_file.access_addr,SPI and registers,clk_core,gated,15,15,0.0000,0.000
u_core.u_reg_file.irq_enable,SPI and registers,clk_core,gated,12,12,0.0000,0.000
scan_lockup_3,"clocks, resets and synchronizers",clk_spi,free-running,1,1,0.0002,0.000
u_core.u_spi_slave.u_ack_sync.sync_stage1,SPI and registers,clk_spi,free-running,1,1,0.0207,0.000
u_core.u_reg_file.center_weight_value,SPI and registers,clk_core,gated,8,8,0.0000,0.000
u_core.u_reg_file.settle_value,SPI and registers,clk_core,gated,6,6,0.0000,0.000
u_core.u_reg_file.control_bits,SPI and registers,clk_core,gated,5,5,0.0000,0.000
u_core.u_reg_file.dist_shift_value,SPI and registers,clk_core,gated,4,4,0.0000,0.000
u_core.u_reg_file.access_write,SPI and registers,clk_core,gated,1,1,0.0000,0.000
