# run berkane3-lp-close-1, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
domain,frequency_mhz,cells,registers,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,total_mw
clk_core,115.008,73717,10995,28.400,14.203,11.298,19.959,0.000,73.859
clk_host,50.000,892,113,0.296,0.114,0.246,0.000,0.000,0.656
clk_spi,0.522,378,117,0.003,0.000,0.002,0.000,0.000,0.005
clk_byte,80.000,1866,633,0.898,0.111,0.353,0.000,0.000,1.362
"none (pads, ties and physical)",,186391,0,0.000,0.000,0.000,0.018,28.162,28.180
D-PHY (configured),,0,0,0.000,0.000,0.000,9.600,0.000,9.600
total,,263244,11858,29.597,14.428,11.897,29.577,28.162,113.661
