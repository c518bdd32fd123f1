# run release-2.1, sign-off 1.6d, from build/signoff/berkane3_eco of its clean clone by flow/power_breakdown.py
domain,frequency_mhz,cells,registers,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,total_mw
clk_core,115.008,74374,10983,40.559,13.936,16.421,19.961,0.000,90.877
clk_host,50.000,891,113,0.293,0.093,0.236,0.000,0.000,0.622
clk_spi,0.522,384,117,0.003,0.000,0.002,0.000,0.000,0.005
clk_byte,80.000,2296,633,1.944,0.198,0.891,0.000,0.000,3.033
"none (pads, ties and physical)",,188891,0,0.000,0.000,0.000,0.019,28.197,28.216
D-PHY (configured),,0,0,0.000,0.000,0.000,9.600,0.000,9.600
total,,266836,11846,42.799,14.228,17.549,29.580,28.197,132.354
