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

Draws of seeds 2 and 3
----------------------

The mutants check was repeated with ``--seed 2`` and ``--seed 3`` at both levels, on the
testbench of commit ``536db91``, to see what other draws leave alive. Each draw fell short of
the bar for all modules and passed the one for control logic:

=========  ===========  ============  =============  ==============
level      seed         all modules   control logic  survivor kinds
=========  ===========  ============  =============  ==============
berkane    2            23 of 30      15 of 20       12
berkane    3            22 of 30      16 of 20       12
ECO        2            24 of 30      15 of 20       11
ECO        3            22 of 30      16 of 20       12
=========  ===========  ============  =============  ==============

The two levels drew the same kinds, apart from the old-frame guard of the line store, which only
the ECO's seed 2 drew. We read the RTL around each survivor against the interface
specification. Four kinds change a pin in legal use and pointed at gaps in the testbench. Three
runs were extended for them, and no run was added.

New checks
~~~~~~~~~~

* test=workload sends a 241st line in the first frame. STATUS must then show extra_line, and
  the second frame must still leave the output whole (Errors, a 241st line).
* test=errors puts CRC errors on rows 20 to 31 as well as row 9. CRC_ROWS0 then has its upper
  twelve bits set, and with ID and the tables every bit of the SPI read data is seen at 1.
  CRC_COUNT and the CRC_ROWS words are now derived from the rows that carry a CRC error.
* test=errors ends with a two-bit header error outside a frame. It must set header_error and
  nothing else (Errors), first alone and then while STATUS is read. A read returns the register
  as it was when the read took effect, at most five core cycles after its 16th SCK edge, and its
  data is loaded at the 24th falling edge (SPI). The first error measures its delay to irq, and
  the second is timed for the middle of that interval. The run fails if irq
  rises outside it, because the check would then prove nothing.
* test=cold_start makes two writes back to back with clk_core at 12.5 MHz. A write takes effect
  up to five core cycles (400 ns at this clock) after its 48th SCK edge, so the next frame starts
  while the first write is still crossing. The clock changes its period at a falling edge
  between frames, and both registers are read back at 115 MHz.

The new checks fail with the mutants below, all built and run as the mutants check does, with
this testbench and ``+signoff_mutant=N``::

   berkane seed 2, mutant 11, event 7 (extra_line) synchronizer stuck at 0, test=workload:
   BENCH FAIL STATUS after the workload frames: register 0x0003 reads 0x00000400, expected
   0x00000600 (at 18001.675 us)

   berkane seed 3, mutant 2, rdata[27] stuck at 0, test=errors:
   BENCH FAIL CRC_ROWS0: register 0x0010 reads 0xf7f00200, expected 0xfff00200 (at 1586.607 us)

   berkane seed 3, mutant 100, read_access stuck at 1 as the condition of rdata, test=errors:
   BENCH FAIL a read of STATUS returns 0x00000004, with header_error set 239.7 ns after its 16th
   SCK edge (at 4889.559 us)

   berkane seed 2, mutant 104, the write condition of req_addr stuck at 1, test=cold_start:
   BENCH FAIL FILTER, first of two writes back to back with clk_core at 12.5 MHz: register
   0x0005 reads 0x0000c109, expected 0x00002a06 (at 46.400 us)

