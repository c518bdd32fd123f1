# run berkane3-lp-close-1, sign-off 1.6d, from build/signoff/berkane3_lp by flow/power_breakdown.py
class,mw
total,113.661
internal,64.949
switching,39.090
leakage,0.023
clock,11.599
sequential,29.597
combinational,14.727
macro,29.577
pad,28.162
of which D-PHY (configured),9.600
