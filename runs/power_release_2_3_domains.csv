# run release-2.3, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
domain,frequency_mhz,cells,registers,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,total_mw
clk_core,115.008,72708,10996,28.363,14.581,11.561,19.959,0.000,74.463
clk_host,50.000,908,113,0.291,0.128,0.237,0.000,0.000,0.657
clk_spi,0.522,378,117,0.003,0.004,0.001,0.000,0.000,0.008
clk_byte,80.000,1922,633,0.895,0.124,0.415,0.000,0.000,1.433
"none (pads, ties and physical)",,188234,0,0.000,0.000,0.000,0.019,28.285,28.304
D-PHY (configured),,0,0,0.000,0.000,0.000,9.600,0.000,9.600
total,,264150,11859,29.552,14.836,12.215,29.577,28.285,114.465
