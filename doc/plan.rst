BERKANE-NLM plan
================

BERKANE-NLM sits between a 320 x 240 four-tap iToF sensor and the camera host. It receives
CSI-2 RAW12 lines over a two-lane D-PHY, filters each tap with non-local means (3 x 3 patches,
5 x 5 search window, one patch distance shared by the four taps) and sends the filtered 12-bit
taps to the host on a DDR port with a forwarded clock. Control is a mode 0 SPI slave.

The chip is built in IHP SG13G2 for 115 MHz (8.695 ns) at the slow corner. It contains twelve
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, a ring of the kit's sg13g2_io pads and the analog team's
D-PHY receiver as a black box. It is signed off flat as one level, ``berkane``. The top module
``berkane_chip`` holds the pads, the D-PHY (``u_dphy``) and ``berkane_core`` (``u_core``).

Pins, registers, error outcomes and the bit-exact filter function are specified in the
interface specification (BERKANE-NLM interface). This document covers how the design meets
them. The reference model computes the same function with the same column-sum recurrence and
border rules as the hardware.

Rates
-----

Each candidate lane handles one of the 25 search offsets a cycle, so the core filters one
pixel per slot of S = ceil(25 / LANES) core cycles. LANES is a parameter of ``berkane_core``
(2 to 4) and the LANES register reports it with S. The chip is built with LANES = 2, so S = 13.

=====  ==  ========  ==============  ============================
LANES  S   slot      pixel rate      line period (320 x S cycles)
=====  ==  ========  ==============  ============================
2      13  113.0 ns  8.85 Mpixel/s   36.17 us
3      9   78.3 ns   12.78 Mpixel/s  25.04 us
4      7   60.9 ns   16.43 Mpixel/s  19.48 us
=====  ==  ========  ==============  ============================

The application needs 320 x 240 pixels x 2 modulation frequencies x 50 depth frames/s =
7.68 Mpixel/s before blanking. Every accepted lane count meets it. At LANES = 2 the core gives
1000 / (8.695 x 13) = 8.85 Mpixel/s, a margin of 15%.

The lane count was to be set within 2 to 4 to come nearest the requirements' estimate of about
31,000 cells. The first synthesis gave more than twice that at every value (69,013, 75,917 and
81,598 cells for 2, 3 and 4 lanes), so the smallest count was taken and the planned size was
corrected from the design (see Size).

The link is faster than the core. Each lane carries up to 640 Mb/s, one byte per byte clock at
80 MHz (12.5 ns). A pixel is 48 bits, six bytes over two lanes, so the link delivers at most
one pixel every 3 byte clocks (37.5 ns, 4.3 core cycles). A line packet has a 4-byte header,
1920 payload bytes and a 2-byte CRC, 1926 bytes in 963 byte clocks, so its burst lasts
12.04 us. At LANES = 2 the core needs 36.17 us for the same line, so a line arrives three
times as fast as it is filtered and the line store absorbs the difference.

The sensor must keep two rules:

* the line period is at least 320 x S core cycles (36.17 us at LANES = 2)
* the frame blanking is at least four line periods

Data path
---------

Pixels pass these units in this order, and ``frame_control`` schedules the core's share. The
domains byte, core and host are those of clk_byte, clk_core and clk_host.

==================  ======  ==========================================================
unit                domain  function
==================  ======  ==========================================================
``csi_rx``          byte    CSI-2 packet receiver, RAW12 unpack, frame state
``u_input_fifo``    both    8 x 50-bit Gray-pointer FIFO to the core
``vst``             core    12-bit to 10-bit variance-stabilizing table, 2 cycles
``line_store``      core    eight line buffers, output line queue in their upper words
``patch_window``    core    8 rows x 6 columns of stabilized pixels around the center
``candidate_lane``  core    LANES copies, distances, column-sum update, weighted taps
``colsum_store``    core    column sums of the 24 non-center offsets in four SRAMs
``weight_table``    core    64 x 8-bit exponent table, one read per lane a cycle
``lane_channel``    core    sum of the lanes' weights and weighted taps
``nlm_normalize``   core    accumulators and rounded division
``ivst``            core    10-bit to 12-bit inverse table, one tap a cycle, 5 cycles
``u_output_fifo``   both    8 x 50-bit Gray-pointer FIFO to the host clock
``video_out``       host    DDR output with vid_fval, vid_lval and vid_clk
``frame_control``   core    passes, slot issue, frame start and abort
==================  ======  ==========================================================

Receive
~~~~~~~

``csi_rx`` takes the D-PHY's two byte lanes on the falling edge of the byte clock, next to the
macro pins, and retimes them on the rising edge (see Byte-clock capture). It checks the header
ECC (one bit corrected, two bits flagged) and the payload CRC-16, unpacks RAW12 and groups four
taps into a 48-bit pixel. Only frame start, frame end and RAW12 packets on virtual channel 0 are
taken. Other data types and channels are ignored.

The receiver writes four kinds of FIFO word, a 2-bit kind above 48 data bits:

* 0, a pixel
* 1, a frame start, with the frame number in bits 15:0
* 2, a line status after the line's CRC (bit 0 CRC error, bit 1 set on the 240th line)
* 3, an abort, with the cause in bits 3:0

The line status is written four byte clocks after the last payload pair. A packet is dropped
only for faults known from its header, before any pixel reaches the core. A CRC error is known
only after the core has used the line, so its pixels are kept and the line status carries the
flag. Each receiver event toggles one of eight bits, which the core synchronizes and turns
into STATUS bits.

Input FIFO and vst
~~~~~~~~~~~~~~~~~~

The input FIFO holds 8 words. The core pops a pixel into ``vst``, which maps each tap through
the 32-segment piecewise-linear table (kept in flops) in two cycles, four taps in parallel. The
stabilized 40-bit pixel is written into the filling line buffer.

The write guard checks that the window has read the column that the pixel replaces. It is
registered, so a pop uses it one cycle old. To keep that safe the cycle after a pop is skipped.
The core therefore pops at most every other cycle, which still allows about five pops a slot at
LANES = 2 against the link's three.

Line store and window
~~~~~~~~~~~~~~~~~~~~~

Row r of the image is kept in line buffer r mod 8, one word per column. While the core filters
center row y the buffers hold rows y-4 to y+3. Eight rows are needed because the column-sum update
subtracts the distance of row y-2, whose candidates reach row y-4, and adds that of row y+1,
whose candidates reach row y+3. Row y+3 may still be arriving, and the core trails its write
pointer. Row y+4 is written into the buffer of row y-4 only after the pass over center row y
has read that column.

