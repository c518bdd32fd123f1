# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
create_clock -name clk_spi -period 50.0 [get_ports spi_sck]

# The byte clock starts at the receiver macro, whose Liberty launches RX_* and CLK_ACTIVE from this pin.
create_clock -name clk_byte -period 12.5 [get_pins u_dphy/BYTE_CLK]

# The forwarded clock leaves through a DDR cell like the data, so its edges follow clk_host through the cell's mux.
create_generated_clock -name vid_clk -source [get_ports clk_host] -combinational [get_ports vid_clk]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_byte]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_host vid_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In functional mode the clock muxes pass the functional clocks and every scan flop loads its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# SPI, MODE 0
# The budgets count from the SCK edge at its pin, as the host sees them.
# MOSI and chip select are set up 10 ns before the rising SCK edge and held 5 ns after it.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -max 40.0 $spi_inputs
set_input_delay -clock clk_spi -min 5.0 $spi_inputs

# Chip select falls at least 10 ns before the first rising SCK edge of a frame, and SCK idles low
# before it, so the falling-edge flops first see their clear released at the falling edge after that.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -fall_to [get_clocks clk_spi]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -fall_to [get_clocks clk_spi]

# MISO leaves on the falling edge and is sampled 10 ns before the next rising edge.
set_output_delay -clock clk_spi -max 10.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# VIDEO OUTPUT, DDR
# Data and valids must switch within 1.0 ns of either edge of vid_clk at the pins. Each edge is
# compared with the vid_clk edge that the same clk_host edge makes (multicycle 0 for setup, -1 for hold).
set vid_outputs [get_ports {vid_data[*] vid_fval vid_lval}]
set_output_delay -clock vid_clk -max -1.0 $vid_outputs
set_output_delay -clock vid_clk -min 1.0 $vid_outputs
set_output_delay -clock vid_clk -clock_fall -max -1.0 -add_delay $vid_outputs
set_output_delay -clock vid_clk -clock_fall -min 1.0 -add_delay $vid_outputs

# The pins are timed against the forwarded clock edge that leaves with them, not the next one.
set_multicycle_path 0 -setup -rise_from [get_clocks clk_host] -rise_to [get_clocks vid_clk]
set_multicycle_path 0 -setup -fall_from [get_clocks clk_host] -fall_to [get_clocks vid_clk]
set_multicycle_path -1 -hold -rise_from [get_clocks clk_host] -rise_to [get_clocks vid_clk]
set_multicycle_path -1 -hold -fall_from [get_clocks clk_host] -fall_to [get_clocks vid_clk]

# A DDR cell's flop loads its mux input half a period before the mux selects it, so the pin
# switches on the select, which the clock-source paths above time. The flop's own path is held
# to the next forwarded-clock edge after its launch instead of the launching one.
set ddr_flops [get_cells -quiet {*u_video_out*u_ddr_*rise_data* *u_video_out*u_ddr_*fall_data*}]
set_multicycle_path 1 -setup -from $ddr_flops -to $vid_outputs
set_multicycle_path 0 -hold -from $ddr_flops -to $vid_outputs

# SCAN DATA
# scan_en is 0 in this mode, so no scan flop loads its scan input and no lockup latch passes
# data on. The scan flops' Liberty puts no condition on the scan-input checks, so the case
# analysis alone cannot remove them. A chain runs from one clock domain into another, so its
# paths keep the crossings' bound instead of the period. The chains exist only after layout
# scan insertion.
set scan_data_pins [get_pins -quiet {*/SCD scan_lockup_*/D}]
if {[llength $scan_data_pins] > 0} {
    set_max_delay 8.0 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}

# INTERRUPT
# The host takes irq as an asynchronous level through its own synchronizer.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]

# SCAN PINS
# scan_en holds every scan flop on its data input, so nothing from scan_in is loaded and scan_out
# carries nothing the host reads in this mode. The pins are only kept from taking longer than an
# asynchronous pin.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to every clock. It asserts the domain resets directly, and each domain
# releases its own through a reset synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# A two-flop synchronizer's first stage takes a bit from another clock (Gray pointers, the SPI
# request toggle, the receiver enable, the event toggles, the host reset state), so its input is
# bounded, not timed.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins *sync_stage1*/D]
set_false_path -hold -to [get_pins *sync_stage1*/D]

# A FIFO entry is read through the read pointer, which moves only after the write has passed the
# pointer synchronizers, so the entry is stable for two read clocks before it is used.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_input_fifo*storage*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells *u_input_fifo*storage*] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_output_fifo*storage*] -to [get_clocks clk_host]
set_false_path -hold -from [get_cells *u_output_fifo*storage*] -to [get_clocks clk_host]

# The SPI slave holds the request's address and data from the toggle until the next frame, and
# the register file holds the read data through the 8-cycle dummy phase before SCK samples it.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_spi_slave*req_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells *u_spi_slave*req_*] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_reg_file*rdata*] -to [get_clocks clk_spi]
set_false_path -hold -from [get_cells *u_reg_file*rdata*] -to [get_clocks clk_spi]

# The reset bits of CONTROL assert the byte and host domain resets directly, and those domains
# release them through their own reset synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells *u_reg_file*control_bits*] -to [get_clocks {clk_byte clk_host}]
set_false_path -hold -from [get_cells *u_reg_file*control_bits*] -to [get_clocks {clk_byte clk_host}]

# ENABLE and SETTLE of the receiver are static while it is disabled, and the macro has no check on them.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins {u_dphy/ENABLE u_dphy/SETTLE[*]}]
set_false_path -hold -to [get_pins {u_dphy/ENABLE u_dphy/SETTLE[*]}]
