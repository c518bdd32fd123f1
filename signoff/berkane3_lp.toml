# Release 2.3: release 2.1's function on the three-lane part, with clock gates on the registers that
# hold most cycles and the frame control's mend for the abort of a pending frame
include = "signoff/berkane3_lp.limits.toml"
name = "berkane3_lp"
design = "build/berkane3_lp/design.json"
patience = 4

[files]
synth = "build/berkane3_lp/synth/berkane_chip.v"
def = "build/berkane3_lp/flow/eco.def"
gds = "build/berkane3_lp/flow/berkane_chip.gds"

# The runs of findings 37, 38, 39, 41 and 47 (design review). The bench takes twelve runs at most,
# and release 1.1's twelve stay in design.json, so these are a second bench of the same top and the
# same testbench file; they count for coverage and mutants.
[[extra_bench]]
top = "berkane_tb"
files = ["build/berkane3_lp/src/tb/dphy_feed.sv", "build/berkane3_lp/src/tb/berkane_tb.sv"]
plusargs = ["+test=reset_out_gap", "+test=burst_packets", "+test=reset_rx_disabled", "+test=core_clock_stop", "+test=abort_after_frame"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/berkane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/berkane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "berkane_bondpad_70"
lef = "views/bondpad/berkane_bondpad_70.lef"
gds = "views/bondpad/berkane_bondpad_70.gds"
netlist = "views/bondpad/berkane_bondpad_70.cdl"
lib = { slow = "views/bondpad/berkane_bondpad_70_slow_1p08V_125C.lib", typical = "views/bondpad/berkane_bondpad_70_typ_1p20V_25C.lib", fast = "views/bondpad/berkane_bondpad_70_fast_1p32V_m40C.lib" }
model = ["views/bondpad/berkane_bondpad_70.v"]

[[macro]]
name = "sg13g2_IOPad*"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "dphy_rx"
lef = "views/dphy_rx/dphy_rx.lef"
lib = { slow = "views/dphy_rx/dphy_rx_slow_1p08V_125C.lib", typical = "views/dphy_rx/dphy_rx_typ_1p20V_25C.lib", fast = "views/dphy_rx/dphy_rx_fast_1p32V_m40C.lib" }
model = ["views/dphy_rx/dphy_rx_model.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[inserted]]
hold = {}
ports = []
stage = "layout"
reason = "64 groups of spare cells (spare_*: two NAND2, two NOR2, an inverter, a MUX2, a buffer and a scan flop, with three tie cells) are placed by the layout flow for fixes in metal alone; their inputs are tied low and their outputs are open, and the flops stay out of the scan chains"

[[timing.analog_port]]
name = ["dphy_*"]
reason = "the D-PHY's lanes, bias resistor and analog supply pass the pads to the macro untimed"

# The output pads' Liberty limits (1.2 ns, 2.1 to 2.6 pF) lie below the 10 pF board load, which
# their delay tables reach.
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad", "u_pad_vid_data_0/pad", "u_pad_vid_data_1/pad", "u_pad_vid_data_2/pad", "u_pad_vid_data_3/pad", "u_pad_vid_data_4/pad", "u_pad_vid_data_5/pad", "u_pad_vid_data_6/pad", "u_pad_vid_data_7/pad", "u_pad_vid_data_8/pad", "u_pad_vid_data_9/pad", "u_pad_vid_data_10/pad", "u_pad_vid_data_11/pad", "u_pad_vid_clk/pad", "u_pad_vid_fval/pad", "u_pad_vid_lval/pad"]
reason = "the pads' outer pins drive the board's 10 pF, inside their tables' range and above their stated limits"

# CROSSINGS
# The SPI frame logic is cleared by the chip reset and by chip select. Released by the reset
# while chip select is high, the clear stays on until chip select falls, at least 10 ns before
# the first SCK edge, and SCK does not run while the chip is held in reset.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.frame_addr", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.read_frame", "u_core.u_spi_slave.refused", "u_core.u_spi_slave.busy_out"]
reason = "the SPI clear is released by chip select, which is timed against SCK; the reset alone releases nothing while SCK idles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.control_bits"]
to = ["u_core.u_reset_config.sync_stage1", "u_core.u_reset_config.sync_stage2", "u_core.u_reset_core.sync_stage1", "u_core.u_reset_core.sync_stage2", "u_core.u_reset_byte.sync_stage1", "u_core.u_reset_byte.sync_stage2", "u_core.u_reset_input.sync_stage1", "u_core.u_reset_input.sync_stage2", "u_core.u_reset_host.sync_stage1", "u_core.u_reset_host.sync_stage2", "u_core.u_reset_output.sync_stage1", "u_core.u_reset_output.sync_stage2", "u_core.u_reset_spi.sync_stage1", "u_core.u_reset_spi.sync_stage2"]
reason = "the chip reset and the CONTROL reset bits assert each domain reset directly, and each domain releases it through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_csi_rx.event_toggle", "u_core.u_input_fifo.u_gray_fifo.rd_gray", "u_core.u_input_fifo.u_gray_fifo.wr_gray", "u_core.u_output_fifo.u_gray_fifo.rd_gray", "u_core.u_output_fifo.u_gray_fifo.wr_gray", "u_core.u_reg_file.control_bits", "u_core.u_spi_slave.req_toggle", "u_core.u_reg_file.toggle_seen", "u_core.u_reset_host.sync_stage2"]
reason = "Gray FIFO pointers, the receiver's event toggles, the SPI request toggle and its acknowledge, the receiver enable and the host domain's reset state, each through a two-flop synchronizer; SCK runs only inside frames, and the acknowledge is used at a frame's 16th edge, after 14 edges of that frame have sampled it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_fifo.u_gray_fifo.storage", "u_core.u_output_fifo.u_gray_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer, so a word is stable for two read clocks before it is used"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
reason = "the request's kind, address and data are held from the request toggle until the core's acknowledge and loaded after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.rdata"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "the register file settles the read data within a few core clocks of the synchronized request, and SCK loads it eight clocks (400 ns) after the request; the testbench reads every table back over SPI"

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The column-sum word registers sit behind clock gates and load from the SRAM read registers,
# which switch on the same edge. The Yosys form has no delays, so there the gated clock comes
# after those registers have switched and loads the next word.
[[mutants.keep]]
module = "colsum_store"
reason = "its gated word registers load from flops of the ungated clock, which a delay-free copy races"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# FAULTS
# The release's faults, planted in release 2.1's copy of the RTL and testbench. Each breaks the
# order that a timing exception of mode func rests on, and the check written for that order is
# the first to fail. The DDR cells are watched by the project's own check,
# because the sign-off bench may not look inside the design.
[[fault]]
patch = "build/berkane3_lp/faults/spi_sck_early.patch"
fails = "bench"