``patch_window`` registers 8 rows of the columns x-2 to x+3 and shifts in one column a slot. In
slot x the window reads column clamp(x+3) from all eight buffers. The buffer select per row
applies the row clamp at the top and bottom of the image. In slots 317 to 319 the clamped
column needs no new read, and those read cycles preload columns 0 to 2 of the next row. Column
x-2 only feeds the weighted taps, so it is kept for the five tap rows alone.

The buffers are read in the read phase of every slot time while a frame runs or waits, whether
or not that slot is issued, so that the buffer enables do not wait for the issue decision. A
read that no slot takes is never shifted into the window.

Candidate lanes
~~~~~~~~~~~~~~~

Offsets are numbered k = 0 to 24 with (dx, dy) = (k mod 5 - 2, k / 5 - 2), and k = 12 is the
center. Lane l handles offset k = c x LANES + l in cycle c of a slot, and idles where k > 24.
For offset k at center (x, y) a lane:

* computes the new and the old distance terms e(x+1, y+1) and e(x+1, y-2), each the sum over
  the four taps of the squared difference, clipped to 14 bits
* updates C(x+1) = C(x+1) + e_new - e_old
* forms D = C(x-1) + C(x) + C(x+1)
* looks up the weight and multiplies the four taps v(x+dx, y+dy) by it

The center offset has D = 0 and no column sum, and its weight is FILTER.center_weight.
Three clipped terms fit 16 bits (3 x 16,383 = 49,149), so a column sum fits one 16-bit field
and D fits 18 bits. The update is exact in 16-bit arithmetic, because the true column sum is
always in range and any wrap of the intermediate sum cancels.

Weights and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

``weight_table`` reads entry min(D >> dist_shift, 63) for each lane in each cycle and registers
the weight one cycle later. The table is 64 x 8 bits in flops. ``lane_channel`` adds the lanes'
weights and weighted taps before they reach the accumulators, so the accumulators take one sum
per tap instead of one per lane.

dist_shift and center_weight would otherwise cross the die from the register file. The weight
table and the center lane each keep a registered copy, so a FILTER write takes effect one core
cycle after the register changes.

``nlm_normalize`` accumulates SW = sum of w (at most 25 x 255 = 6,375, 13 bits) and, per tap,
SV = sum of w x v (at most 6,375 x 1,023, 23 bits). Four radix-4 dividers share the divisor
2 SW and compute floor((2 SV + SW) / (2 SW)) in five steps. Each step compares the partial
remainder with the divisor, twice and three times the divisor side by side, instead of two
restoring subtractions in series. The result is valid 7 cycles after the slot's last
accumulation, and a new slot can end every 6 cycles at the earliest, which the shortest slot
(7 cycles) respects. When SW is 0 the center pixel's stabilized taps are passed on.

``ivst`` maps the four 10-bit results back to 12 bits one tap a cycle, through one table read
and one multiplier, and delivers the pixel 5 cycles after its input. Its inputs must be at least
4 cycles apart, which every slot length (7 to 13 cycles) keeps.

Output
~~~~~~

Filtered pixels enter the output line queue in the line buffers. A line is released to the
output FIFO only once all its 320 pixels are in the queue, and then at one pixel per 4 core
cycles or faster (34.8 ns a pixel against the 40 ns that the port takes). ``video_out`` starts a
line once four words wait in the FIFO, so the FIFO does not run dry within a line. A pixel takes
two host cycles, one tap on each edge of vid_clk (tap 0 and tap 1 in the first cycle, tap 2 and
tap 3 in the second). vid_lval is high for 640 host cycles a line, and vid_fval spans the
frame's lines.

The output FIFO word kinds are 0 for a pixel, 1 for the first pixel of a frame, 2 for the last
pixel of a frame and 3 for a frame closed early, which carries no pixel.

The output FIFO holds 8 entries. That covers the start threshold of four words and the pointer
round trip, because the core refills it faster than the port drains it.

Each of the 15 east pads has a DDR cell placed at the pad, with two flops and a kit mux selected
by clk_host. Each half is loaded half a period before the mux selects it: the rise half from a
falling-edge flop, the fall half from a rising-edge flop. The pad therefore switches on the mux
select alone. vid_clk leaves through an identical cell whose inputs are 1 and 0, so data and
clock switch on the same clk_host edges.

Memory organization
-------------------

===============================  ==========  ==================================================
memory                           words used  contents
===============================  ==========  ==================================================
line buffer b, words 0 to 319    8 x 320     row r with r mod 8 = b, four 10-bit taps (40 of 64
                                             bits, bits 63:40 write-masked)
line buffer b, words 320 to 511  8 x 192     output line queue, 48-bit filtered pixels
column-sum SRAM 0 to 3           4 x 480     six offsets each, an 80-word ring per offset, four
                                             16-bit columns a word
===============================  ==========  ==================================================

Output pixel j of the queue ring (0 to 1535) is kept in buffer j mod 8, word 320 + j / 8. The
queue holds 8 x 192 = 1,536 pixels, 4.8 lines. A line leaves the port in 320 x 40 ns = 12.8 us,
about a third of the line period at LANES = 2, so in normal operation the queue holds the line
being filled and at most one line leaving.

Each offset's 320 columns form a ring of 320 / 4 = 80 words that runs on across rows, so a word
can hold the last columns of one row and the first of the next. Offset j of the 24 (k = j below
the center, k = j + 1 above it) is kept in column-sum SRAM j mod 4 at words 80 (j / 4) to
80 (j / 4) + 79. Its words start at the columns u with u mod 4 = (j / 4 + j) mod 4, so a quarter
of the offsets start a new word in each slot, the row change included, and no SRAM sees more
than two new words a slot. A word is read in the cycle its first column issues and written back
two cycles later, once it leaves the offset's registers. Registers per offset hold the current
word and the two previous columns.

Every SRAM takes at most one access a cycle, which the RTL asserts. The line buffers share
their cycles by these rules:

* The window read and the queue write each have a fixed cycle of the slot.
* A pixel is written two cycles after it leaves the input FIFO, behind ``vst``. The FIFO is not
  popped while that write would land on one of the two fixed cycles, nor in the cycle after a
  pop.
* A queue read takes any cycle left free on its buffer.