Mutant 109 of seed 2 is the same kind as mutant 100 of seed 3. At the ECO level the same kinds
fail with the same lines (mutant 11 of seed 2, mutants 2 and 100 of seed 3, mutant 109 of seed
2). The
write condition of req_addr (mutant 106 of the ECO's seed 2) passes there, for the reason in the
next table. With no mutant every changed run passes at both levels.

Survivors that no pin shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Numbers are those of the release level, and seed 2 unless marked s3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - reason
   * - 2, and 0 s3: first stage of the input domain's reset synchronizer stuck at 1 or without
       its reset
     - The read side of the input FIFO and the event synchronizers leave reset one core edge
       early. Their reset is released together with the byte domain's, which needs two byte
       clocks to leave reset and several more before a word or an event toggle can reach the
       FIFO, so the read side only finds it empty one cycle longer. After a CONTROL write the
       interface gives the release only within five core cycles. In test mode the synchronizer
       is bypassed.
   * - 11 s3: first stage of event 4 (overflow) synchronizer without its reset
     - The stage samples the receiver's toggle at every core edge, and the toggle is held at 0
       by the same reset. It is 0 by the time the second stage leaves reset, two core edges
       after the release, also when clk_core was stopped through a chip reset.
   * - 7: req_write without its reset; 3 s3: the receiver's header_low without its reset;
       25: the input FIFO's storage without its reset
     - Each is loaded before every use. req_write is loaded at the SCK edge that flips the
       request toggle, and a chip reset clears both sides of the toggle's crossing. header_low
       is loaded by the burst start that opens the header state. A FIFO word is read only
       behind the synchronized write pointer.
   * - 104 at the ECO level (106): the write condition of req_addr stuck at 1
     - The port then loads req_addr at every SCK edge, but only while no access is held. The
       core copies the address in the cycle of its acknowledge, and the port sees that
       acknowledge before it changes req_addr again. Every request loads the address afresh at
       its own toggle edge. In release 1.0 nothing holds it, and test=cold_start catches it.
   * - 0: offset range test of lane 0 stuck at 1 in active4
     - For lane 0 every cycle of the 13-cycle slot carries an offset (2c at most 24), and the
       slot phase counts 0 to 12 from reset, so the term is 1 whenever it is used.
   * - 8: rise half of the vid_clk DDR cell stuck at 1
     - The flop loads the constant 1 at every falling edge of clk_host. It differs only before
       the first edge after power-up, which no run may judge because gate-level runs start from
       random values.
   * - 9: bit 14 of the frame number inverted in the frame-start word
     - The frame number goes into the input FIFO with the frame start, and the core reads only
       the word's kind. No pin or register carries the frame number.
   * - 93 and 21 s3: line buffer read enable held during writes, and mask bit 40 held in pixel
       writes; 100, 102 and 93 s3: a line buffer enabled in its idle cycles
     - Reads that no output uses, and data that no output uses. A buffer's read register is taken
       by the window at its shift and by the output queue's two-entry stage, each exactly two
       cycles after its own access. The write-through and the idle reads change the register
       only after that. Bit 40 of a line word is never read, because the window takes bits 0 to
       39 and the queue reads only words 320 to 511.
   * - 32 at the ECO level: the old-frame guard of the line store stuck at rows below 3; 103 s3:
       the engine term of a new frame's writes stuck at 1
     - Both differ only while a new frame's rows are written and the previous frame's last
       passes still run. The filtered frame leaves about three line periods after its last
       line, and the interface requires frame blanking of at least four line periods, so these
       passes end before the new frame's first rows are written. The workload's two frames run
       at that minimum blanking.
   * - 9 s3: bit 5 of read_pass stuck at 0 in read_exists
     - Only read_pass 243, one past the last pass, compares differently. It is reached after pass
       242 has read row 239 to its end, when every row is written or a new frame's start holds
       the rows-written term at 1, so readiness does not change.
   * - 31 s3: pixel_accept stuck at 1 in the count of pixels inside the VST
     - The count then runs through 0 to 3, so start, line-status and abort words wait up to three
       cycles more and can pass a pixel still in the VST. A frame start is taken at least four
       cycles after the abort or status word ahead of it, and the pixel's write comes two cycles
       after its pop, so every pixel is written before the next frame's counters are cleared.
   * - 104 s3: the first term of 'queue_read & queue_read_grant' stuck at 1
     - The line store's grant already contains queue_read, so the expression is unchanged. The
       proof cuts the instance and cannot see it.
   * - 24 s3: byte clock inverted at the clock mux
     - Design review, finding 30.

Run times and results
~~~~~~~~~~~~~~~~~~~~~

We timed each changed run with and without the change, both builds side by side on the same
machine load as the mutants check builds them, with no mutant on. The wall times vary with the
machine's load by about 10%, and the simulated times do not.

================  =========  ==================  ==================
run               level      simulated (us)      wall (s)
================  =========  ==================  ==================
test=workload     berkane    17,970 to 18,010    22.4 to 21.9
test=errors       berkane    4,336 to 4,900      5.7 to 6.1
test=cold_start   berkane    41 to 52            0.09 to 0.10
test=workload     ECO        17,970 to 18,010    22.7 to 23.1
test=errors       ECO        4,336 to 4,898      5.3 to 6.0
test=cold_start   ECO        207 to 218          0.25 to 0.26
================  =========  ==================  ==================

The sign-off's lock, design, bench and coverage checks pass at both levels on commit
``ae31516``:

==========  ==============  ===============  ==================  ============
level       bench           lines            branches            simulation
==========  ==============  ===============  ==================  ============
berkane     12 of 12 runs   99.41% (1014)    98.75% (473)        34.9 s
ECO         12 of 12 runs   99.42% (1024)    98.76% (478)        29.9 s
==========  ==============  ===============  ==================  ============

The release level's 34.9 s was measured under a heavier load than the ECO's 29.9 s, against
28.6 s for the unchanged testbench. The added simulated time is 0.6 ms of about 30 ms. The
three testbench faults apply to the new testbench without offset, and the ECO patch applies
with its testbench hunks regenerated.

Runs function-b3 and function-eco3 (commit ``19da671``, ``--only
lock,design,bench,coverage,gatesim,mutants,faults`` on 4 jobs) then judged the merged testbench
at both levels. Both passed all seven checks. Gate-level runs passed on both netlists (24 of 24),
and the seven planted faults were caught. The default draw was unchanged at 29 of 30 and 28 of 30,
with the same survivors. The draws of seeds 2 and 3 were repeated on the same commit with 2 jobs
each:

=========  ====  ===========================  ===========================
level      seed  all modules, before / after  control logic, before / after
=========  ====  ===========================  ===========================
berkane    1     29 / 29 of 30                19 / 19 of 20
berkane    2     23 / 24 of 30                15 / 17 of 20
berkane    3     22 / 23 of 30                16 / 17 of 20
ECO        1     28 / 28 of 30                19 / 19 of 20
ECO        2     24 / 25 of 30                15 / 16 of 20
ECO        3     22 / 23 of 30                16 / 17 of 20
=========  ====  ===========================  ===========================

Over the three draws the two levels now catch the same count, 76 of 90 in all modules, and 53 and
52 of 60 in control logic. The ECO's shortfall in control logic is the write condition of
req_addr, which the held access makes invisible. Seeds 2 and 3 stay under the bar for all
modules, because every survivor left is one of the kinds in the table above that no pin shows.
The sign-off judges the default draw, and these figures are a review of the testbench only.

Release 2.1
-----------

Run berkane3-eco-close-1 (function part, ``--only lock,design,bench,coverage,mutants,gatesim,faults``)
judged release 2.1's copy with its patch, the twelve runs in design.json and the four new runs
as a second bench. The default draw catches 28 of 30 in all modules and 18 of 20 in control
logic. Three survivors are release 2.0's: the inverted clock on a lane's centre gate, the byte
clock inverted at its mux and the frame-done term of video_out (findings 14, 15 and 30). The
fourth is new and comes from release 2.1's own change:

================================================  ================================================
survivor                                          why no run can show it
================================================  ================================================
csi_rx.v:313, start_accept stuck at 1 as the      The receiver now loads frame_number under its own
condition of ``frame_number <= word_count``       condition, apart from start_pending. The number
                                                  travels only in the low 16 bits of a frame-start
                                                  word through the input FIFO, and frame_control
                                                  reads nothing of a start word but its kind, so no
                                                  pin or register shows it.
================================================  ================================================

The mutant analysis did not prove it equivalent within its time, so it stays a survivor. The
bench cannot catch it while the frame number has no reader, and the design is left as it is.

Release 2.2
-----------

Run berkane3-lp-function-1 (``--only design,bench,coverage,mutants``, working checkout at the
first commit of release 2.2's patch) judged release 2.2's copy with release 2.1's sixteen runs.
The run without a mutant passed, so no gated register raced in the check's copy without delays,
and no module joined colsum_store outside the draw. The new RTL moved the default draw: it
catches 26 of 30 in all modules, at the bar of 26, and 18 of 20 in control logic. Two of the
survivors are release 2.0's (the inverted clock on a lane's centre gate, the byte clock at its
mux), and the control draw keeps release 2.1's two (video_out's frame-done term and the frame
number's load). Two are new in the draw:

================================================  ================================================
survivor                                          why no run can show it
================================================  ================================================
sram_512x64.v:45, ``en`` stuck at 1 in            The read register's gate then opens in every
``en & ~we`` (line buffer 7)                      cycle without a write, as release 2.1's register
                                                  was clocked in every cycle. The macro holds its
                                                  output through idle cycles, so the register loads
                                                  the value it holds and no pin changes (design
                                                  review, finding 42).
csi_rx.v:289, ``abort_cause[0]`` stuck at 0       The cause travels in the low bits of an abort
                                                  word through the input FIFO, and frame_control
                                                  reads nothing of an abort word but its kind, so
                                                  no pin or register shows it. Release 2.1's draw
                                                  did not hold this mutant.
================================================  ================================================

Release 2.2's testbench is release 2.1's, unchanged, so no new run was added for either.

Release 2.3
-----------

Run lp23-function-1 (``--only lock,design,bench,coverage,mutants,gatesim,faults``, working
checkout with the frame control's mend and the run test=abort_after_frame) judged release 2.3's
copy with seventeen runs. The mend moved the draw again: it catches 27 of 30 in all modules, one
above the bar of 26, and 18 of 20 in control logic. The mutant analysis proved ``abort_cause[0]``
stuck at 0 equivalent in this draw, so it no longer counts as a survivor. The three survivors of
all modules (the read strobe's ``en`` stuck at 1 in line buffer 7, the inverted clock on a lane's
centre gate, the byte clock at its mux) and the two of control logic (video_out's frame-done term
and the frame number's load) are the ones described above, and no run was added for them.
