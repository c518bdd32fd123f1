Mutant survivors of signoff-4
=============================

Signoff-4 left three mutants that no run of the testbench caught: the SPI request toggle without
its reset, an inverted clock at the lane channel's centre gate, and the frame-done term of the
video port's line start stuck at 1. Run mutants-1 (``signoff run signoff/berkane.toml --only
bench,coverage,mutants`` on 4 threads, commit ``4b830da``) judged the testbench after the work
below and took 7 minutes. Run faults-1 (``--only faults``, commit ``575a207``) took 3 minutes.
The RTL is unchanged.

SPI request toggle
------------------

The chip reset clears the request toggle in the SPI domain and both flops of its crossing in the
core domain, all without a clock. Without the toggle's reset the two sides disagree after a
reset that follows an odd count of accesses. With clk_core running the core then makes one read
of ID, which leaves no trace. With clk_core stopped the first write after the reset flips the
toggle back to the level the core holds, and the write is lost.

The interface specification now gives this case. One write before clk_core starts takes effect
at the sixth rising edge of clk_core, which a probe in the simulator confirmed. A second access
before the clock starts cancels the first and a read returns an old value, which a user would
not expect, so the host must start clk_core before any further access (Design review,
finding 13). The new run test=cold_start resets the chip twice with clk_core stopped and writes
FILTER before the clock starts. The mutant now fails it::

   0,all,caught,test=cold_start,rtl/spi_slave.v:55: u_core.u_spi_slave.req_toggle is never reset
   BENCH FAIL FILTER written before clk_core started, pass 0: register 0x0005 reads 0x0000ff04,
   expected 0x00004002 (at 14.676 us)

The reference model has no SPI part and is unchanged.

Centre clock gate and frame-done term
-------------------------------------

Neither survivor changes a pin in any run, for the reasons in findings 14 and 15 of the design
review. The centre registers load the same values half a cycle early and are read four cycles
later. The frame-done term matters only for a line pixel behind a frame's last word in the
output FIFO, which the output queue never sends. A build of the video port with the term stuck
at 1 passed the workload and the error and reset runs with whole frames.

The frame-done mutant would show at the pins only as taps on vid_data while vid_lval is low,
which the testbench did not look at. Every run now checks that vid_data is 0 outside a line. A
planted fault that holds the taps after a line passes the old testbench and fails the new one,
and the faults check catches it with test=workload::

   video_data_outside_line: caught by bench:run/test=workload: BENCH FAIL vid_data is 0x1a6
   while vid_lval is low (at 489.940 us)

Column-sum store
----------------

No mutant lies in colsum_store, which holds the four column-sum SRAMs and more flops than any
other unit (2,824 in the release-1.0 synthesis). Its word registers sit behind clock gates and
load from the SRAM read registers, which switch on the same edge of the ungated clock. The
mutants check simulates a copy of the design without delays, in which the gated clock comes
after those registers have switched and the word registers load the next word, so every run of
that copy failed before any mutant was in. The sign-off configuration therefore keeps
colsum_store as written (``[[mutants.keep]]``), and the report of mutants-1 notes it::

   no mutant inside colsum_store: its gated word registers load from flops of the ungated clock,
   which a delay-free copy races

The 29 of 30 and 19 of 20 below cover the rest of the design. The column sums are exercised only
by the bench runs whose frames leave the video port. In each of them the testbench compares all
four taps of every output pixel with the expected output that the reference model wrote into the
committed cases, and fails on any mismatch outside the window of a reset. Only test=workload
sends whole frames. The other runs end each frame after its first rows, as the sign-off runs
them.

================  ===========  =================================================
run               case         pixels compared
================  ===========  =================================================
test=workload     workload     two whole frames
test=borders      borders      first rows of one frame
test=zero_weight  zero_weight  first rows of one frame
test=errors       workload     first rows of each frame
test=spi_tables   workload     first rows of one frame
test=slow_link    defaults     first rows of one frame
test=reset_rx     defaults     rows before the receiver reset, then the next frame
test=reset_core   defaults     rows before the core reset, then the next frame
test=reset_out    defaults     rows before the output reset, then the next frame
test=test_mode    defaults     first rows of one frame in scan capture
================  ===========  =================================================

Results
-------

=====================  ===============  ========================
item                   signoff-4        mutants-1 and faults-1
=====================  ===============  ========================
bench runs passing     11 of 11         12 of 12
mutants, all           28 of 30         29 of 30
mutants, control       19 of 20         19 of 20
lines covered          99.4%            99.4% (1014 of 1020)
branches covered       98.7%            98.7% (473 of 479)
planted faults caught  6 of 6           7 of 7
=====================  ===============  ========================

The twelve runs take 25.3 s of simulation together, of which test=cold_start takes 0.03 s.
Not run: gate-level simulation of the new run and the new check, which needs the synthesized
and routed netlists, and the rest of the sign-off. The second access with clk_core stopped is
not tested, because the specification does not allow it.

Release 1.1
-----------

At release 1.1's level (``berkane_eco``) the mutants check draws its mutants from the patched
RTL, so the draw is not the release's. Run function-eco1 (``signoff run
signoff/berkane_eco.toml --only lock,design,bench,coverage,mutants`` on 12 jobs, commit
``881e5a3``) caught 28 of 30 with one more proved equivalent, and 19 of 20 in control logic.
Three survive::

   16,all,survived,,rtl/clock_gate.v:10: u_core.g_lane[0].u_lane.g_gate[1].u_gate.clk inverted
      at pin CLK of u_core.u_lane_channel.u_gate_center.u_cell
   23,all,survived,,rtl/clock_mux.v:11: u_core.u_clock_mux_byte.clk_func inverted at pin A0 of
      u_core.u_clock_mux_byte.u_cell
   104,control,survived,,rtl/video_out.v:60: '!frame_done' stuck at 1, in the logic of
      u_core.u_video_out.line_start

Survivors 16 and 104 are release 1.0's two (findings 14 and 15). Survivor 23 is new to the draw,
not to the design: it inverts the byte clock, so the whole receiver runs on the falling edge of
BYTE_CLK and takes the same bytes half a cycle earlier, which no pin shows (finding 30). Run
so-eco1, the patched RTL with release 1.0's testbench, left the same three. The figure for all
modules is therefore 28 of 30 against release 1.0's 29 of 30, which falls short of release 1.0's
figure although no mutant that the release's testbench caught survives the new one. The draw
holds no mutant in the lines that the patch adds. The SPI and register-file mutants that it does
hold (the request toggle without its reset, a frame address bit stuck at 1, the write enable
stuck at 0, the CONTROL address decode stuck at 0) are caught by test=cold_start.

Coverage of the patched RTL is 99.42% of lines (1024 of 1030) and 98.76% of branches (478 of
484), against release 1.0's 99.41% and 98.75%.
