BERKANE-NLM interface
=====================

BERKANE-NLM takes CSI-2 RAW12 lines from a 320 x 240 four-tap iToF sensor over a two-lane
D-PHY, filters every tap with non-local means and sends the filtered 12-bit taps to the host
on a DDR port with a forwarded clock. It is controlled over SPI. This document gives what is
seen at the pins and in the registers, with the outcome of every error, every reset and every
case where two requests meet on one resource.

Pins
----

All signal pads are in the kit's 3.3 V I/O ring. The D-PHY pads connect straight to the
D-PHY macro and carry no core logic.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge
     - function
   * - clk_core
     - in
     - north
     - core clock, 115 MHz (8.695 ns); 25 MHz in scan shift
   * - clk_host
     - in
     - north, east end
     - host output clock, up to 50 MHz
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - north
     - SPI slave, mode 0, up to 20 MHz
   * - spi_miso
     - out
     - north
     - SPI read data, and the decision on each access in its cycles 16 to 23; 0 otherwise
   * - rst_n
     - in
     - north
     - asynchronous chip reset, active low
   * - irq
     - out
     - north
     - interrupt, active high, level
   * - vid_data[11:0]
     - out
     - east
     - filtered taps, DDR
   * - vid_lval, vid_fval
     - out
     - east
     - line and frame valid
   * - vid_clk
     - out
     - east
     - forwarded host clock, free running
   * - test_mode, scan_en
     - in
     - west
     - test controls, held low in functional use
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - west
     - scan chains, inserted in layout. In functional use each scan_out follows the last flop
       of its chain and carries no defined value.
   * - dphy_d0_p, dphy_d0_n, dphy_d1_p, dphy_d1_n, dphy_ck_p, dphy_ck_n
     - analog
     - south, west end
     - D-PHY data lanes 0 and 1 and clock lane
   * - dphy_rext
     - analog
     - south
     - bias resistor of the D-PHY
   * - dphy_vdda[1:0], dphy_vssa[1:0]
     - supply
     - south
     - the D-PHY's own 1.2 V analog supply
   * - VDD, VSS, IOVDD, IOVSS
     - supply
     - all edges
     - 8 core and 4 I/O supply pad pairs

The pad order along each edge is given in the integration notes.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - what it holds
     - reset
   * - core
     - clk_core
     - register file, filter data path, output line queue, read side of the input FIFO,
       write side of the output FIFO
     - rst_n; the data path also by CONTROL.core_reset
   * - byte
     - BYTE_CLK of the D-PHY
     - CSI-2 receiver, write side of the input FIFO
     - rst_n, CONTROL.rx_reset or CONTROL.core_reset
   * - host
     - clk_host
     - read side of the output FIFO, video output
     - rst_n, CONTROL.out_reset or CONTROL.core_reset
   * - SPI
     - spi_sck
     - SPI shift register and frame counter
     - rst_n; the shift logic is also cleared while spi_cs_n is high

The four clocks are asynchronous. rst_n is asserted asynchronously and released in each domain
through a two-stage synchronizer, so a domain leaves reset two of its own clock edges after the
release. The SPI port's frame counter and shift registers are the exception: rst_n and
spi_cs_n high clear them, and the falling edge of spi_cs_n releases them, so every frame is
counted from its first SCK edge. Only its request and acknowledge registers go through the SCK
synchronizer, which releases them at the second edge of the first frame, long before their
first use at the 16th. spi_cs_n must be high when rst_n is released. CONTROL.rx_reset, CONTROL.out_reset and CONTROL.core_reset are levels: the domain
stays in reset while the bit is 1. The core reset also resets the byte and host domains,
because both sides of each FIFO must be reset together. No transfer is carried out while the
logic behind its port is in reset. The SPI port takes and holds one access while the register
file is held in reset by a stopped clk_core (see Accesses while clk_core is stopped).

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - receiver (rx_reset)
     - Bytes from the D-PHY are ignored and the input FIFO is emptied. A frame that was being
       received gets no further lines. The core closes it as an abort (STATUS.frame_abort) when
       the next frame start arrives, whether CONTROL.enable is 1 or 0, and the frame stays open
       at the output until then. After the release the receiver waits for a frame start. A
       burst that starts in the first byte clock after the release is received.
   * - output (out_reset)
     - vid_data, vid_lval and vid_fval are low, and vid_clk keeps running. A frame is being sent
       from the moment the core finishes its first line until its last pixel enters the output
       FIFO, when STATUS.frame_done is set. An output reset at any point in that time, inside a
       line or between two lines, drops the rest of the frame at the pins and sets
       STATUS.output_dropped, and the frame sets no frame_done and is not counted in
       FRAME_COUNT. While the reset lasts the core drops finished lines instead of stalling,
       so a frame whose first line the core finishes during the reset is dropped whole and
       sets output_dropped as well. An output reset after a frame's last pixel has entered the
       FIFO cuts the pixels still waiting there (at most 8) at the pins. That frame has
       already been counted, and output_dropped is not set for it. After the release the
       output starts again with the next frame whose first line the core finishes.
   * - core (core_reset)
     - The filter pipeline, the line store, the output queue and the frame state are cleared,
       together with the receiver and the output. Registers and tables keep their values.
       No STATUS bit is set, and a frame that it clears is not counted. After the release the
       next frame start is taken.
   * - SPI (spi_cs_n high)
     - A frame cut short is discarded: no register is written. An access that an earlier
       frame left held stays held. The next frame starts with the next falling edge of
       spi_cs_n.
   * - chip (rst_n)
     - Everything, registers and tables included, returns to its reset value.

