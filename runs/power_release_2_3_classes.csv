# run release-2.3, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
class,mw
total,114.465
internal,65.210
switching,39.632
leakage,0.023
clock,11.853
sequential,29.552
combinational,15.198
macro,29.577
pad,28.285
of which D-PHY (configured),9.600