The link brings at most ceil(S / 4.3) pixels in a slot, so the busiest buffer sees these loads:

=====  ==  ===========  ============  ===========  ==========  =======
LANES  S   window read  pixel writes  queue write  queue read  total
=====  ==  ===========  ============  ===========  ==========  =======
2      13  1            4             1            1           7 of 13
3      9   1            3             1            1           6 of 9
4      7   1            2             1            1           5 of 7
=====  ==  ===========  ============  ===========  ==========  =======

A column-sum SRAM sees at most two reads and two write-backs a slot, 4 of 7 cycles at the
shortest slot.

The macro's clock-to-output is 6.4 ns of the 8.695 ns period at the slow corner (6.8 ns with
the placed load), so ``sram_512x64`` registers its output with no enable in front of the flop.
The register loads in every cycle. It still holds each read until the next one, because the
macro keeps its output through writes and idle cycles. The layout places each read-data flop
under its output pin. The BIST port of each macro is tied off and A_DLY is tied to 1.

Column sums and borders
-----------------------

For offset k and center row y the column sum is C_y(x) = e(x, y-1) + e(x, y) + e(x, y+1), with
rows and columns clamped to the image. The hardware keeps it by recurrence from one row pass to
the next:

* At frame start the passes over centers -2 and -1 (no output) and the pass over center 0 add
  e(y+1) to sums that start at zero, so after pass 0 the sum is e(-1) + e(0) + e(1).
* From center row 1 on, C_y(x) = C_(y-1)(x) + e(x, y+1) - e(x, y-2).

At the left and right the column sums are replicated, so D(0) = 2 C(0) + C(1) and
D(319) = C(318) + 2 C(319). Slot 319 computes no C(320) and updates the next row's C(0)
instead, so a row takes 320 x S cycles, turnover included. Only the first pass of a frame has
no previous slot 319. A priming pass (-3) runs just its slots 317 to 319 ahead of it, two to
load the window and the third to make C(0).

A frame runs 242 passes (centers -2 to 239). Pass y may issue slot x only once rows up to
clamp(y+3) and columns up to clamp(x+3) have been written. Slots 317 to 319 preload the next
row, so they also need columns 0 to 2 of row clamp(y+4). After the frame's last line the
passes over centers 237 to 239 still run, one line period each. The next frame's pass -2 waits
for that frame's row 1, so these passes need two line periods of blanking, and the four
required leave two to spare.

Schedule and the 8-cycle bound
------------------------------

A column-sum read issued in cycle t is registered at the SRAM wrapper at t+1, and that
candidate's weighted taps enter the accumulators by t+8. The bound is fixed because the window
advances every slot. Each lane is a pipeline of eight stages, one register each:

=====  ==========  ==============================================================
stage  cycle       work
=====  ==========  ==============================================================
0      t           column-sum read issued, signed tap differences
1      t+1         read word registered in the wrapper, squares of the low byte
                   and a flag for a difference of 128 or more
2      t+2         four-tap sums clipped to 14 bits, column operands registered
3      t+3         column-sum update
4      t+4         patch distance D
5      t+5         weight lookup
6      t+6         weighted taps (four 8 x 10-bit multiplies)
7      t+7         lane sum in ``lane_channel``
..     t+8         accumulators in ``nlm_normalize``
=====  ==========  ==============================================================

The RTL asserts the bound in ``lane_channel``. A square reaches the 14-bit clip exactly when
the difference is 128 or more, so stage 1 only flags that case and squares the low byte, which
is exact below it.

When input is not ready, only the issue stage waits. A slot is issued only once its pixels are
present, every later stage carries a valid bit and drains, and a clock gate closes a stage only
while its valid is low. A candidate therefore does not wait between its read and the
accumulators.

The issue decision uses a readiness flag registered one cycle earlier. That is safe because
written rows and queue room only grow in that cycle, the read position cannot move in it, and a
frame start or an abort clears the flag.

Errors and resets of the data path
----------------------------------

A line that ends short (early end of transmission, an input overflow) aborts the frame, as do
an uncorrectable header, a wrong word count, a start-of-transmission error and a frame end
before 240 lines. A frame start inside an open frame aborts it and starts the new one. A
receiver reset clears the receiver and both sides of the input FIFO but not the core's frame
state, so a frame that it cuts is closed by the next frame start in that way.

On an abort the core stops issuing passes, lets its pipeline drain, drops queued lines not yet
released and sends a kind 3 word to the output FIFO. ``video_out`` closes vid_lval and vid_fval
after the line it is sending. Input is discarded until the next frame start.

While the output is in reset the core drops finished pixels instead of stalling and pulses
STATUS.output_dropped, and ``video_out`` restarts at the next frame. Should the FIFO ever run dry
inside a line, ``video_out`` sends zero taps so that vid_lval keeps its length.

Clocks
------

========  ===================  ========  ========  ============================================
clock     source               func      shift     what it clocks
========  ===================  ========  ========  ============================================
clk_core  pad clk_core         8.695 ns  40 ns     data path, SRAMs, registers, FIFO core sides
clk_byte  u_dphy/BYTE_CLK      12.5 ns   clk_core  csi_rx, input FIFO write side
clk_host  pad clk_host         20 ns     clk_core  output FIFO read side, video_out, DDR cells
vid_clk   port vid_clk         20 ns               forwarded output, generated from clk_host
clk_spi   pad spi_sck          50 ns     clk_core  spi_slave shift logic
========  ===================  ========  ========  ============================================

The four source clocks are asynchronous. Setup uncertainty is 3% of each period (0.261 ns on
clk_core, 0.375 on clk_byte, 0.6 on clk_host and vid_clk, 1.5 on clk_spi, 1.2 on clk_core in
shift), hold uncertainty is 50 ps, and the derates are 5% early and late.

Byte-clock capture
~~~~~~~~~~~~~~~~~~

The D-PHY launches byte data 1.0 ns (fast) to 4.4 ns (slow) after BYTE_CLK rises at its pin.
Captured on the rising edge, the data would need a clock insertion delay below 1.0 ns to hold,
which the byte clock tree cannot promise. The falling edge comes 6.25 ns after the rising edge
at 80 MHz. With an insertion delay d at the capture flops the data settles by 4.4 ns and stays
until 12.5 + 1.0 = 13.5 ns, so the setup margin is 1.85 + d ns and the hold margin 7.25 - d ns,
before the flop's setup and hold and the 0.375 ns uncertainty. The window holds for any d
from 0 up to the 2.7 ns limit.

