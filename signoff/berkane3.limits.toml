# BERKANE-NLM three-lane derivative, signed off flat with the D-PHY as a black box
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the three-lane estimate of 67,000 cells: 60,309 placed at two lanes plus the
# 6,904 that the third lane added at the counted syntheses
cells = 134000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

# crossings, reset synchronizers and asynchronous pins
[timing]
max_delay_ns = 8.0

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_byte"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# SPI, MODE 0 AT 20 MHZ
# MOSI and chip select set up 10 ns before and held 5 ns after the rising edge
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [5.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [5.0, 40.0]
driver = "sg13g2_buf_4"

# MISO valid 15 ns after the falling edge, sampled on the next rising edge
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

# VIDEO OUTPUT, DDR
# data and valids switch within 1.0 ns of either edge of vid_clk at 10 pF
[[timing.port]]
name = "vid_data*"
modes = ["func"]
output_ns = [1.0, -1.0]
both_edges = true
against = "pin"
load_ff = 10000

[[timing.port]]
name = "vid_*val"
modes = ["func"]
output_ns = [1.0, -1.0]
both_edges = true
against = "pin"
load_ff = 10000

# SCAN SHIFT AT 25 MHZ
# 2 ns input hold; inputs settle by mid-cycle
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

# 12 ns clock to output
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 28.0]
load_ff = 10000

# board driver and load at every other pin
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

# the D-PHY's digital side, 8 mA from core VDD at 1.2 V
[power]
macro_mw.dphy_rx = 9.6

# signals on Metal1 to Metal5; the grid on Metal5, TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# THROUGHPUT
# three lanes: a pixel in ceil(25 / 3) = 9 core cycles
[[goal]]
figure = "bench_lanes"
min = 3
max = 3

[[goal]]
figure = "lane_cycles_over_first"
value = "(bench_pixel_cycles - 1) * bench_lanes"
max = 24

# Mpixel/s at the signed-off 8.695 ns period: 12.78 at 9 cycles a pixel
[[goal]]
figure = "pixel_rate_mpix"
value = "1000 / (8.695 * bench_pixel_cycles)"
min = 12.77

# OUTLINE
# fixed by 52% starting utilization over the L at three lanes: die 3520 x 3104 um
[[goal]]
figure = "die_area_um2"
max = 10926080
