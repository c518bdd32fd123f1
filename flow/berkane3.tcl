# FLOORPLAN
# Three lanes add 0.082 mm2 of synthesized cells and the spare cells 0.009 mm2 to release 1.1's,
# so the L grows to (1.160 + 0.009 + 1.801) / 0.52 = 5.71 mm2. The strips keep the core's width,
# and the extra height goes to channel 2, where the lanes and the lane channel stand.
set core_height 2384

# MACROS
set channel2_height 652

# SPARE CELLS
# Groups of tied-off gates and a scan flop spread over the logic by its placed density, for fixes
# in metal alone. They are kept out of the scan chains and away from repair.
set spare_group_count 64
set spare_bin_size 200
set spare_group_cells {
  nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1 nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1
  inv sg13g2_inv_1 mux sg13g2_mux2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