Output window
~~~~~~~~~~~~~

vid_data and the valids must switch within 1.0 ns of each vid_clk edge at the pad with 10 pF.
Because every pad switches on its DDR mux select, the timed paths run from clk_host through the
mux and the pad, for the data and for vid_clk alike. The constraints compare each pin edge with
the vid_clk edge that the same clk_host edge makes (multicycle 0 for setup, -1 for hold), and
the DDR flops' own paths with the next vid_clk edge.

The DDR cells hang on a clk_host spine of their own, fed from clk_host at the east end of the
north edge. The clock-tree stage puts a leaf buffer beside each cell, one trunk buffer for the
northern eight cells and one for the southern seven, and a root between the trunks. Every leaf
drives the same three pins, so the pads see matched edges.

The window leaves 0.4 ns after the 0.6 ns setup uncertainty of vid_clk. The kit's Out30mA pad
rises in 4.48 ns and falls in 3.73 ns into 10 pF at the slow corner, so the 5% derate on about
4 ns of pad delay takes the whole 0.4 ns before any skew, and a data edge opposite to the clock
edge differs from it by 0.75 ns. The requirement is not met (Design review, finding 11).

Modes
-----

The modes are ``func`` and ``shift``. scan_en and test_mode are held by case analysis in both.

* In func, test_mode and scan_en are 0 and every clock comes from its own source.
* In shift, test_mode and scan_en are 1 and clk_core runs at 40 ns (25 MHz). A clock mux
  (``clock_mux``, a kit mux cell selected by test_mode) in front of clk_byte, clk_host and
  clk_spi switches each to clk_core, so all scan flops shift on one clock.

The muxes carry no glitch protection because test_mode is static in both modes.

Resets
------

