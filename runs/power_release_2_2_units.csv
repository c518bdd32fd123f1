# run berkane3-lp-close-1, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
group,cells,flops,sequential_mw,combinational_mw,clock_tree_mw,macro_mw,pad_mw,internal_mw,switching_mw,leakage_mw,total_mw,quiet_gated_flops,quiet_gated_mw,quiet_free_flops,quiet_free_mw
receiver,1918,646,0.955,0.113,0.399,0.000,0.000,1.154,0.313,0.001,1.468,401,0.096,241,0.840
line buffers,4379,398,0.511,0.442,0.356,9.809,0.000,10.455,0.659,0.004,11.118,384,0.416,14,0.094
window,7755,1895,1.609,0.396,0.438,0.000,0.000,1.705,0.736,0.002,2.443,1895,1.609,0,0.000
lanes,19541,2006,13.446,6.304,4.552,0.000,0.000,16.114,8.185,0.004,24.303,310,1.506,363,2.088
column sums,17948,2876,4.317,4.235,2.236,10.150,0.000,16.209,4.722,0.006,20.937,2560,2.388,195,1.038
accumulators and normalization,4324,456,2.781,1.622,0.891,0.000,0.000,3.235,2.057,0.001,5.293,80,0.095,137,0.672
tables,15180,2002,1.482,0.879,0.783,0.000,0.000,1.964,1.177,0.003,3.144,1728,0.014,241,1.191
output,3410,760,1.461,0.329,0.849,0.000,0.000,1.908,0.730,0.001,2.639,400,0.099,351,1.335
SPI and registers,4380,522,1.664,0.001,0.678,0.000,0.000,1.961,0.380,0.001,2.342,71,0.000,448,1.664
frame control,1358,238,1.168,0.107,0.603,0.000,0.000,1.407,0.471,0.000,1.878,0,0.000,221,0.999
"clocks, resets and synchronizers",126,35,0.145,0.000,0.075,0.000,0.000,0.181,0.039,0.000,0.220,0,0.000,35,0.145
core and chip top levels,15,12,0.059,0.000,0.037,0.000,0.000,0.076,0.019,0.000,0.095,0,0.000,12,0.059
macros and pads,137,0,0.000,0.000,0.000,0.018,28.162,8.579,19.601,0.000,28.180,0,0.000,0,0.000
spare cells,704,0,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0.000,0,0.000,0,0.000
physical cells,182069,0,0.000,0.000,0.000,0.000,0.000,-0.000,0.000,0.000,0.000,0,0.000,0,0.000
D-PHY (configured),0,0,0.000,0.000,0.000,9.600,0.000,,,,9.600,0,0.000,0,0.000
total,263244,11846,29.597,14.428,11.897,29.577,28.162,64.949,39.090,0.023,113.661,7829,6.224,2258,10.124