Releases 1.0 to 2.0 drop the rest of a frame only when the core has a pixel of it to pass on
while the output is in reset. A reset that begins and ends between two lines of a frame sets no
STATUS bit, the rest of the frame is discarded at the pins, and a frame whose last pixel enters
the FIFO after the release still sets frame_done and counts in FRAME_COUNT (design review,
finding 37).

Releases 1.0 to 2.0 pass a frame start to the core only while CONTROL.enable is 1. A frame cut
by a receiver reset then stays open, with vid_fval high and no frame_abort, until a core reset
or a frame start taken with enable 1 (design review, finding 39).

SPI
---

The SPI port is a slave in mode 0 (CPOL = 0, CPHA = 0): spi_mosi and spi_cs_n are sampled on
the rising edge of spi_sck, and spi_miso changes on the falling edge. Each access is one frame
with spi_cs_n low, bits most significant first.

.. list-table::
   :header-rows: 1

   * - access
     - SCK cycles
     - bits on spi_mosi
     - bits on spi_miso
   * - write
     - 48
     - 0, address[14:0], data[31:0]
     - 0 for 16 cycles, the decision for 8 cycles, then 0
   * - read
     - 56
     - 1, address[14:0], 8 dummy cycles, don't care for 32 cycles
     - 0 for 16 cycles, the decision for 8 cycles, then data[31:0]

SCK cycles are counted from 0 within a frame, so cycle 15 ends with the 16th rising edge. Every
access is decided at its 16th rising SCK edge, the last address bit. The port takes it
when the core has acknowledged every access that the port took before, and ignores it
otherwise. An ignored access changes nothing. A taken access crosses into the core clock after
the last address bit of a read or the 48th bit of a write, and takes effect within 5 core cycles
of that SCK edge. A read returns the register's value at that moment. Its data is loaded 8.5 SCK
cycles after the request, so reads need clk_core above 12 MHz at an SCK of 20 MHz, and clk_core
must neither start nor stop between a read's 16th rising edge and its 24th falling edge, or the
read data is not defined. FILTER fields reach the data path one core cycle after the register
changes. Any further SCK cycles in the same frame are ignored. A frame with fewer than 48 (write)
or 16 (read) cycles changes nothing. spi_miso is valid 15 ns after the falling edge of spi_sck,
and is 0 from 15 ns after spi_cs_n rises until the next frame's data. spi_mosi and spi_cs_n must
be set up 10 ns before and held 5 ns after the rising edge, and spi_cs_n must stay high for at
least 50 ns between frames.

spi_miso in SCK cycles 16 to 23 of a frame (a read's dummy cycles and the first eight data
cycles of a write) gives the decision: 0 for a taken access, 1 for an ignored one. An ignored
read returns 0 in its 32 data cycles. For a write the decision says whether the write is carried
out if its frame reaches the 48th edge, since a frame cut short is discarded whatever the
decision.

The core acknowledges each access that it takes, and the acknowledge returns to the SPI port
through a two-flop synchronizer on SCK. SCK runs only inside frames, which is enough to carry
it, because the decision at a frame's 16th edge uses the acknowledge as sampled at the 14th edge
of that frame. An access acknowledged before that edge, less the synchronizer's setup, is
therefore followed by a taken access, and one acknowledged between the 14th and 16th edges may
be followed by a taken or an ignored one, which spi_miso reports. With clk_core at 115 MHz the
acknowledge is back within 4 core cycles (35 ns) of an access's last SCK edge, and the next
frame's 14th edge comes at least 14 SCK cycles (700 ns at 20 MHz) later, so every access is
taken, exactly as in release 1.0. This holds for any clk_core above 6 MHz. Below that an access
that follows another closely can be ignored, and the host must repeat it.