rst_n is asynchronous. It reaches each domain through a reset synchronizer
(``reset_sync``, asynchronous assertion, release after two flops in the domain's clock). Control
bits in the core domain reset parts of the chip alone.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - domain
     - reset by
     - note
   * - register file, SPI handshake
     - rst_n
     - tables and registers keep their values through every other reset
   * - core data path
     - rst_n, CONTROL.core_reset
     -
   * - byte domain, both sides of the input FIFO
     - rst_n, CONTROL.rx_reset, CONTROL.core_reset
     - D-PHY bytes are ignored in reset
   * - host domain, both sides of the output FIFO
     - rst_n, CONTROL.out_reset, CONTROL.core_reset
     - vid_clk keeps running
   * - SPI shift logic
     - rst_n, spi_cs_n high
     - a cut frame is discarded

core_reset also resets the receiver and the output, because the two sides of each FIFO must be
reset together. No port accepts a transfer while the logic behind it is in reset (a FIFO's
write side reports full while it is in reset).

In test_mode a kit mux in each ``reset_sync`` takes the domain reset, and the SPI clear, straight
from rst_n, which the tester holds inactive. No scan flop can then assert a reset while the
chains shift.

The testbench's run test=test_mode holds test_mode at 1 and scan_en at 0, as in capture, and
sends a short frame through the chip with every domain on clk_core. A bypass that held its
domain in reset while rst_n is high would stop that frame.

The run test=cold_start resets the chip twice with clk_core stopped, as a host does that starts
its clocks after rst_n rises, and makes one SPI write before clk_core starts. That write crosses
only if the chip reset clears the SPI request toggle and both core-side flops of its crossing
without a clock.

Crossings
---------

Every crossing has a set_max_delay of 8 ns and a set_false_path -hold. The 8 ns bound is below
the shortest period on either side (8.695 ns), so a Gray pointer sample sees at most one bit
in flight.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - crossing
     - scheme
     - bound
   * - pixels, byte to core
     - input FIFO, 8 entries, Gray pointers, two-flop synchronizers. The read side reads the
       entry under its registered pointer without a register.
     - data written at least two read clocks before the pointer shows it
   * - filtered pixels, core to host
     - output FIFO, 8 entries, same scheme
     - as above
   * - receiver events, byte to core
     - one toggle per event, each bit through ``sync_bit``, edge detected in the core
     - one event of a kind per burst at most, and bursts are far more than three core cycles
       apart
   * - CONTROL.enable, core to byte
     - level through ``sync_bit``. The receiver and the core read it only at a frame start.
     - may change inside a frame
   * - domain resets
     - ``reset_sync`` per domain
     - release timed by the synchronizer's two flops
   * - SPI request, SPI to core
     - toggle through ``sync_bit``. Write flag, address and data are held from the toggle until
       the next frame.
     - held at least through the next frame's 16 address cycles (800 ns at 20 MHz)
   * - SPI read data, core to SPI
     - register file holds rdata from the request. spi_slave samples it on the falling edge
       before the first data bit.
     - 8 SCK cycles of dummy phase (about 375 ns) against a few core cycles
   * - output reset state, host to core
     - host-domain reset through ``sync_bit``. The core drops finished lines while either side
       of the output FIFO is in reset.
     - static for the length of a reset
   * - D-PHY ENABLE and SETTLE
     - static while the receiver is disabled, SETTLE changed only while phy_enable is 0
     - none needed, the D-PHY's Liberty has no check on them

Timing exceptions
-----------------

Besides the crossings above, four kinds of exception stand in the constraints of mode func. Each
rests on the argument below, since no timer can prove them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exception
     - why it holds
   * - spi_cs_n to the falling-edge SPI flops, multicycle 2 for setup and 1 for hold
     - spi_cs_n clears the SPI shift logic while high. In mode 0 the clock idles low, chip
       select falls at least 10 ns before the first rising edge, and the falling-edge flops
       first clock half a period after that edge. Their clear is therefore released at least
       35 ns before they first clock, one falling edge later than the default check assumes.
       In every run the testbench watches this order at the chip's pins and fails the run
       when spi_sck is not low as spi_cs_n falls, or rises less than 10 ns after it. Runs
       test=reset_spi and test=spi_tables send frames back to back.
   * - clk_host to vid_clk, multicycle 0 for setup and -1 for hold, on each edge
     - The video pins and vid_clk leave through identical DDR cells on the same clk_host edge,
       so each pin is compared with the vid_clk edge made by the same clk_host edge, which is
       what the 1.0 ns window asks. This is the forwarded-clock check that the sign-off
       timing help describes. The testbench fails a run in which vid_clk or any video pin
       switches outside the time step of a clk_host edge, and it finds vid_clk high in the
       first half of every clk_host cycle and low in the second.
   * - DDR flops to the video pins, multicycle 1 for setup and 0 for hold
     - A DDR cell's flop loads its mux input half a period before the mux selects it, and the
       input is not selected while it changes (the rise half is loaded on the falling edge,
       while the select is low). The pin therefore switches only on the select, which the row
       above times. The flop's own path only has to settle before the next edge. A checker
       bound into every DDR cell, the forwarded clock's included, fails the run when the rise
       half changes while clk is high or the fall half while clk is low. The sign-off bench
       may not look inside the design, so the checker runs as the project's own DDR order
       check, on the testbench's runs test=borders and test=reset_out.
   * - scan data pins in mode func, 8 ns maximum delay and no hold check
     - scan_en is held at 0 by case analysis, so no scan flop loads its scan input and no
       lockup latch passes data on. The placed netlist is proved equal to the RTL with
       scan_en at 0, which shows that nothing functional runs through these pins. The
       testbench fails any run in which the scan_en pin leaves 0.
   * - register file to the D-PHY's ENABLE and SETTLE, 8 ns maximum delay and no hold check
     - The macro has no timing check on these pins and samples them only while it starts.
       SETTLE may change only while phy_enable is 0, as the interface specification says.
       The receiver model of the testbench flags any change of SETTLE while ENABLE is high.

The checks behind the first four rows are each seen to fail once on a deliberate bad input,
which the sign-off run plants as one of the project's faults.

Clock gates
-----------

``clock_gate`` wraps the kit's latch-based gate sg13g2_slgcp_1. Gates stop the window, the
column-sum word registers, each lane stage and the accumulators between frames and whenever the
stage holds no valid candidate. The gate's test enable is scan_en, so the gates are open while
the chains shift. Release 2.2 adds 33 gates on registers that hold most cycles (Power recovery
of release 2.2).

Floorplan
---------

The L-shaped core is derived from the twelve SRAM strips, two channels of cells and the D-PHY
in the southwest corner. The numbers below are sized from the synthesized cell area of the
frozen RTL at LANES = 2 (see Utilization), and the die and core box are fixed with them.

.. code-block:: text

   +------------------------------------------------------+--------+
   | row 1 (R0)   line 0       line 1       line 2        |        |
   | channel 1, 200 um                                    |        |
   | row 2 (MX)   line 3       line 4       line 5        |        |
   | row 3 (R0)   line 6       line 7       colsum 0      |  east  |
   | channel 2, 560 um                                    | column |
   | row 4 (MX)   colsum 1     colsum 2     colsum 3      |        |
   +------------------------+                             |        |
   | dphy_rx 1240 x 720     |   southeast region          |        |
   | and 25 um keep-out     |                             |        |
   +------------------------+-----------------------------+--------+

Die and core box
~~~~~~~~~~~~~~~~

From the die edge inward we have the seal ring offset (70 um), the 70 um bond pads, the 180 um
pad cells and 40 um to the core, 360 um per side. A core box of 2800 x 2313 um therefore gives a
die of 2800 + 720 = 3520 um by 2313 + 720 = 3033 um. The standard-cell rows snap the core box to
2799.84 x 2309.58 um (5833 sites of 0.48 um, 611 rows of 3.78 um), and the figures below use
the snapped box.

The width is three SRAM strips and two 120 um gaps (3 x 784.48 + 2 x 120 = 2593.44 um) plus the
east column. The strips start on the site grid, so each gap comes to 120.32 um and the east
column takes the remaining 205.8 um.

The height is the stack of strips and channels from the north edge down:

=============================================  =========
band                                           height um
=============================================  =========
row 1                                          191.34
channel 1                                      200
rows 2 and 3, back to back, 2 um apart         384.68
channel 2                                      558
row 4                                          191.34
PHY (720), keep-out (25), clearance (39.22)    784.22
total                                          2309.58
=============================================  =========

D-PHY corner
~~~~~~~~~~~~

``u_dphy`` (1240 x 720 um, R0) sits in the core box's southwest corner, about a seventh of the
box (0.893 of 6.466 mm2). Its analog pins are on its south edge facing their pads and its digital
pins on its east edge facing the southeast region. A placement blockage covers the macro and a
25 um band on its two inner sides (1265 x 745 um), and rows are cut to match. The macro's LEF
obstructs all layers except a clearance around each pin, and the floorplan adds a routing
blockage over its interior, so no signal wire or strap crosses it.

The band is a keep-out for cells, not for metal. The PHY's pin wires and the supply bands
already cross it, and the Metal1 to Metal5 fill may stand in it as well, up to 1 um from the
macro's outline. That clearance is the widest metal fill spacing (MFil.d, 1 um to TRANS), so the
fill keeps every spacing to whatever the PHY's own layout draws up to its edge. The 800 um density
windows around the PHY count its area as empty, and the band's metal lifts each of them. Activ and
GatPoly fill stay out of the band, as the cells do, because they lie in the substrate next to the
PHY's edge, and only the analog team's layout shows what its guard ring needs there.

SRAM rows
~~~~~~~~~

The strips (784.48 x 191.34 um, pins on the long bottom edge) stand in four rows of three from
the west edge of the core. Each strip turns its pins toward the logic it serves.

==============  ===========  ====================================  =========
row             orientation  strips, west to east                  pins face
==============  ===========  ====================================  =========
1 (north edge)  R0           line buffers 0, 1, 2                  channel 1
2               MX           line buffers 3, 4, 5                  channel 1
3               R0           line buffers 6, 7, column-sum SRAM 0  channel 2
4               MX           column-sum SRAMs 1, 2, 3              channel 2
==============  ===========  ====================================  =========

Rows 2 and 3 stand back to back, 2 um apart. The strips' NWell and Metal4 reach their top
edge and their Metal2 stops 25 nm short of it, so abutted strips would break the kit's Metal2
spacing and well rules along the seam. A 10 um halo surrounds each strip. The 120 um gaps between
strips carry the vertical wires between the channels and the southeast region.

Regions
~~~~~~~

No region is constrained. The areas are sized for the logic below, and placement follows the
connections to it:

* Channel 2 (560 um) for the window, lanes, column-sum registers, weight table, lane channel,
  accumulators, normalizer and inverse table.
* Channel 1 (200 um) for its line buffers' wrappers, the output queue's read side and the SPI
  slave and register file near the north pads.
* The southeast region, 1535 um wide beside the PHY keep-out and 784 um high up to row 4, for
  csi_rx next to the PHY's digital pins, the input FIFO and vst.
* The east column (about 206 um) along the whole east edge for the output FIFO, video_out and
  the clk_host spine.

The flow itself places two groups before timing repair. The DDR cells are fixed in one row
beside their pads, and each SRAM read-data flop goes under its macro's output pin.

Repeater sites
~~~~~~~~~~~~~~

Long nets that wrap the notch (line-buffer write data to the western strips, the host clock to
the east pads) use repeater sites reserved in the gaps between strips, following the buffer
block approach of "Provably Good Global Buffering Using an Available Buffer Block Plan"
(section Global Buffering Problem). Soft blockages keep global placement out of each gap, 100 um
wide inside the halos, in row 1, rows 2 and 3 and row 4. Repair and legalization may still place
buffers there.

Utilization
~~~~~~~~~~~

The L is the core box less the PHY and its keep-out:

* L = 2799.84 x 2309.58 - 1265 x 745 = 6.466 - 0.942 = 5.524 mm2
* SRAMs, 12 x 784.48 x 191.34 um = 1.801 mm2
* standard cells, 1.076 mm2 (synthesis at LANES = 2)
* starting utilization, (1.076 + 1.801) / 5.524 = 52.1%

The core box was sized from L = (cells + 1.801 mm2) / 0.52. The PHY corner and the strip rows
keep their size, so the cell area sets the channel heights. Each further 0.1 mm2 of cell area
adds 0.1 / 0.52 = 0.19 mm2 of L, about 69 um of core height. Placement adds buffers and resizes
cells, and the placed design fills 56.3% of the L.


Three-lane derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative (level berkane3) runs release 1.1's function at LANES = 3. Its floorplan keeps
release 1.0's arrangement and grows the core box in height only, by the rule of the Utilization
subsection. Its settings file (flow/berkane3.tcl) holds only what differs from the release's.

The first synthesis at three lanes (run berkane3-synth-1) gives 66,158 cells, 11,830 of them flops, and
1.160 mm2 of standard cells, 0.082 mm2 more than release 1.1's. The spare cells below add
0.009 mm2. The L is sized for both:

* L = (1.160 + 0.009 + 1.801) / 0.52 = 5.71 mm2
* core box = L + PHY and keep-out = 5.71 + 0.942 = 6.65 mm2
* core height = 6.65 mm2 / 2799.84 um = 2377 um, set as 2384 um
* die = (2800 + 720) x (2384 + 720) = 3520 x 3104 um

The rows snap the core box to 2799.84 x 2377.62 um (629 rows), which gives an L of
2799.84 x 2377.62 - 1265 x 745 = 6.657 - 0.942 = 5.715 mm2. The synthesized cells and SRAMs fill
(1.160 + 1.801) / 5.715 = 51.8% of it, and 52.0% with the spare cells.

The strips, channel 1 and the east column keep their sizes, because the third lane, its
column sums and the wider lane channel stand in channel 2. The 68 um of extra height therefore
go to channel 2, set to 652 um, which comes to 650 um between rows 3 and 4 and leaves 40.3 um
between row 4 and the PHY, as in release 1.0. The 17 pads of each edge spread over the longer
east and west edges with wider gaps, and the north and south edges are unchanged.

======================  =================  =================
figure                  release 1.0        derivative
======================  =================  =================
die, um                 3520 x 3033        3520 x 3104
core box (snapped), um  2799.84 x 2309.58  2799.84 x 2377.62
rows                    611                629
channel 2, um           558                650
L, mm2                  5.524              5.715
standard cells, mm2     1.076              1.160
starting utilization    52.1%              51.8%
======================  =================  =================

Spare cells
~~~~~~~~~~~

Release 1.1 had to be placed and routed again where it changed, because release 1.0 carries no
spare cells. The derivative carries 64 groups for fixes made in metal alone. Each group holds
two NAND2, two NOR2, an inverter, a MUX2, a buffer and a scan flop (sg13g2_sdfrbpq_1), with
three tie-low cells of at most 8 loads each. The flop is held in reset with its clock, data and
scan pins low, and no output is connected. A group is 11 cells, so the spares are 704 cells and
9,290 um2, 0.8% of the standard-cell area. Release 1.1's change took 12 cells, four of them
flops, next to the SPI slave. In the derivative's layout the 64 groups stand in 50 of the 101
bins of 200 um that hold cells.

The groups are placed after the first global placement. The core is cut into 200 um bins, each
bin gets groups in proportion to its placed standard-cell area, and a bin's groups stand at its
centre of cell area, 24 um apart, before legalization. The cells are named spare_*, marked
do-not-touch so that repair leaves them, and listed as inserted in the layout in the sign-off
configuration. They stay out of the scan chains, and the project's scan checks require their
scan data and enable to come from a tie-low cell. Every figure of the derivative counts them
apart from the function's cells.

Metal-only change of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 mends two faults of release 2.0 on its spare cells (design review, findings 37 and
39). Both are next-state changes of existing registers, so no flop is needed:

=========================  ===========================================  ===========
register                   next state                                   gates
=========================  ===========================================  ===========
output_dropped             old next state, or output_ready low and      NAND2, MUX2
                           release_row != 0 (cut_frame)
drop_frame                 the same, unless the queue is drained        MUX2
frame_done                 old next state and not drop_frame            INV, NOR2
start_pending (receiver)   set by frame_start instead of start_accept   INV
=========================  ===========================================  ===========

A MUX2 on cut_frame's complement gives "old or cut_frame" with no constant, because output_ready
low is 1 whenever cut_frame is. release_row != 0, output_ready low, the complement of
drain_ready, frame_start and the three old next states all exist as nets of release 2.0's
netlist, so the change takes six spare cells from at least two groups and no existing gate loses
its function.

Estimate of the nets rerouted, made before the first ECO run:

* nets whose pins change: the six new nets of the spare outputs, the three old next states and
  the receiver's accept net, which move to the spares' inputs, the five existing nets that gain
  a spare input (output_ready low, release_row != 0, drain_ready low, drop_frame, frame_start),
  and up to six tie-low nets that lose inputs, so 21 at most
* their neighbours, which the router may draw anew where a new wire needs their tracks, as many
  again

The goal for nets rerouted is therefore at most 45, with cells added, removed and moved at 0.

Power
-----

Signals use Metal1 to Metal5. The grid uses Metal5, TopMetal1 and TopMetal2.

* A core ring on TopMetal1 and TopMetal2 surrounds the core box and is fed by the eight
  VDD/VSS pad pairs. Its south side is open west of the PHY, where the analog pad wires reach
  the macro. Two VDD/VSS pairs in the keep-out bands (TopMetal2 along the PHY's north side,
  TopMetal1 along its east side) close the ring round the inner corner of the L. The west side
  keeps its full length and its pads.
* The ring meets the pads' supply pins on the pins' own layers. No TopVia2 of the grid lies
  where a pad cell's TopMetal1 and TopMetal2 pins of one net overlap: the cell joins them with
  TopVia2 cuts of its own, and a second array off their pitch breaks the kit's TopVia2 width and
  space rules (TV2.a, TV2.b).
* TopMetal1 vertical and TopMetal2 horizontal straps cover the L.
* Metal5 straps cross each SRAM row's Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
* Metal1 follows the standard-cell rows.
* Nothing is drawn over the PHY. Its VDD and VSS pins (TopMetal1 on its north edge, TopMetal2
  on its east edge) are reached by short stubs to the bands in the keep-out, and the PHY draws
  8 mA from core VDD.

=============  ======================  ========  ==============================
element        layers                  width um  placement
=============  ======================  ========  ==============================
core ring      TopMetal1, TopMetal2    5.0       2.0 um spacing, 4.0 um outside
                                                 the core box or the PHY
core straps    TopMetal1, TopMetal2    2.2       75.6 um pitch
SRAM straps    Metal5                  2.0       20 um pitch over each strip
row rails      Metal1                  0.44      every standard-cell row
=============  ======================  ========  ==============================

Static IR drop is at most 3% per rail, 36 mV at 1.2 V, including the PHY's digital supply pins.
The chip is signed off flat, so the whole budget belongs to this one level. Each supply pad
must stay within its DC electromigration limit, and the eight VDD pads share the core current.

Power recovery of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 (level berkane3_lp) keeps release 2.1's function at every pin and register, its
outline, pad ring, floorplan, power grid and spare cells, and must draw at most 119 mW on the
workload, 13.4 mW below release 2.1's 132.4 mW (run release-2.1, typical corner, the whole
test=workload run). The budget starts from sign-off's own power report of that run, split by
flow/power_breakdown.py into runs/power_release_2_1.rst.

