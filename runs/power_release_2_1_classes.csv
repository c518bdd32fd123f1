# run release-2.1, sign-off 1.6d, from build/signoff/berkane3_eco of its clean clone by flow/power_breakdown.py
class,mw
total,132.354
internal,81.480
switching,41.250
leakage,0.023
clock,16.712
sequential,42.799
combinational,15.065
macro,29.580
pad,28.197
of which D-PHY (configured),9.600
