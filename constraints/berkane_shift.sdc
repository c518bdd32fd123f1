# CLOCKS
# The tester shifts at 25 MHz on clk_core, which the clock muxes also send to the byte, host and SPI domains.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# In scan shift test_mode selects clk_core at every clock mux and takes every domain reset straight
# from rst_n, and scan_en makes every scan flop load its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# No sensor drives the receiver on the tester, so its byte clock stands still while the chains shift.
set_case_analysis 0 [get_pins u_dphy/BYTE_CLK]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's analog pad has the same placeholder arcs at every corner, so it is derated as a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# BOARD
# The D-PHY's lanes, bias resistor and analog supplies reach the macro through analog pads and
# are not driven or loaded by logic, so they get no board driver or load.
set board_inputs {}
foreach port [all_inputs] {
    if {![string match dphy_* [get_full_name $port]]} {
        lappend board_inputs $port
    }
}
set board_outputs {}
foreach port [all_outputs] {
    if {![string match dphy_* [get_full_name $port]]} {
        lappend board_outputs $port
    }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 10.0 $board_outputs

# DESIGN RULES
set_max_fanout 8 [current_design]

# SCAN CHAINS
# Scan inputs settle by mid-cycle and are held 2 ns after the clock edge at its pin, and scan outputs leave within 12 ns of it.
set_input_delay -clock clk_core -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 2.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 28.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PINS
# Nothing on them is read while the chains shift, so they are only kept from taking longer than an asynchronous pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {spi_mosi spi_cs_n}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {spi_miso irq}]

# The video pins also pass clk_core itself through the select of their DDR muxes, which only the
# functional mode times against the forwarded clock. Here only what the DDR flops launch is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_video_out*u_ddr_*] -to [get_ports {vid_data[*] vid_fval vid_lval vid_clk}]

# RESET
# rst_n is asynchronous to the tester's clock and reaches every flop directly in this mode.
# The tester holds it inactive while the chains shift.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