Where release 2.1's power goes (mW):

=====================================  ==========  =============  ==========  =====  =====
unit                                   sequential  combinational  clock tree  macro  total
=====================================  ==========  =============  ==========  =====  =====
lanes                                  13.31       6.29           4.59                24.20
column sums                            5.16        4.23           2.56        10.15   22.10
tables                                 9.99        0.89           3.88                14.75
line buffers                           1.78        0.54           1.27        9.81    13.39
output                                 3.00        0.34           1.55                4.89
accumulators and normalization         2.56        1.23           0.77                4.56
receiver                               2.00        0.21           0.95                3.16
SPI and registers                      2.01        0.00           0.75                2.76
window                                 1.59        0.42           0.46                2.47
frame control, clocks, top levels      1.39        0.09           0.78                2.26
pads                                                                          28.20   28.20
D-PHY (configured)                                                            9.60    9.60
=====================================  ==========  =============  ==========  =====  =====

The pads (28.2 mW), the D-PHY's 9.6 mW and the SRAMs' access energy (20.0 mW) do not change
with a design that keeps the pins, the SRAMs and the workload, so the 13.4 mW must come from the
74.6 mW of flops, logic and clock tree. A flop that holds its value on a running clock draws
about 5 uW at 115 MHz in this report, and the clock tree adds about 1.4 uW for each flop it
reaches. The window, the column-sum word registers, the lane stages and the accumulators are
already behind gates. The flops that load on fewer than one cycle in four while their clock runs
free are the lead (runs/power_release_2_1.rst, Quiet flops):

