# run release-2.1, sign-off 1.6d, from build/signoff/berkane3_eco of its clean clone by flow/power_breakdown.py
group,cells,flops,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,internal_mw,switching_mw,leakage_mw,total_mw,quiet_gated_flops,quiet_gated_mw,quiet_free_flops,quiet_free_mw
receiver,2343,646,2.003,0.206,0.952,0.000,0.000,2.453,0.706,0.001,3.160,0,0.000,642,1.984
line buffers,4473,390,1.780,0.536,1.266,9.810,0.000,12.236,1.152,0.004,13.392,0,0.000,390,1.780
window,7965,1895,1.592,0.420,0.462,0.000,0.000,1.724,0.746,0.002,2.473,1895,1.592,0,0.000
lanes,19737,2006,13.313,6.291,4.591,0.000,0.000,16.267,7.925,0.004,24.196,310,1.498,363,2.072
column sums,17757,2872,5.161,4.229,2.557,10.150,0.000,17.284,4.808,0.006,22.098,2304,1.956,451,2.304
accumulators and normalization,4221,456,2.561,1.233,0.768,0.000,0.000,3.166,1.395,0.001,4.562,80,0.097,137,0.671
tables,15109,2002,9.987,0.887,3.876,0.000,0.000,11.915,2.831,0.003,14.749,0,0.000,1969,9.726
output,3947,760,2.996,0.338,1.551,0.000,0.000,3.794,1.091,0.001,4.886,0,0.000,751,2.969
SPI and registers,4371,523,2.013,0.001,0.746,0.000,0.000,2.351,0.409,0.001,2.761,0,0.000,519,2.013
frame control,1328,238,1.187,0.088,0.662,0.000,0.000,1.443,0.494,0.000,1.937,0,0.000,221,0.999
"clocks, resets and synchronizers",140,34,0.147,0.000,0.091,0.000,0.000,0.192,0.046,0.000,0.238,0,0.000,34,0.147
core and chip top levels,28,12,0.059,0.000,0.027,0.000,0.000,0.072,0.014,0.000,0.086,0,0.000,12,0.059
macros and pads,137,0,0.000,0.000,0.000,0.019,28.197,8.583,19.632,0.000,28.216,0,0.000,0,0.000
spare cells,704,0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0,0.000,0,0.000
physical cells,184576,0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0,0.000,0,0.000
D-PHY (configured),0,0,0.000,0.000,0.000,9.600,0.000,,,,9.600,0,0.000,0,0.000
total,266836,11834,42.799,14.228,17.549,29.580,28.197,81.480,41.250,0.023,132.354,4589,5.142,5489,24.725