Accesses while clk_core is stopped
----------------------------------

Registers and tables are in the core domain, so an access is carried out only while clk_core
runs. The port takes the first access after a chip reset, or after the last access that was
carried out, and holds it unchanged until clk_core runs. It is then carried out by the fourth
rising edge of clk_core, or by the sixth after a chip reset, because two edges take the core
domain out of reset and four more carry the request across. Until the core has acknowledged it,
every later access is ignored and shows 1 on spi_miso in its cycles 16 to 23. A host
that configures the chip before it starts clk_core must therefore make one access, start the
clock, and then make the rest.

A read that is taken while clk_core is stopped is held like a write and carried out later,
which changes nothing. If clk_core stays stopped until the frame ends, the frame gives the value
of the last read that was carried out, or 0 after a chip reset, with 0 in its dummy cycles. The
host cannot tell this case from spi_miso alone, but it drives clk_core and knows that it is
stopped.

.. list-table::
   :header-rows: 1

   * - event while an access is held
     - outcome
   * - a further read or write
     - ignored, 1 on spi_miso in cycles 16 to 23, 0 in a read's data cycles
   * - a frame cut short
     - discarded, and the held access stays held
   * - chip reset (rst_n)
     - the held access is dropped. The chip reset clears both sides of the request and
       acknowledge crossings whether clk_core runs or not, so the first access after it is
       taken.
   * - core reset (CONTROL.core_reset)
     - none. The register file and the SPI port are not in the core reset, so the held access
       is carried out once clk_core runs, and a write of CONTROL that ends the core reset is
       carried out like any other.
   * - clk_core starts
     - the held access is carried out, and the next access is taken

In release 1.0 every access toggled the request line whether or not the core had taken the
one before, so with clk_core stopped a second access cancelled the first and a third left only
the third (design review, finding 13).

Registers
---------

Registers are 32 bits wide, at word addresses. Unused bits read 0. Addresses not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x424E4C4D
     - device identifier
   * - 0x0001
     - LANES
     - RO
     - see text
     - [2:0] candidate lanes, [11:8] core cycles per pixel slot
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - [0] enable, [1] rx_reset, [2] out_reset, [3] core_reset, [4] phy_enable,
       [13:8] settle
   * - 0x0003
     - STATUS
     - RO, write 1 to clear
     - 0
     - event bits, see below
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per STATUS bit
   * - 0x0005
     - FILTER
     - RW
     - 0x0000FF04
     - [3:0] dist_shift, [15:8] center_weight
   * - 0x0006
     - CRC_COUNT
     - RO, any write clears
     - 0
     - [15:0] lines with a payload CRC error, saturating
   * - 0x0007
     - FRAME_COUNT
     - RO
     - 0
     - frames completed at the output (STATUS.frame_done events), wrapping
   * - 0x0010 to 0x0017
     - CRC_ROWS0 to CRC_ROWS7
     - RO
     - 0
     - bit r mod 32 of word r / 32 is set when row r of the current frame had a CRC error,
       all cleared at each frame start that is taken (a frame start ignored with enable 0
       keeps them)
   * - 0x0100 to 0x011F
     - VST_TABLE
     - RW
     - see Tables
     - [17:8] base, [7:0] slope
   * - 0x0200 to 0x023F
     - WEIGHT_TABLE
     - RW
     - 255 - 4i
     - [7:0] weight
   * - 0x0300 to 0x031F
     - IVST_TABLE
     - RW
     - see Tables
     - [19:8] base, [7:0] slope

LANES gives the build's candidate lanes and its core cycles per pixel slot S, which is 25
divided by the lanes, rounded up. S sets the shortest line period that the sensor may use.

.. list-table::
   :header-rows: 1

   * - lanes
     - releases
     - LANES
     - S
     - shortest line period at 115 MHz
   * - 2
     - 1.0, 1.1
     - 0x00000D02
     - 13
     - 36.17 us
   * - 3
     - 2.0, 2.1
     - 0x00000903
     - 9
     - 25.04 us