==========================================  =====  ==============  ===========
register bank                               flops  loads a cycle   flop power
==========================================  =====  ==============  ===========
ivst, vst and weight table entries          1,728  0               8.53
line-buffer read registers                  384    0.04            1.75
output FIFO storage                         400    0.004           1.64
column-sum read registers                   256    0.06            1.26
CRC row flags (reg_file crc_rows)           240    0               1.18
input FIFO storage (byte clock)             400    0.007           1.14
register file access and control registers  83     0               0.41
==========================================  =====  ==============  ===========

Measures and their estimated savings, each from the table above:

=====  ==========================================================  =====  ==========
no.    measure                                                     flops  estimate
=====  ==========================================================  =====  ==========
1      one gate for each table (vst, ivst, weight), enable the     1,728  11.2 mW
       table's write strobe: the flops' 8.5 mW and 80% of their
       2.7 mW share of the tree
2      a gate for each SRAM read register, enable a registered     640    3.5 mW
       read strobe: 80% of 3.0 mW and of its 1.4 mW tree share
3      a gate for each FIFO storage entry (8 a FIFO), enable the   800    3.9 mW
       write of that entry: 2.8 mW and 1.1 mW of tree
4      register file: a gate on the access fields (enable the      83     0.5 mW
       request) and on the control, filter and interrupt-enable
       registers (enable a write)
5      clock tree built through the gates, each gate placed at            in 1 to 4
       its registers, no buffer levels beyond what insertion
       delay and skew need
6      cells resized down on paths with slack after the tree              not counted
       (power recovery), every timing check kept
=====  ==========================================================  =====  ==========

The measures add up to about 19 mW against the 13.4 mW needed, a margin of about 5.7 mW
for the gates' own power, the 12 new read-strobe flops and an estimate that may be high. The
measures add 33 gates (3 + 12 + 16 + 2) and 12 flops.

Rules for each gate:

* The gate's enable is the register's load condition of release 2.1, so no register takes
  another value. Each gate also opens while its registers' reset is held, so that they take
  their reset values at a clock edge when a simulation starts with the reset already low.
* The gated registers load only from sources that are stable on the gated edge: held request
  fields, their own value or registers on a gated clock of the same depth. A strobe from a
  free-running register has already fallen at the gated edge in the mutants check's copy, which
  has no delays (design review, finding 43), so the strobe goes into the gate's enable and not
  into the register's data. The table entries keep an address decode (table_selected) that is
  stable through the write.