[[fault]]
patch = "build/berkane3_lp/faults/spi_sck_high_at_select.patch"
fails = "bench"

[[fault]]
patch = "build/berkane3_lp/faults/video_pin_late.patch"
fails = "bench"

[[fault]]
patch = "build/berkane3_lp/faults/ddr_rise_on_rising_edge.patch"
command = "make b3lp-ddr-order-check"
says = "rise_data changed while clk was high"

[[fault]]
patch = "build/berkane3_lp/faults/ddr_fall_on_falling_edge.patch"
command = "make b3lp-ddr-order-check"
says = "fall_data changed while clk was low"

[[fault]]
patch = "build/berkane3_lp/faults/scan_en_pulse.patch"
fails = "bench"

# The video port must hold vid_data at 0 outside a line, which only the testbench's pin check
# sees.
[[fault]]
patch = "build/berkane3_lp/faults/video_data_outside_line.patch"
fails = "bench"

# Release 2.2's clock gates, each held closed: the bench must see the weight table keep its reset
# entries after a write, and the SRAM read registers keep their start values.
[[fault]]
patch = "build/berkane3_lp/faults/table_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "build/berkane3_lp/faults/read_gate_closed.patch"
fails = "bench"

# The frame control without its mend: the run of the abort after a whole frame must see that
# frame stall. The run is one of the extra bench's, so the project's own check runs it.
[[fault]]
patch = "build/berkane3_lp/faults/pending_abort_unmended.patch"
command = "make b3lp-abort-check"
says = "BENCH FAIL frame before an early frame end"
