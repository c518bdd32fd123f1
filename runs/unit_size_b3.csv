# make b3-unit-size, from build/size/units.tsv
group,modules,cells,flops
receiver,csi_crc16 csi_header_ecc csi_rx gray_fifo input_fifo sync_bit,2303,644
line buffers,line_store sram_512x64,1915,390
window,clock_gate patch_window,9222,1895
lanes,candidate_lane clock_gate,15218,2006
column sums,clock_gate colsum_store sram_512x64,13237,2872
accumulators and normalization,clock_gate lane_channel nlm_normalize,3834,456
tables,ivst vst weight_table,14149,2002
output,ddr_out_cell gray_fifo output_fifo output_queue sync_bit video_out,2748,759
SPI and registers,reg_file spi_slave sync_bit,2128,522
frame control,frame_control,1062,238
"clocks, resets and synchronizers",clock_mux reset_sync sync_bit,54,34
core and chip top levels,glue and buffers,1127,12
macros and pads,"SRAMs, D-PHY and pad cells",81,0
total,,67078,11830