* The gate's test enable is scan_en, so every flop is clocked while the chains shift and both
  scan checks run as before. In mode shift scan_en holds every gate open, so the enables are
  timed in mode func only, setup at the slow corner and hold at the fast one (finding 46).

The SRAM read registers rest on the macro (finding 42). RM_IHPSG13_1P_512x64_c2_bm_bist
loads its output register only on an enabled read (A_MEN and A_REN high), and the wrapper ties
A_REN to the complement of A_WEN, so A_DOUT holds its last read through writes and idle cycles:
the kit's behavioural model of the core loads its data register only in those cycles, and its
Liberty gives A_DOUT as a rising-edge arc from A_CLK only. A read register clocked in the cycle
after each read therefore holds the same value as release 2.1's, which loaded A_DOUT every
cycle. This rests on the macro's behaviour and on the bench, not on the equivalence proof, which
boxes the macro.

Left out, with the reason:

* CRC row flags (240 flops, 1.18 mW): their data comes from frame control's one-cycle strobes,
  which would have to stay out of a gated register's data.
* FRAME_COUNT and CRC_COUNT (48 flops, 0.24 mW): the same, and a gated count would load once
  more at the release of its reset in a copy without delays.
* The vst and ivst pipeline registers, the output queue's hold and skid registers and the
  receiver's hold word (about 0.9 mW): their data comes from free-running registers that
  change on the same edge.

Scan
----

Four chains run from scan_in[3:0] to scan_out[3:0] and hold all 11,147 flops, 2,786 or 2,787
each. They shift at 25 MHz, so one load takes 2,787 x 40 ns = 111.5 us. Flops are swapped to
their scan twins after the floorplan and stitched by location after the first global placement.
A chain crosses a clock-mux boundary only through a lockup latch (three in all), and never ends
on a synchronizer's first stage. scan_en gets a buffer tree within the fanout of 8.

The RTL drives scan_out to 0, and the sign-off configuration lists the chains as inserted in
layout. In the layout each scan_out pad takes the last flop of its chain, so in functional use
it follows that flop. Scan outputs have 12 ns clock-to-out and scan inputs 2 ns hold.

Size
----

The requirements estimate about 31,000 cells for the chip at three lanes, which we split by unit
before synthesis, with 7,800 flops. The design is about twice that, with 60,138 cells at two lanes
and 66,158 at three. The first synthesis of the whole chip, before the changes below, gave:

=====  ======  ======  ===================
LANES  cells   flops   standard cells mm2
=====  ======  ======  ===================
2      69,013  11,294  1.089
3      75,917  12,006  1.185
4      81,598  12,718  1.265
=====  ======  ======  ===================

LANES = 2 came nearest the estimate, so the release is built with two lanes. Since then ``ivst``
looks up one tap a cycle, the output FIFO has 8 entries instead of 16, and synthesis maps the
enable feedback of the flops to mux2 cells. The flat synthesis at LANES = 2 now gives 60,138
cells (run synth-2), with about 4,200 buffers and 11,147 flops, and 1.076 mm2 of standard cells.
The floorplan is sized from this area (see Utilization).

The estimate is not a limit, and the design is neither padded nor cut to meet it. The planned
size is corrected to the measured one. The ceilings stay at 62,000 cells for level berkane and
134,000 for level berkane3, and no target is missed.

==============  ==========  =====================================  ======  ============
design          estimate    flat synthesis                         flops   planned size
==============  ==========  =====================================  ======  ============
LANES = 2                   60,138 (run synth-2)                   11,147  60,000
LANES = 3       31,000      66,158 (run berkane3-synth-1)          11,830  66,000
==============  ==========  =====================================  ======  ============

Cells by unit
~~~~~~~~~~~~~

Run berkane3-units-1 (``make b3-unit-size``, 10 s) synthesizes the derivative's RTL at
LANES = 3 with the flat synthesis's libraries, cell choice, register policy and constraints, but
keeps every module and counts the cells and flops that each unit holds. An SRAM wrapper counts
with the unit that holds it, and its macro with the pads.

================================  ====================================  ======  ======
unit                              modules                               cells   flops
================================  ====================================  ======  ======
receiver                          csi_rx, csi_header_ecc, csi_crc16,    2,303   644
                                  input_fifo
line buffers                      line_store, 8 SRAM wrappers           1,915   390
window                            patch_window                          9,222   1,895
lanes                             candidate_lane (3)                    15,218  2,006
column sums                       colsum_store, 4 SRAM wrappers         13,237  2,872
accumulators and normalization    lane_channel, nlm_normalize           3,834   456
tables                            vst, ivst, weight_table               14,149  2,002
output                            output_queue, output_fifo,            2,748   759
                                  video_out with its DDR cells
SPI and registers                 spi_slave, reg_file                   2,128   522
frame control                     frame_control                         1,062   238
clocks, resets, synchronizers     clock_mux, reset_sync, sync_bit       54      34
core and chip top levels          buffers and inverters between units   1,127   12
macros and pads                   12 SRAMs, D-PHY, 68 pad cells         81      0
total                                                                   67,078  11,830
================================  ====================================  ======  ======

With the borders kept no logic is shared across them, so the run holds 920 cells (1.4%) more
than the flat synthesis of the same RTL, and the same 11,830 flops. The core's own level holds
1,126 cells, 1,088 of them buffers and inverters.

Four groups are 30,500 cells over the shares we planned for them, most of the 36,000 between the
estimate and this run:

* The tables take 14,149 cells against 2,700 planned. Their 1,728 entries are flops (32 x 18,
  32 x 20 and 64 x 8 bits), and every read has its own multiplexer over all entries: the four
  taps of ``vst``, the one of ``ivst``, one a lane in ``weight_table`` and the register file's
  read of each table.
* The column sums take 13,237 against 3,500. Each of the 24 offsets keeps its SRAM word and its
  last two sums in flops (2,304 flops), writes and reads 16 bits of the word by column, and the
  lanes take their sums through selects over the offsets (3,836 mux2 and 1,257 a221oi cells).
* The window and line buffers take 11,137 against 3,500. The window holds eight rows of five
  40-bit positions and a sixth in the five tap rows, each row picks its source from 320 bits
  of column data, and the border flags switch about 2,000 of the 2,600 view bits that the lanes
  read (2,176 buffers and inverters, 1,567 mux2 and 1,152 a221oi cells).
* The three lanes take 15,218 against 13,500, close to the estimate.