CONTROL fields:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - enable
     - frames are accepted. A frame start while 0 closes an open frame as an abort
       (STATUS.frame_abort) and is then ignored with its frame. Clearing it inside a frame
       lets that frame finish, because it acts only at the next frame start.
   * - 1
     - rx_reset
     - holds the byte domain and the input FIFO in reset
   * - 2
     - out_reset
     - holds the host domain and the output FIFO in reset
   * - 3
     - core_reset
     - holds the core data path, the receiver and the output in reset
   * - 4
     - phy_enable
     - drives the D-PHY's ENABLE pin
   * - 13:8
     - settle
     - drives the D-PHY's SETTLE pins; change it only while phy_enable is 0

STATUS bits are set by events and cleared by writing 1. irq is high while any STATUS bit is set
whose IRQ_ENABLE bit is 1. An event in the same cycle as the clearing write leaves the bit set.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - crc_error
     - a line's payload CRC-16 failed; the line is kept
   * - 1
     - ecc_corrected
     - a one-bit error in the packet header, its six ECC bits included, was corrected in a
       frame start, frame end or RAW12 packet of virtual channel 0
   * - 2
     - header_error
     - a header had an uncorrectable (two-bit) error; inside a frame it aborts the frame
   * - 3
     - word_count_error
     - a RAW12 packet inside a frame had a word count other than 1920; the frame is aborted
   * - 4
     - short_line
     - a burst ended before its payload and CRC were complete; the frame is aborted
   * - 5
     - overflow
     - the input FIFO was full when a pixel arrived; the frame is aborted
   * - 6
     - sot_error
     - the D-PHY reported a start-of-transmission error; inside a frame it aborts the frame
   * - 7
     - frame_abort
     - the core aborted a frame for any of the causes above
   * - 8
     - early_frame_end
     - a frame end or a frame start came before the 240th line was complete; the frame is
       aborted
   * - 9
     - extra_line
     - a line after the 240th of a frame was dropped
   * - 10
     - frame_done
     - the last pixel of a frame entered the output FIFO, at most 8 pixels before it leaves
       the pins, and no output reset came while the frame was being sent
   * - 11
     - output_dropped
     - an output reset came while a frame was being sent, or the core finished a frame's first
       line during an output reset, and the rest of the frame was dropped (see Clock domains
       and resets). It is set while the reset lasts and again for each later line of the cut
       frame that the core drops, also after the release, so the host clears it after the cut
       frame's end.

Tables
------

The three tables can be read and written at any time. Each lookup reads one whole entry in one
cycle, so it sees either the old or the new entry of a write, never a mix. When a table is
written while a frame runs, which lookups use the new entry is not defined. The four taps of a
pixel pass VST_TABLE in one cycle and so use one version of it. WEIGHT_TABLE is read once per
offset and IVST_TABLE once per tap, in successive cycles, so the lookups of one pixel may use
different versions of those two tables.

* VST_TABLE, 32 entries: a 12-bit tap t selects entry i = t[11:7] and gives the stabilized
  10-bit value s = min(1023, base + ((slope x t[6:0]) >> 6)). Reset: base = 32i, slope = 16,
  so s = t >> 2.
* WEIGHT_TABLE, 64 entries of 8 bits: weight of a patch distance D is entry
  min(D >> dist_shift, 63). Reset: 255 - 4i.
* IVST_TABLE, 32 entries: a 10-bit value q selects entry i = q[9:5] and gives the 12-bit output
  min(4095, base + ((slope x q[4:0]) >> 3)). Reset: base = 128i, slope = 32, so the output is 4q.

Filter function
---------------

The output is a bit-exact function of the input frame, the tables and FILTER. Pixels are
addressed as P(x, y) with column x in 0..319 and row y in 0..239. Outside the image the row and
the column are clamped to the nearest edge. Each pixel has four taps, and s_i is tap i after
VST_TABLE.

* The distance of offset (dx, dy), with dx and dy in -2..2, at (x, r) is
  e = min(16383, sum over i of (s_i(x, r) - s_i(x + dx, r + dy))^2).
* The column sum is C(x) = e(x, y - 1) + e(x, y) + e(x, y + 1) for centre row y.
* The patch distance is D(x) = C(x - 1) + C(x) + C(x + 1), with D(0) = 2C(0) + C(1) and
  D(319) = C(318) + 2C(319).
* The weight is the WEIGHT_TABLE entry of D for the 24 offsets other than (0, 0), and
  center_weight for (0, 0).
