Lowest clk_core against BYTE_CLK
================================

The interface specification (Video output) limited clk_core only against clk_host. At
clk_host 25 MHz, clk_core 50 MHz and BYTE_CLK 80 MHz, clocks that it allowed, every frame
overflows the input FIFO in its first line and is aborted. The specification now states the
limit against BYTE_CLK: clk_core at least 0.75 times BYTE_CLK with three candidate lanes and
0.73 times with two. This record gives the reason for the figures and the runs that check them
against the RTL.

Reason
------

Read in frame_control (POP WINDOW). A pixel is taken from the input FIFO only in a cycle whose
pop window is open. The window is registered and closed in the cycle after a pop, and closed in
the two slot phases where the popped pixel would be written on the window read or on the queue
write (LAND_EARLY and LAND_LATE, which follow each other). Of a slot's S cycles, S - 2 lie in
one run between those two phases, and at most every other cycle of that run takes a pixel:
(S - 1) / 2 pixels in S cycles for odd S, 4 in 9 at LANES 3 and 6 in 13 at LANES 2.

A RAW12 pixel is 6 bytes, and the D-PHY's two lanes bring 2 bytes per BYTE_CLK cycle, so a burst
brings one pixel every 3 BYTE_CLK cycles. The core keeps up where
clk_core x (S - 1) / (2 x S) >= BYTE_CLK / 3, that is clk_core >= 2 x S / (3 x (S - 1)) x
BYTE_CLK: 0.750 at LANES 3 and 0.722 at LANES 2. The specification gives 0.75 and 0.73. Below
the limit the FIFO's backlog grows through each 320-pixel line by
320 x (1 - clk_core / limit) pixels, and the 8-word FIFO absorbs only a few, so a clk_core a
little below the limit still passes at LANES 2 and one further below fails.

Runs
----

``runs/frame_latency_probe.py`` (see the frame latency record) made copies of level
``berkane3_lp``'s patched testbench (release 2.3's RTL, LANES 3) and of release 1.1's testbench
(the RTL with the SPI held-access patch, LANES 2). Each run sends one whole frame of the workload
case at the shortest line period and compares every pixel, with clk_host at half clk_core.
Each ran in the simulator with two threads, at commit 1ccd2b3's RTL and testbench. Runs are
named ``clk-L3-NAME`` and ``clk-L2-NAME``; ``ratio`` is clk_core / BYTE_CLK.

========== ======== ======== ====== =================================================
run        BYTE_CLK clk_core ratio  result
           MHz      MHz
========== ======== ======== ====== =================================================
L3-b80c60  80.0     60.0     0.750  BENCH PASS, frame whole, latency 4.226 line periods
L3-b80c59  80.0     59.0     0.738  BENCH FAIL, STATUS 0x000000A0
L3-b80c50  80.0     50.0     0.625  BENCH FAIL, STATUS 0x000000A0
L3-b60c45  60.0     45.0     0.750  BENCH PASS, frame whole, 4.225
L3-b60c44  60.0     44.0     0.733  BENCH FAIL, STATUS 0x000000A0
L3-b40c30  40.0     30.0     0.750  BENCH PASS, frame whole, 4.224
L3-b40c29  40.0     29.0     0.725  BENCH FAIL, STATUS 0x000000A0
L2-b80c58  80.0     58.4     0.730  BENCH PASS, frame whole, 4.163
L2-b80c57  80.0     57.0     0.713  BENCH PASS, frame whole, 4.169
L2-b80c56  80.0     56.0     0.700  BENCH FAIL, STATUS 0x000000A0
L2-b80c50  80.0     50.0     0.625  BENCH FAIL, STATUS 0x000000A0
L2-b40c30  40.0     30.0     0.750  BENCH PASS, frame whole, 4.158
L2-b40c29  40.0     29.2     0.730  BENCH PASS, frame whole, 4.164
L2-b40c28  40.0     28.0     0.700  BENCH FAIL, STATUS 0x000000A0
========== ======== ======== ====== =================================================

STATUS 0xA0 is overflow and frame_abort, read when the frame had not left the output 12 line
periods after its last line. L3-b80c50 and L2-b80c50 are the case of the specification's old
text (clk_host 25 MHz). At each of three byte clocks the three-lane chip passes at 0.75 and
fails at 0.738 or below, so the limit is a ratio, as the reason gives, and 0.75 has no room
below it. The two-lane chip passes at 0.73 at 80 and 40 MHz and at 0.713, and fails at 0.70.

A first set of these runs lost the frame at clk_core 29.2 MHz and below with STATUS 0: the
probe sent the frame start at once after the SPI write that sets CONTROL.enable, and at that
clk_core the enable had not yet reached the receiver, which ignores a frame start with enable
0, as the specification says. The probe now sends the frame start 64 core cycles after that
write, and the table above is from the probe with that wait. Two runs of the frame latency
record repeated with it give the same latency within 30 ns, about one clk_host cycle: 101.771 us against 101.794
at 115, 50 and 80 MHz (LANES 3) and 291.781 us against 291.754 at 57.5, 50 and 80 MHz (LANES 2).

Not run
-------

* Netlists; the runs are RTL only.
* A four-lane build, which no level makes (S = 7, 3 pixels in 7 cycles, limit 0.78 by the
  reason above).
* Line periods other than the shortest, and BYTE_CLK below 40 MHz.
