# run release-2.3, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
group,cells,flops,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,internal_mw,switching_mw,leakage_mw,total_mw,quiet_gated_flops,quiet_gated_mw,quiet_free_flops,quiet_free_mw
receiver,1971,646,0.951,0.126,0.489,0.000,0.000,1.216,0.349,0.001,1.566,401,0.096,241,0.836
line buffers,4367,398,0.504,0.452,0.367,9.809,0.000,10.467,0.662,0.004,11.133,384,0.418,14,0.086
window,7703,1895,1.629,0.389,0.412,0.000,0.000,1.697,0.732,0.002,2.430,1895,1.629,0,0.000
lanes,19349,2006,13.415,6.294,4.662,0.000,0.000,16.157,8.211,0.004,24.372,310,1.501,363,2.088
column sums,17745,2876,4.370,4.526,2.153,10.149,0.000,16.246,4.946,0.006,21.198,2560,2.418,195,1.058
accumulators and normalization,4213,456,2.741,1.622,0.929,0.000,0.000,3.262,2.029,0.001,5.292,80,0.095,137,0.684
tables,14781,2002,1.456,0.959,0.806,0.000,0.000,1.949,1.269,0.003,3.221,1728,0.012,241,1.191
output,3535,760,1.458,0.355,0.905,0.000,0.000,1.935,0.782,0.001,2.718,400,0.100,351,1.331
SPI and registers,4244,522,1.665,0.004,0.719,0.000,0.000,1.977,0.411,0.001,2.388,71,0.000,448,1.665
frame control,1350,239,1.156,0.109,0.644,0.000,0.000,1.438,0.471,0.000,1.910,0,0.000,222,0.999
"clocks, resets and synchronizers",125,35,0.148,0.000,0.092,0.000,0.000,0.197,0.042,0.000,0.239,0,0.000,35,0.148
core and chip top levels,16,12,0.059,0.000,0.036,0.000,0.000,0.076,0.018,0.000,0.094,0,0.000,12,0.059
macros and pads,137,0,0.000,0.000,0.000,0.019,28.285,8.594,19.710,0.000,28.303,0,0.000,0,0.000
spare cells,704,0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0,0.000,0,0.000
physical cells,183910,0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0,0.000,0,0.000
D-PHY (configured),0,0,0.000,0.000,0.000,9.600,0.000,,,,9.600,0,0.000,0,0.000
total,264150,11847,29.552,14.836,12.215,29.577,28.285,65.210,39.632,0.023,114.465,7829,6.269,2259,10.144