* With W the sum of the 25 weights and V_i the sum of weight x s_i(x + dx, y + dy), the
  filtered value is q_i = floor((2V_i + W) / (2W)). When W is 0, q_i is the centre pixel's own
  s_i.
* The output tap is q_i after IVST_TABLE.

Video input
-----------

The receiver takes CSI-2 packets on virtual channel 0: frame start (data type 0x00), frame end
(0x01) and RAW12 lines (0x2C) of 1920 bytes. Each line holds 320 pixels with their four taps
interleaved (tap 0 to tap 3 of pixel 0, then pixel 1), two 12-bit samples in three bytes as
RAW12 packs them. Packets of other data types or virtual channels are ignored. The header ECC
corrects one bit and detects two. The payload CRC-16 is checked at the end of the line.

The sensor must send each packet in its own HS burst. The receiver decodes only the first
packet after the sync of a burst, so any further packet in the same burst is ignored with its
payload and sets no STATUS bit. A frame start lost this way loses its frame. Its lines are
ignored, or dropped with STATUS.extra_line when they follow a complete frame whose frame end
was lost as well. A lost line moves the frame's later lines up one row. Those lines leave the
output as usual, and the frame is aborted when its frame end or the next frame start arrives
(STATUS.early_frame_end and STATUS.frame_abort), so it ends short and does not count in
FRAME_COUNT. A lost frame end after 240 lines changes nothing.

A frame holds exactly 240 lines. The sensor must keep its line period at least 320 x S core
cycles (see LANES in Registers) and its frame blanking at least four line periods.
The last line of the filtered frame has left the output at most
4 x max(320 x S clk_core cycles, 641 clk_host cycles) + 650 clk_host cycles after the frame's
last line has arrived, at any line period of at least 641 clk_host cycles. Row 236 is filtered
while the last line arrives and rows 237 to 239 follow, each in 320 slots. Every line needs
641 clk_host cycles at the port (640 with vid_lval high and one low), so the last rows wait for
the port where it is the slower, and the last line leaves within 650 cycles with its crossing to
clk_host. At a shorter line period that still holds 640 clk_host cycles the lines stay whole,
but each can leave up to one clk_host cycle later than the one before, and the last line up to
240 clk_host cycles later than the bound. At clk_core 115 MHz, clk_host 50 MHz, BYTE_CLK 80 MHz
and the shortest line period, the last line has left about four line periods (at most 4.1)
after the frame's last line.

Video output
------------

The output sends one pixel in two clk_host cycles, one tap on each edge, edge aligned with
vid_clk:

.. list-table::
   :header-rows: 1

   * - vid_clk edge
     - vid_data
   * - rising, first cycle
     - tap 0
   * - falling, first cycle
     - tap 1
   * - rising, second cycle
     - tap 2
   * - falling, second cycle
     - tap 3

vid_lval is high for exactly 640 clk_host cycles for each of the 240 lines, with no gap inside
a line. vid_fval rises one clk_host cycle before the first vid_lval of a frame and falls one
cycle after the last. vid_data, vid_lval and vid_fval switch within 1.0 ns of the vid_clk edge
at the pad with 10 pF load. vid_data is 0 whenever vid_lval is low. The pins switch only at
vid_clk edges, also when a reset is asserted. rst_n, out_reset and core_reset are asserted
asynchronously in the host domain, but each pin's DDR cell still sends the half that it has
loaded for the next vid_clk edge, so the pins are low from the second vid_clk edge after the
assertion, at most one clk_host period later.

A line is sent only once it is completely filtered, so vid_lval never breaks. Finished lines
wait in an output queue of 1,536 pixels (4.8 lines) and cross to clk_host through an 8-entry
FIFO. A line starts at the port once four of its pixels wait in that FIFO. Lines follow at the
sensor's line period.

The core refills the output FIFO at one pixel per 4 core cycles or faster, and the port takes a
pixel in two clk_host cycles. clk_core must therefore be at least twice clk_host, or lines do
not stay whole at the pins. clk_host must also be fast enough for the 640 cycles of a line to
fit in the sensor's line period. BYTE_CLK runs at up to 80 MHz. clk_core must also be at least
0.75 times BYTE_CLK with three candidate lanes and 0.73 times with two (60 MHz and 58.4 MHz at
BYTE_CLK 80 MHz), or the 8-word input FIFO overflows during a frame's first line
(STATUS.overflow) and every frame is aborted. A burst brings one pixel every three BYTE_CLK
cycles, and the core takes at most (S - 1) / 2 pixels from the input FIFO in S cycles (see LANES
in Registers): 4 in 9 with three lanes and 6 in 13 with two.

clk_core must run while a frame leaves the output. If it stops while a line is at the pins, the
port sends zero taps for each pixel that has not reached the output FIFO in time and still ends
the line after 640 clk_host cycles. The missed pixels are not discarded. They reach the FIFO
once clk_core runs again and start the next line at the pins, so every later line of the frame
is shifted by them, or padded with zeros again where the FIFO runs dry, and the frame can show
more than 240 lines. If a line ends with fewer than four of the frame's pixels left, they wait
with vid_fval high until the next frame's first pixels arrive, then leave as one more line
padded with zeros before vid_fval falls. The next frame follows whole. STATUS.frame_done and
FRAME_COUNT count the cut frame as usual.

Errors
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - payload CRC error
     - The line is used as received. STATUS.crc_error, CRC_COUNT and the row's CRC_ROWS bit
       are set. The frame continues. A line that is not used (outside a frame, after an abort
       or after the 240th line) sets none of them.
   * - one-bit header error
     - Corrected. STATUS.ecc_corrected is set. The packet is used.
   * - inside a frame: two-bit header error, word count other than 1920, short line, input
       FIFO overflow, start-of-transmission error, frame end before 240 lines
     - The frame is aborted: the line being sent at the output is completed, then vid_lval
       and vid_fval stay low, and input is discarded until the next frame start. The cause's
       STATUS bit and STATUS.frame_abort are set. After a start-of-transmission error the
       burst's own packet is used as outside a frame. A frame aborted after its lines 0 to n-1
       leaves at most its rows 0 to n-5 at the output, because a row is released only once
       four more lines have begun.
   * - two-bit header error outside a frame
     - The packet is dropped and STATUS.header_error is set. Nothing else changes.
   * - start-of-transmission error outside a frame
     - STATUS.sot_error is set and the burst's packet is used, so a frame start in it opens
       its frame.
   * - receiver reset inside a frame
     - The frame is aborted as above when the next frame start arrives, whether
       CONTROL.enable is 1 or 0. STATUS.frame_abort alone is set, without early_frame_end,
       and the frame start then starts its frame if CONTROL.enable is 1.
   * - frame start inside a frame
     - The open frame is aborted as above. STATUS.early_frame_end and STATUS.frame_abort are
       set. The new frame starts if CONTROL.enable is 1 and is ignored otherwise.
   * - fault after the 240th line of a frame, before its frame end
     - The frame is complete, and no fault aborts it. A two-bit header error sets
       STATUS.header_error alone. A start-of-transmission error sets STATUS.sot_error, and the
       burst's packet is then handled as any other. Every RAW12 packet, short or of any word
       count, is dropped and sets STATUS.extra_line alone.
   * - other data type or virtual channel
     - Ignored.
   * - all weights zero at a pixel
     - The pixel's own stabilized taps are sent through IVST_TABLE.

Releases 1.0 to 2.2 let the abort of a frame reach the whole frame before it. When a frame
start comes within about four line periods of a whole frame's end and its frame is aborted
before any of its lines arrive, the whole frame's last four lines leave only one for each line
of the next frame, and vid_fval stays high until then. The next frame overflows the input FIFO
and is aborted after about four lines, so FRAME_COUNT counts the whole frame but not the next
one. With no next frame, the whole frame never ends (design review, finding 47).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table written over SPI while a frame runs
     - each lookup uses the old or the new entry, and which one is not defined (see Tables)
   * - FILTER written over SPI while a frame runs
     - each weight uses the old or the new dist_shift and center_weight, and which pixels use
       the new value is not defined
   * - STATUS write-1-to-clear in the same cycle as an event on that bit
     - the bit stays set
   * - CRC_COUNT written in the same cycle as a CRC error
     - the count becomes 1
   * - line-buffer word written by the input and read by the window in one slot
     - never happens in the same cycle: each line buffer has one access per cycle and a
       fixed slot schedule, and a row is written only into columns that the window has
       already read for the row it replaces
   * - output queue full
     - never happens in normal operation, because the queue holds 4.8 lines and a line leaves
       the pins in 12.8 us, about half the shortest line period at three lanes. The core would
       hold back its next slot rather than overwrite a queued pixel.
   * - SPI access while a domain is in reset
     - registers and tables are in the core domain and answer as usual; a write of
       CONTROL takes effect as for any write
   * - SPI frame cut short
     - discarded
