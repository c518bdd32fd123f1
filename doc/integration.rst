BERKANE-NLM integration notes
=============================

BERKANE-NLM is a 3520 x 3033 um die in IHP SG13G2 with a ring of 68 sg13g2_io pads, 17 on each
edge, for a 68-pin QFN with 17 leads a side. Pad k of an edge bonds to lead k of the facing
side, counted from the same corner, so no bond wire turns a corner. The bond pads (70 x 70 um)
stand outside the pad cells, 70 um in from the die edge. The D-PHY receiver is the analog team's
macro and is included as a black box, with views that we wrote from their note.

Pad list
--------

Pads are numbered from a corner. The north and south edges count from the west, the east and
west edges from the south. A signal pad is instance ``u_pad_<port>`` (``u_pad_vid_data_11`` for
a bus bit), and a supply pad is ``u_pad_<supply>_<edge><n>``, numbered from the same corner
(``u_pad_vdd_north0``). The bond pad centres are in die coordinates, with the origin at the
southwest corner of the die.

The table is the pad list of the release-1.0 layout, which release 1.1 keeps pad for pad. ``handoff/pad_list.tcl`` wrote it from the
routed database as ``build/handoff/pads.csv`` (``make handoff``), and ``handoff/pad_table.py``
turned the CSV into this table. The floorplan check holds every pad to this edge, place and cell,
and fails on a layout with two pads swapped.

=====  =====  ==================  ===================  ================  =============  =============  ===========
edge   order  pad                 cell                 net               bond pad x um  bond pad y um  group
=====  =====  ==================  ===================  ================  =============  =============  ===========
north  1      u_pad_vdd_north0    sg13g2_IOPadVdd      ``VDD``           444.0          2928.0         core supply
north  2      u_pad_vss_north0    sg13g2_IOPadVss      ``VSS``           609.0          2928.0         core supply
north  3      u_pad_clk_core      sg13g2_IOPadIn       ``clk_core``      773.0          2928.0         signal
north  4      u_pad_iovdd_north0  sg13g2_IOPadIOVdd    ``IOVDD``         938.0          2928.0         I/O supply
north  5      u_pad_spi_sck       sg13g2_IOPadIn       ``spi_sck``       1102.0         2928.0         signal
north  6      u_pad_spi_cs_n      sg13g2_IOPadIn       ``spi_cs_n``      1267.0         2928.0         signal
north  7      u_pad_spi_mosi      sg13g2_IOPadIn       ``spi_mosi``      1431.0         2928.0         signal
north  8      u_pad_spi_miso      sg13g2_IOPadOut16mA  ``spi_miso``      1596.0         2928.0         signal
north  9      u_pad_iovss_north0  sg13g2_IOPadIOVss    ``IOVSS``         1760.0         2928.0         I/O supply
north  10     u_pad_rst_n         sg13g2_IOPadIn       ``rst_n``         1924.0         2928.0         signal
north  11     u_pad_irq           sg13g2_IOPadOut16mA  ``irq``           2089.0         2928.0         signal
north  12     u_pad_vdd_north1    sg13g2_IOPadVdd      ``VDD``           2253.0         2928.0         core supply
north  13     u_pad_vss_north1    sg13g2_IOPadVss      ``VSS``           2418.0         2928.0         core supply
north  14     u_pad_iovdd_north1  sg13g2_IOPadIOVdd    ``IOVDD``         2582.0         2928.0         I/O supply
north  15     u_pad_vdd_north2    sg13g2_IOPadVdd      ``VDD``           2747.0         2928.0         core supply
north  16     u_pad_vss_north2    sg13g2_IOPadVss      ``VSS``           2911.0         2928.0         core supply
north  17     u_pad_clk_host      sg13g2_IOPadIn       ``clk_host``      3076.0         2928.0         signal
east   1      u_pad_vid_data_11   sg13g2_IOPadOut30mA  ``vid_data[11]``  3415.0         417.0          signal
east   2      u_pad_vid_data_10   sg13g2_IOPadOut30mA  ``vid_data[10]``  3415.0         555.0          signal
east   3      u_pad_vid_data_9    sg13g2_IOPadOut30mA  ``vid_data[9]``   3415.0         692.0          signal
east   4      u_pad_vid_data_8    sg13g2_IOPadOut30mA  ``vid_data[8]``   3415.0         830.0          signal
east   5      u_pad_vid_data_7    sg13g2_IOPadOut30mA  ``vid_data[7]``   3415.0         967.0          signal
east   6      u_pad_iovdd_east0   sg13g2_IOPadIOVdd    ``IOVDD``         3415.0         1104.0         I/O supply
east   7      u_pad_vid_data_6    sg13g2_IOPadOut30mA  ``vid_data[6]``   3415.0         1242.0         signal
east   8      u_pad_vid_data_5    sg13g2_IOPadOut30mA  ``vid_data[5]``   3415.0         1379.0         signal
east   9      u_pad_vid_data_4    sg13g2_IOPadOut30mA  ``vid_data[4]``   3415.0         1517.0         signal
east   10     u_pad_vid_data_3    sg13g2_IOPadOut30mA  ``vid_data[3]``   3415.0         1654.0         signal
east   11     u_pad_vid_data_2    sg13g2_IOPadOut30mA  ``vid_data[2]``   3415.0         1791.0         signal
east   12     u_pad_iovss_east0   sg13g2_IOPadIOVss    ``IOVSS``         3415.0         1929.0         I/O supply
east   13     u_pad_vid_data_1    sg13g2_IOPadOut30mA  ``vid_data[1]``   3415.0         2066.0         signal
east   14     u_pad_vid_data_0    sg13g2_IOPadOut30mA  ``vid_data[0]``   3415.0         2203.0         signal
east   15     u_pad_vid_fval      sg13g2_IOPadOut30mA  ``vid_fval``      3415.0         2341.0         signal
east   16     u_pad_vid_lval      sg13g2_IOPadOut30mA  ``vid_lval``      3415.0         2478.0         signal
east   17     u_pad_vid_clk       sg13g2_IOPadOut30mA  ``vid_clk``       3415.0         2616.0         signal
south  1      u_pad_dphy_d0_p     sg13g2_IOPadAnalog   ``dphy_d0_p``     399.0          105.0          analog
south  2      u_pad_dphy_d0_n     sg13g2_IOPadAnalog   ``dphy_d0_n``     511.0          105.0          analog
south  3      u_pad_dphy_d1_p     sg13g2_IOPadAnalog   ``dphy_d1_p``     623.0          105.0          analog
south  4      u_pad_dphy_d1_n     sg13g2_IOPadAnalog   ``dphy_d1_n``     736.0          105.0          analog
south  5      u_pad_dphy_ck_p     sg13g2_IOPadAnalog   ``dphy_ck_p``     848.0          105.0          analog
south  6      u_pad_dphy_ck_n     sg13g2_IOPadAnalog   ``dphy_ck_n``     960.0          105.0          analog
south  7      u_pad_dphy_rext     sg13g2_IOPadAnalog   ``dphy_rext``     1072.0         105.0          analog
south  8      u_pad_dphy_vdda_0   sg13g2_IOPadAnalog   ``dphy_vdda[0]``  1185.0         105.0          analog
south  9      u_pad_dphy_vdda_1   sg13g2_IOPadAnalog   ``dphy_vdda[1]``  1297.0         105.0          analog
south  10     u_pad_dphy_vssa_0   sg13g2_IOPadAnalog   ``dphy_vssa[0]``  1409.0         105.0          analog
south  11     u_pad_dphy_vssa_1   sg13g2_IOPadAnalog   ``dphy_vssa[1]``  1522.0         105.0          analog
south  12     u_pad_vdd_south0    sg13g2_IOPadVdd      ``VDD``           1821.0         105.0          core supply
south  13     u_pad_vss_south0    sg13g2_IOPadVss      ``VSS``           2058.0         105.0          core supply
south  14     u_pad_iovdd_south0  sg13g2_IOPadIOVdd    ``IOVDD``         2294.0         105.0          I/O supply
south  15     u_pad_iovss_south0  sg13g2_IOPadIOVss    ``IOVSS``         2531.0         105.0          I/O supply
south  16     u_pad_vdd_south1    sg13g2_IOPadVdd      ``VDD``           2767.0         105.0          core supply
south  17     u_pad_vss_south1    sg13g2_IOPadVss      ``VSS``           3004.0         105.0          core supply
west   1      u_pad_vdd_west0     sg13g2_IOPadVdd      ``VDD``           105.0          417.0          core supply
west   2      u_pad_vss_west0     sg13g2_IOPadVss      ``VSS``           105.0          555.0          core supply
west   3      u_pad_test_mode     sg13g2_IOPadIn       ``test_mode``     105.0          692.0          signal
west   4      u_pad_scan_en       sg13g2_IOPadIn       ``scan_en``       105.0          830.0          signal
west   5      u_pad_scan_in_0     sg13g2_IOPadIn       ``scan_in[0]``    105.0          967.0          signal
west   6      u_pad_scan_in_1     sg13g2_IOPadIn       ``scan_in[1]``    105.0          1104.0         signal
west   7      u_pad_scan_in_2     sg13g2_IOPadIn       ``scan_in[2]``    105.0          1242.0         signal
west   8      u_pad_scan_in_3     sg13g2_IOPadIn       ``scan_in[3]``    105.0          1379.0         signal
west   9      u_pad_vdd_west1     sg13g2_IOPadVdd      ``VDD``           105.0          1517.0         core supply
west   10     u_pad_vss_west1     sg13g2_IOPadVss      ``VSS``           105.0          1654.0         core supply
west   11     u_pad_iovss_west0   sg13g2_IOPadIOVss    ``IOVSS``         105.0          1791.0         I/O supply
west   12     u_pad_scan_out_0    sg13g2_IOPadOut16mA  ``scan_out[0]``   105.0          1929.0         signal
west   13     u_pad_scan_out_1    sg13g2_IOPadOut16mA  ``scan_out[1]``   105.0          2066.0         signal
west   14     u_pad_scan_out_2    sg13g2_IOPadOut16mA  ``scan_out[2]``   105.0          2203.0         signal
west   15     u_pad_scan_out_3    sg13g2_IOPadOut16mA  ``scan_out[3]``   105.0          2341.0         signal
west   16     u_pad_vdd_west2     sg13g2_IOPadVdd      ``VDD``           105.0          2478.0         core supply
west   17     u_pad_vss_west2     sg13g2_IOPadVss      ``VSS``           105.0          2616.0         core supply
=====  =====  ==================  ===================  ================  =============  =============  ===========

clk_host stands at the east end of the north edge and vid_clk at the north end of the east edge,
so the host clock enters next to the output pads that it times. The D-PHY pads stand each below
its macro pin at a 112.32 um pitch. The other pads of each edge are spread evenly.

Pad cells
---------

======================  =====  ===========================================================
cell                    count  pads
======================  =====  ===========================================================
sg13g2_IOPadIn          12     clk_core, clk_host, spi_sck, spi_cs_n, spi_mosi, rst_n,
                               test_mode, scan_en, scan_in[3:0]
sg13g2_IOPadOut16mA     6      spi_miso, irq, scan_out[3:0]
sg13g2_IOPadOut30mA     15     vid_data[11:0], vid_fval, vid_lval, vid_clk
sg13g2_IOPadAnalog      11     dphy_d0_p/n, dphy_d1_p/n, dphy_ck_p/n, dphy_rext,
                               dphy_vdda[1:0], dphy_vssa[1:0]
sg13g2_IOPadVdd         8      core supply
sg13g2_IOPadVss         8      core ground
sg13g2_IOPadIOVdd       4      I/O supply
sg13g2_IOPadIOVss       4      I/O ground
======================  =====  ===========================================================

spi_miso, irq and scan_out use the 16 mA output pad. The 4 mA pad took 8.6 to 9.2 ns into
10 pF, which left too little of the SPI, interrupt and scan output budgets, and the 16 mA pad
takes about 4.4 ns.

All 15 output pads on the east edge are of one type so that their delays match. Each is driven
by a DDR cell beside it that switches the pad on the clk_host edge (BERKANE-NLM plan, Output).

The corners take sg13g2_Corner cells, and I/O fillers close the gaps between pads, because
some of the kit's supply pads break its rules where they abut another pad.

Supplies
--------

=============================  ================  ===========================================
supply                         nominal           pads (north, east, south, west)
=============================  ================  ===========================================
core VDD/VSS                   1.2 V             8 pairs (3, 0, 2, 3)
I/O IOVDD/IOVSS                3.3 V             4 IOVDD (2, 1, 1, 0), 4 IOVSS (1, 1, 1, 1)
D-PHY analog, dphy_vdda/vssa   1.2 V             2 pairs, south pads 8 to 11
=============================  ================  ===========================================

The pad cells join through fillers and corner cells, so VDD, VSS, IOVDD and IOVSS each run around
the whole pad ring and all pads of a supply feed it together. The VDD and VSS pads also feed the
core ring inside the pads, which supplies the D-PHY's digital side (8 mA). The ring meets the
supply pads' pins on the pins' own layers; where a pad cell's TopMetal1 and TopMetal2 pins of one
net overlap, the cell's own TopVia2 cuts join them and the chip has no TopVia2 of the grid. The
chip GDS of the releases as tagged (1.0 to 2.3) has 24 grid TopVia2 arrays there, which break the
kit's rules TV2.a and TV2.b; the GDS built from the current flow has none, and its routed DEF
equals the release's but for those 24 via placements. The D-PHY's analog supply is its own. It
reaches only the macro's VDDA and VSSA pins and must come from a separate 1.2 V supply on the
board.

Clocks and resets at the pins
-----------------------------

The input clocks enter through sg13g2_IOPadIn pads on the north edge. The four source clocks are
asynchronous to each other, and the constraints take each with a 50% duty cycle.

==========  =========  =====================  ====================  ===================================
pin         direction  functional mode        scan shift            note
==========  =========  =====================  ====================  ===================================
clk_core    in         115 MHz (8.695 ns)     25 MHz (40 ns)        core, SRAMs, registers
clk_host    in         50 MHz (20 ns)         replaced by clk_core  output FIFO read side, DDR cells
spi_sck     in         up to 20 MHz (50 ns)   replaced by clk_core  idles low (SPI mode 0)
vid_clk     out        50 MHz, from clk_host  not timed             free running, also in output reset
rst_n       in         asynchronous, low      held high by tester   chip reset
==========  =========  =====================  ====================  ===================================

The byte clock (80 MHz, 12.5 ns) comes from the D-PHY's BYTE_CLK pin and never reaches a pin of
the chip. In scan shift test_mode selects clk_core at every clock mux, so one clock shifts all
four chains.

vid_clk and the video pins leave through identical DDR cells on both edges of clk_host. The duty
cycle of clk_host therefore passes straight to vid_clk and to the data halves, and the board must
keep it close to 50%.

rst_n is asserted asynchronously in every domain. Each domain releases it through its own
two-flop synchronizer, so a domain leaves reset two of its own clock edges after rst_n rises.
The byte domain leaves reset only once BYTE_CLK runs. In test_mode the synchronizers are
bypassed and every domain reset follows rst_n directly.

Power-up order
--------------

We have no sequencing rule from the kit's I/O cells and have checked none, so the order below is
what the logic needs and the supply order itself is open.

#. Bring up IOVDD (3.3 V) and VDD (1.2 V) with rst_n held low, spi_cs_n high, and test_mode and
   scan_en low.
#. Bring up the D-PHY's analog supply (dphy_vdda, 1.2 V) before the receiver is enabled.
#. Start clk_core and clk_host, and release rst_n once both run. vid_clk runs from then on, and
   vid_lval and vid_fval stay low until the first frame.
#. Over SPI, write CONTROL.settle while CONTROL.phy_enable is 0, then set phy_enable, then set
   CONTROL.enable. With release 1.1 one access may be made before clk_core starts, and it is
   carried out once the clock runs; every further access before that is ignored and shows 1 on
   spi_miso in its cycles 16 to 23 (BERKANE-NLM interface, Accesses while clk_core is stopped). A frame start is taken only after enable is set (BERKANE-NLM interface,
   Registers).

SPI
---

The SPI port is a slave in mode 0 (CPOL = 0, CPHA = 0). Frames, register map and read latency
are given in the interface specification (BERKANE-NLM interface, SPI). The constraints of mode
func time the pins to these figures:

=====================================================  ==============
figure                                                 value
=====================================================  ==============
spi_sck period                                         50 ns or more
spi_mosi and spi_cs_n setup before the rising edge     10 ns
spi_mosi and spi_cs_n hold after the rising edge       5 ns
spi_cs_n fall before the first rising edge, SCK low    10 ns or more
spi_cs_n high between frames                           50 ns or more
spi_cs_n high when rst_n is released                   required
spi_miso valid after the falling edge                  15 ns
load on spi_miso                                       10 pF
=====================================================  ==============

The spi_cs_n row matters because the falling-edge SPI flops are released from their clear by
chip select, and their timing exception rests on that order (BERKANE-NLM plan, Timing
exceptions).

In release 1.1 spi_miso also carries each access's decision in its cycles 16 to 23, which a
rising-edge register gates and a falling-edge one drives. The gate cuts the margins of
spi_miso, hold most, since the decision register changes on the rising edge that the host
samples on. On the hand-off views the timing read-back of ``make handoff`` finds these margins
at the pins (release 1.0's in parentheses):

=====================================  ===============  ===============  ===============
slack (ns)                             slow             typical          fast
=====================================  ===============  ===============  ===============
spi_mosi, spi_cs_n setup               7.040 (7.185)    7.597 (7.689)    7.919 (7.979)
spi_mosi, spi_cs_n hold                5.422 (5.427)    5.243 (5.245)    5.143 (5.145)
spi_miso setup                         5.092 (5.231)    8.335 (8.423)    10.012 (10.071)
spi_miso hold                          6.144 (31.940)   3.559 (29.061)   2.309 (27.644)
=====================================  ===============  ===============  ===============

Video output window
-------------------

vid_data[11:0], vid_fval and vid_lval must switch within 1.0 ns of each vid_clk edge at the
pins, into 10 pF, with the 0.6 ns setup uncertainty of vid_clk and 5% derates. Each pin is
timed against the vid_clk edge that the same clk_host edge makes. The window is missed at every
corner in setup and at the slow corner in hold. These are the figures of the release run
(release-1.0):

======================  ========  ========  ========
slack (ns)              slow      typical   fast
======================  ========  ========  ========
setup, 1.0 ns window    -0.225    -0.197    -0.137
hold, 1.0 ns window     -0.169    +0.043    +0.200
======================  ========  ========  ========

Every output pad is driven by a buf_16 beside its DDR cell, vid_clk's own select is delayed by
about 0.3 ns at the slow corner to balance setup against hold, and the spine's root hangs on the
host clock mux itself. What is left is mostly the 5% derate on the two pads' 4 ns, which alone
takes the 0.40 ns that the window leaves late (run record "Output window of the video pins").
Counted with the same uncertainty and derates, the pins switch up to 1.23 ns after and 1.17 ns
before the vid_clk edge at the slow corner, against 1.0 ns each way, and a receiver must allow
for that. The timing read-back of ``make handoff`` finds the same window on the hand-off views
to within 5 ps.

Board load and drivers
----------------------

Timing assumes the same board at every pin. A different board moves the figures above.

==================================================  =======  ==========================================
pins                                                load     driver
==================================================  =======  ==========================================
every output (vid_*, spi_miso, irq, scan_out[3:0])  10 pF    the chip's pad (Out30mA on the east edge,
                                                             Out16mA on the north and west edges)
every input, clocks included                        none     sg13g2_buf_4
dphy_* pins                                         none     none, the analog lanes are not timed
==================================================  =======  ==========================================

The output pads' own Liberty limits (1.2 ns transition, 2.1 to 2.6 pF) lie below 10 pF. Their
delay tables reach 10 to 30 pF, and sign-off holds the pads to the tables' range at that load.
The chip's Liberty models leave the input driver out (see Hand-off views), so a parent design
applies its own.

Supply pads and current
-----------------------

The table gives the DC current of every core supply pad on the workload of run release-1.0, from
sign-off's current map, as the pad EM check (``checks/pad_em_check.py``) reads it. Pads are
listed from the edge's first, with the edge's total in parentheses. Each pad's limit is its
TopMetal2 connection at the technology LEF's DC current density of 16 mA/um, 65 um for a VDD pad
(1,040 mA) and 70 um for a VSS pad (1,120 mA).

======  =====================================  =====================================  =====  =====
edge    VDD pads, mA                           VSS pads, mA                           IOVDD  IOVSS
======  =====================================  =====================================  =====  =====
north   2.285, 0.624, 14.259 (17.2)            0.282, 0.491, 12.678 (13.5)            2      1
east    none                                   none                                   1      1
south   0.090, 14.561 (14.7)                   0.107, 14.245 (14.4)                   1      1
west    5.019, 24.599, 12.047 (41.7)           8.130, 24.465, 13.702 (46.3)           0      1
======  =====================================  =====================================  =====  =====

The worst pad carries 24.6 mA (u_pad_vdd_west1) against 1,040 mA. The workload's power is
108.3 mW in run release-1.0, which includes the D-PHY's 9.6 mW, an estimate. The I/O supply pads
are not in the check, so no current is given for them.

IR drop
-------

Static IR drop on the workload of run release-1.0, against the limit of 3% of 1.2 V (36 mV):

======  ==========  ========
rail    drop        of 1.2 V
======  ==========  ========
VDD     14.3 mV     1.19%
VSS     13.3 mV     1.11%
======  ==========  ========

Both figures include the D-PHY's 8 mA, which is an estimate.

D-PHY views
-----------

The macro ``dphy_rx`` (instance ``u_dphy``) sits in the core box's southwest corner at
(360.00, 362.88) um in R0. Our views are generated by a script beside them, with the figures
below, and each view states that it is an estimate.

The LEF is a CLASS BLOCK of 1240 x 720 um:

* digital pins on the east edge (x = 1600.00 um in the die), Metal3, 3.36 um pitch from
  y = 651.84 um in the macro (1014.72 um in the die) downward in the order SETTLE[5:0], ENABLE,
  CLK_ACTIVE, RX_ERR_SOT, RX_SYNC, RX_VALID0, RX_DATA0[7:0], BYTE_CLK, RX_DATA1[7:0], RX_VALID1,
  with an empty slot on each side of BYTE_CLK
* analog pins on the south edge (y = 362.88 um in the die), Metal2, 112.32 um pitch from
  x = 56.16 um in the macro (416.16 um in the die) in the order DP0, DN0, DP1, DN1, CKP, CKN,
  REXT, VDDA0, VDDA1, VSSA0, VSSA1 (USE ANALOG)
* VDD and VSS, alternating, as twelve TopMetal1 pins on the north edge and six TopMetal2 pins
  on the east edge
* an obstruction over the whole macro on Metal1 to TopMetal2, cut back around each pin by
  0.6 um (Metal2, Metal3), 2 um (TopMetal1) or 5 um (TopMetal2)

The receiver expects the byte interface to behave as below. The outcome of a start-of-transmission
error is given in the interface specification (BERKANE-NLM interface, Errors).

==========================  ======================================================================
pins                        behaviour
==========================  ======================================================================
RX_SYNC                     high, with RX_VALID0, in the byte clock that carries packet bytes 0
                            and 1. A sync one byte clock ahead of the first bytes receives nothing.
RX_DATA0, RX_DATA1          byte 2n on RX_DATA0, byte 2n+1 on RX_DATA1
RX_VALID0, RX_VALID1        both high in every cycle of a burst. RX_VALID1 is low in a last cycle
                            with one byte.
RX_ERR_SOT                  a one-cycle pulse, either with the RX_SYNC of a burst whose leader had
                            an error, or alone
CLK_ACTIVE                  not used
ENABLE                      while it is 0 the macro presents no burst
BYTE_CLK                    may stop between bursts, as a clock lane does in non-continuous
                            mode, and while ENABLE is 0. Before it stops it must run for five
                            cycles after the last bytes of a burst, which the receiver needs to
                            pass the burst's last word to the input FIFO.
==========================  ======================================================================

The Liberty comes in three corners (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Every
byte-side output has a rising-edge arc from BYTE_CLK, whose delay is the clock-to-data time plus
the drive resistance times the load. BYTE_CLK has no arc because the constraints create
clk_byte on it. ENABLE and SETTLE have no checks, because they are static while the receiver is
disabled. The Liberty holds no power, and the sign-off limits add 9.6 mW to the instance
instead. A behavioral model at the byte interface serves the testbench.

The figures behind the views are estimates:

==============================  =========================================  =================
figure                          value                                      from
==============================  =========================================  =================
size                            1240 x 720 um (0.893 mm2)                  our plan
byte clock                      up to 80 MHz                               analog team
byte data after BYTE_CLK        1.0 ns fast, 4.4 ns slow, at no load       analog team
byte data, typical corner       2.5 ns at no load                          our estimate
output drive resistance         0.9, 1.3, 2.0 kohm (fast, typical, slow)   our estimate
output slew at no load          0.10, 0.18, 0.30 ns                        our estimate
load limit per output           0.3 pF                                     our estimate
ENABLE and SETTLE capacitance   6 fF                                       our estimate
analog pin capacitance          0.5 pF, bond pad excluded                  our estimate
digital supply                  8 mA at 1.2 V, 9.6 mW from core VDD        analog team
==============================  =========================================  =================

Every figure of ours that rests on these is an estimate too: the byte-clock capture margins
(BERKANE-NLM plan, Byte-clock capture), the timing of clk_byte in every run, the workload
power, the supply pad currents and the IR drop above.

Every D-PHY pin is wired to its pad cell's padres pin. In the kit's netlist padres reaches the
pad through the secondary protection, a 587 ohm resistor. That is too much for the 640 Mb/s
lanes, for the bias resistor on REXT and for the analog supply, so the connection must be agreed
with the analog team before tape-out.

Because the macro's layout is not in our GDS, the route stage puts an antenna diode beside each
of its input pins and beside every gate that it drives (28 in run release-1.0).

The analog team must confirm:

* the size, the pin order, the pin positions and the layers of the LEF
* the byte data window of 1.0 to 4.4 ns after BYTE_CLK, the drive and the load limit
* that RX_SYNC is high with RX_VALID0 in the byte clock of packet bytes 0 and 1, and that byte
  2n comes on RX_DATA0 and byte 2n+1 on RX_DATA1
* that both valids are high in every cycle of a burst, and RX_VALID1 is low only in a last
  cycle with one byte
* that RX_ERR_SOT is a one-cycle pulse, with the RX_SYNC of a burst whose leader had an error
  or alone
* that CLK_ACTIVE may be left unused
* that the macro presents no burst while ENABLE is 0
* that BYTE_CLK stops only between bursts or while ENABLE is 0, and runs for five cycles after
  the last bytes of a burst before it stops
* the digital supply current of 8 mA from core VDD
* the analog supply on dphy_vdda and dphy_vssa, and its order against VDD at power-up
* the connection of the lanes, REXT and the analog supply through the pad's 587 ohm secondary
  protection resistor, or the pad or connection that replaces it
* that their input gates and output drivers need no diode beyond those above
* that their layout brings the Activ and Metal1 to Metal5 density over the macro that the
  windows below ask for

Density windows
---------------

The kit's density rules hold every 800 x 800 um window, stepped by 400 um from the die's lower
left, to at least 25% Activ (AFil.g2) and 25% of each of Metal1 to Metal5 (MFil.h). Our GDS has
no layout inside the PHY, so the windows that overlap it count its area as empty. Our fill
reaches up to 1 um from the PHY's outline on Metal1 to Metal5, and Activ fill stays out of the
25 um keep-out band (BERKANE-NLM plan, D-PHY corner).

The windows below stay under 25% in the GDS of release 1.0. The best density is what the window
would reach with every free part outside the PHY (and, for Activ, its band) filled at the densest
pattern the kit allows, and every one of them stays under 25%, because the PHY covers 35 to 85%
of the window. The last column is the density that the PHY's own layout must bring over its
part of the window for the assembled chip to pass. The figures come from
``flow/density_windows.py`` on the release GDS. Every other window of every layer is at 25% or
more, and no window is over its maximum.

=======  ========================  =========  ========  =====  ==========
layer    window (um)               PHY share  our fill  best   PHY brings
=======  ========================  =========  ========  =====  ==========
Activ    (400, 0)-(1200, 800)      54.6%      18.2%     18.6%  12.4%
Activ    (400, 400)-(1200, 1200)   85.4%      4.2%      4.4%   24.4%
Activ    (400, 800)-(1200, 1600)   35.4%      22.7%     23.3%  6.4%
Activ    (800, 0)-(1600, 800)      54.6%      18.5%     18.9%  12.0%
Activ    (800, 400)-(1600, 1200)   85.4%      4.2%      4.3%   24.4%
Activ    (800, 800)-(1600, 1600)   35.4%      23.3%     23.8%  4.7%
Activ    (1200, 400)-(2000, 1200)  42.7%      18.5%     18.6%  15.2%
Metal1   (400, 400)-(1200, 1200)   85.4%      8.6%      8.8%   19.2%
Metal1   (800, 400)-(1600, 1200)   85.4%      8.2%      8.4%   19.7%
Metal2   (400, 400)-(1200, 1200)   85.4%      9.3%      9.4%   18.4%
Metal2   (800, 400)-(1600, 1200)   85.4%      9.1%      9.3%   18.6%
Metal3   (400, 400)-(1200, 1200)   85.4%      9.5%      9.6%   18.1%
Metal3   (800, 400)-(1600, 1200)   85.4%      7.7%      7.8%   20.3%
Metal4   (400, 400)-(1200, 1200)   85.4%      11.3%     11.6%  16.1%
Metal4   (800, 400)-(1600, 1200)   85.4%      10.4%     10.9%  17.1%
Metal5   (400, 400)-(1200, 1200)   85.4%      11.5%     11.8%  15.9%
Metal5   (800, 400)-(1600, 1200)   85.4%      9.1%      9.4%   18.6%
=======  ========================  =========  ========  =====  ==========

The two windows over the PHY's middle need 16 to 20% of Metal1 to Metal5 and 24% of Activ over
the PHY's own area. The other Activ windows, which take in only an edge of the PHY, need 5 to
15%. The analog team's layout, with its own fill, must reach these figures.

Hand-off views
--------------

The flow runs from synthesis to the routed chip with its fill, merged into one GDS with the pad
ring, the bond pads, the SRAMs and the seal ring (``make gds``). ``make handoff`` writes the
views of release 1.1's chip into ``build/eco/handoff`` from the ECO's routed database of the same
build, with the scripts in ``handoff/``, and ``make handoff-chip`` those of release 1.0 into
``build/handoff``. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - file
     - contents
     - read back by
   * - berkane_chip.gds
     - the merged chip GDS of ``make gds``, the D-PHY a black box with its LEF pins
     - KLayout, every routed instance counted by master
   * - berkane_chip.lef
     - abstract of the die (3520 x 3033 um), 48 pins on the bond pads' TopMetal2 (44 signal, 4
       supply), every used layer obstructed
     - the router, with the technology LEF
   * - berkane_chip.v, berkane_chip_physical.v
     - gate-level netlist without and with the physical cells (fill, antenna diodes, I/O
       fillers and corners)
     - the router against the cells' LEF, every routed instance counted by master
   * - berkane_chip_slow.spef, _typ.spef, _fast.spef
     - parasitics at each corner
     - the timer, every loaded net annotated
   * - berkane_chip_slow.lib, _typ.lib, _fast.lib
     - timing models of mode func at each corner
     - the timer, arcs into every timed pin, a path from clk_host to vid_clk, the corners in
       order
   * - berkane_chip_func.sdc, berkane_chip_shift.sdc
     - the constraints of each mode as the sign-off times them, clocks propagated
     - the timer, with the netlist and SPEF
   * - pads.csv
     - the pad list
     - the floorplan check holds the layout to the plan

``make handoff`` reads each view back after writing it, and a read-back that cannot run fails.
``make handoff-check-bad`` shows each one failing on a bad copy of its view: a LEF without the irq
pin, a netlist without one fill cell, a SPEF cut after half its nets, a model without the arcs
into irq and a fast model with the slow delays, and a GDS without one SRAM.

Notes on the views:

* The extraction uses the route stage's rules, which hold one nominal model. The typical SPEF
  is that extraction. The slow and fast files scale its resistance and capacitance by 1.12 and
  0.88, which is how far the kit's max and min rule sets stand from their nominal set on the
  signoff-4 layout (+11.4% and -11.8% in capacitance, +11.7% and -11.7% in resistance).
* The SPEF names the pins of the antenna diodes, so it is read with berkane_chip_physical.v.
  With berkane_chip.v the timer drops those pins and leaves 17 nets with a diode only partly
  annotated.
* Each model is written in a session of its own at its corner. With the slow and fast corners
  loaded together, the fast model took the slow corner's minimum periods (7.83 ns for 3.25 ns on
  clk_core, signoff-4 layout). The models are written from the constraints of mode func without
  set_driving_cell, which some timers count into every arc from an input. The router's timer
  gives the same model with it. A parent design applies its own drivers and loads.
* The SDC names the analog pad's cells by ``*/sg13g2_IOPadAnalog``, so it serves at every
  corner's libraries. It states its units (ns, pF), and the timer warns where a reader's
  libraries use others.

In the release run of release 1.0 (release-1.0), ``make handoff`` took 25 s at THREADS=8 and
``make handoff-check-bad`` 18 s. The read-back gives these figures for mode func, beside those of
the sign-off. Release 1.1's views (ECO layout of run release-1.1) read back the same worst setup
and the same model figures, with worst hold -0.169, +0.045 and +0.073 ns:

=====================================  ==========  ==========  ==========
read-back                              slow        typical     fast
=====================================  ==========  ==========  ==========
worst setup, hand-off views (ns)       -0.224      -0.195      -0.134
worst setup, release-1.0 (ns)          -0.225      -0.197      -0.137
worst hold, hand-off views (ns)        -0.169      +0.045      +0.112
worst hold, release-1.0 (ns)           -0.169      +0.043      +0.114
model, clk_host to vid_clk (ns)        5.352       3.210       2.176
model, clk_core minimum period (ns)    7.790       4.719       3.170
=====================================  ==========  ==========  ==========

The instance count of the GDS and of the netlist with physical cells is 247,656, the routed
layout's, and 73,831 without the physical cells (release 1.1: 247,645 and 73,843, 12 cells
added and 23 fill cells fewer). 129 drivers have no parasitics, every one of
them an unused output with no load (128 SRAM data outputs and the D-PHY's CLK_ACTIVE).

The D-PHY stays a black box in every view we produce. The analog team's GDS is merged at the
macro's place, and its LVS and DRC are theirs.

Open items
----------

* The output window of the video port is missed, setup at every corner and hold at the slow
  corner (see Video output window).
* Simultaneous switching on the east edge is not checked. Its 15 Out30mA pads share one
  IOVDD/IOVSS pair on that edge with the rest of the ring.
* The supply order at power-up and the current of the I/O supply pads are not checked.
* The analog supply domain of the D-PHY, and the D-PHY's own timing, power and layout, are not
  checked. They rest on the estimates above.

Three-lane derivative
---------------------

The derivative (level berkane3) is release 1.1's function at LANES = 3 in an outline of its
own. Its pins, pad cells, supplies, clocks, resets, power-up order, SPI timing, board load and
D-PHY are the release's as given above, and this section covers only what differs. The D-PHY's
views, the figures behind them and their standing as estimates are those of D-PHY views, and
every figure below that includes the D-PHY rests on them too.

``make b3-layout`` builds the layout into ``build/berkane3/flow`` and ``make b3-handoff`` writes
its views into ``build/berkane3/handoff``. The figures of the hand-off views below come from run
b3-handoff-1, on the routed database that ``make signoff SIGNOFF_LEVELS=berkane3`` built (routed
DEF MD5 ``b72428b1d48e1c832cdb96c708a74e57``).

Die and pads
~~~~~~~~~~~~

The routed DEF gives a die of 3520 x 3104 um (10.926 mm2), 71 um taller than the release's. The
core box keeps its width, and the extra height goes to channel 2, where the lanes stand
(BERKANE-NLM plan, Floorplan). The D-PHY stays at (360.00, 362.88) um in R0, so its pins and the
south pads are where the release has them.

The 68 pads are the release's, with the same cells in the same order on every edge. The north
and south bond pads keep the release's x, and the north row stands at y = 2999.0 um. The east
(x = 3415.0 um) and west (x = 105.0 um) rows are spread over the taller edges, pad k of both
edges at the same height:

=====  =================  =================  =============
order  east pad           west pad           bond pad y um
=====  =================  =================  =============
1      u_pad_vid_data_11  u_pad_vdd_west0    421.0
2      u_pad_vid_data_10  u_pad_vss_west0    563.0
3      u_pad_vid_data_9   u_pad_test_mode    704.0
4      u_pad_vid_data_8   u_pad_scan_en      845.0
5      u_pad_vid_data_7   u_pad_scan_in_0    987.0
6      u_pad_iovdd_east0  u_pad_scan_in_1    1128.0
7      u_pad_vid_data_6   u_pad_scan_in_2    1269.0
8      u_pad_vid_data_5   u_pad_scan_in_3    1411.0
9      u_pad_vid_data_4   u_pad_vdd_west1    1552.0
10     u_pad_vid_data_3   u_pad_vss_west1    1693.0
11     u_pad_vid_data_2   u_pad_iovss_west0  1835.0
12     u_pad_iovss_east0  u_pad_scan_out_0   1976.0
13     u_pad_vid_data_1   u_pad_scan_out_1   2117.0
14     u_pad_vid_data_0   u_pad_scan_out_2   2259.0
15     u_pad_vid_fval     u_pad_scan_out_3   2400.0
16     u_pad_vid_lval     u_pad_vdd_west2    2541.0
17     u_pad_vid_clk      u_pad_vss_west2    2683.0
=====  =================  =================  =============

``pads.csv`` in the derivative's hand-off folder holds the whole list in the release's form.

Clocks and throughput
~~~~~~~~~~~~~~~~~~~~~

The clocks are the release's, clk_core at 115 MHz (8.695 ns) among them. With three lanes the
core takes 9 core cycles a pixel instead of 13, and the LANES register reports 3 lanes and
S = 9. The sign-off bench measures the cycles, and its goal holds (cycles - 1) x lanes to at
most 24, so that one cycle fewer could not hold the 25 search offsets. The figures are those of
the sign-off record (run berkane3-record-2, which wrote the rows that run make-signoff-1 found
missing):

==============================  ===============  ===============
figure                          release 1.1      berkane3
==============================  ===============  ===============
lanes                           2                3
core cycles a pixel             13               9
lane cycles over the first      24               24
pixel rate, Mpixel/s            8.847            12.779
line period (320 x S cycles)    36.17 us         25.04 us
==============================  ===============  ===============

12.78 Mpixel/s leaves a margin of 66% over the application's 7.68 Mpixel/s. The link can
deliver a pixel every 4.3 core cycles (BERKANE-NLM plan, Rates), so it still outpaces the slot.

The timing read-back of ``make b3-handoff`` gives these figures for mode func on the
derivative's views (run b3-handoff-1):

=====================================  ==========  ==========  ==========
read-back                              slow        typical     fast
=====================================  ==========  ==========  ==========
worst setup (video pins), ns           -0.226      -0.196      -0.134
worst hold, video pins, ns             -0.180      +0.038      +0.199
spi_mosi, spi_cs_n setup, ns           7.615       7.940       8.133
spi_mosi, spi_cs_n hold, ns            5.128       5.070       5.035
spi_miso setup, ns                     4.927       8.252       9.975
spi_miso hold, ns                      6.830       3.964       2.569
model, clk_host to vid_clk, ns         5.409       3.246       2.198
model, clk_core minimum period, ns     7.666       4.693       3.129
=====================================  ==========  ==========  ==========

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload's power is 132.4 mW in the derivative's sign-off figures (run berkane3-signoff-1,
which run make-signoff-1 matched in its record check), against the release's 108.3 mW. It
includes the D-PHY's 9.6 mW. Static IR drop is 1.50% of 1.2 V (18.0 mV) on VDD and 1.15%
(13.8 mV) on VSS in run berkane3-close-1, against the limit of 3% (36 mV). The worst core supply
pad carries 29.1 mA (u_pad_vss_west1) against its 1,120 mA (run berkane3-checks-1). The drop and
the pad currents include the D-PHY's 8 mA.

Video output window (berkane3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative misses the 1.0 ns window of the video pins as the release does, by a little more,
and the miss is listed as an open item of the level. Run berkane3-signoff-1 gives these figures,
the fast hold from run berkane3-close-1 on the same routed DEF, and run make-signoff-1 found the
same setup at every corner and the same hold at the slow one:

======================  ========  ========  ========
slack (ns)              slow      typical   fast
======================  ========  ========  ========
setup, 1.0 ns window    -0.235    -0.203    -0.140
hold, 1.0 ns window     -0.189    +0.031    +0.191
======================  ========  ========  ========

At the slow corner the pins thus switch up to 1.24 ns after and 1.19 ns before the vid_clk edge,
counted with the same uncertainty and derates, and a receiver must allow for that. The floor is
the sum of setup and hold slack for each clk_host edge, which no centering or duty-cycle
correction of vid_clk can improve on. In run window-floor-b3 it is -0.142 ns for the rising
edge and -0.325 ns for the falling edge at the slow corner (+0.211 and +0.113 ns typical,
+0.438 and +0.388 ns fast), so the window cannot be met on this layout by moving vid_clk alone
(run record "Output window of the video pins", Floor per edge on the three-lane derivative).

Density windows (berkane3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY stands where it does in the release, so the same windows overlap it and stay under 25%
in our GDS. The analog team's layout must bring these densities over the PHY's part of each
window, up to 1.6 points more than for the release on Metal1 to Metal3. The figures come from
``flow/density_windows.py`` on the derivative's hand-off GDS (run b3-handoff-1):

=======  ========================  =========  ========  =====  ==========
layer    window (um)               PHY share  our fill  best   PHY brings
=======  ========================  =========  ========  =====  ==========
Activ    (400, 0)-(1200, 800)      54.6%      18.2%     18.6%  12.4%
Activ    (400, 400)-(1200, 1200)   85.4%      4.3%      4.7%   24.3%
Activ    (400, 800)-(1200, 1600)   35.4%      22.6%     23.3%  6.8%
Activ    (800, 0)-(1600, 800)      54.6%      18.5%     18.9%  12.0%
Activ    (800, 400)-(1600, 1200)   85.4%      4.3%      4.6%   24.2%
Activ    (800, 800)-(1600, 1600)   35.4%      23.6%     24.1%  4.0%
Activ    (1200, 400)-(2000, 1200)  42.7%      18.9%     19.0%  14.2%
Metal1   (400, 400)-(1200, 1200)   85.4%      7.8%      8.0%   20.1%
Metal1   (800, 400)-(1600, 1200)   85.4%      6.8%      6.9%   21.3%
Metal2   (400, 400)-(1200, 1200)   85.4%      8.0%      8.1%   19.9%
Metal2   (800, 400)-(1600, 1200)   85.4%      7.8%      8.0%   20.2%
Metal3   (400, 400)-(1200, 1200)   85.4%      8.4%      8.4%   19.5%
Metal3   (800, 400)-(1600, 1200)   85.4%      7.5%      7.5%   20.6%
Metal4   (400, 400)-(1200, 1200)   85.4%      11.2%     11.4%  16.2%
Metal4   (800, 400)-(1600, 1200)   85.4%      10.3%     10.8%  17.2%
Metal5   (400, 400)-(1200, 1200)   85.4%      11.6%     11.8%  15.7%
Metal5   (800, 400)-(1600, 1200)   85.4%      9.4%      9.6%   18.2%
=======  ========================  =========  ========  =====  ==========

On the GDS of run berkane3-signoff-1, with the first fill, the same script gave the same
windows to within 0.1 point. That run's DRC also found Metal2 at (800, 800)-(1600, 1600) under
25% (24.87%), a window that does not overlap the PHY. The derivative's fill now takes a second
round of free-form fill in windows still under 25%, and in run berkane3-close-1 that window
passes and the DRC finds only the 17 windows above.

Spare cells
~~~~~~~~~~~

The derivative carries 64 groups of spare cells for changes made in metal alone. Each group
holds the cells below, named ``spare_<group>_<member>`` (``spare_17_flop``). Every input is tied
low, so the flop is held in reset with its clock at 0, and no output is connected. The tie nets
are ``spare_<group>_low_<n>``.

==============  ==================  ================================================
member          cell                inputs tied to
==============  ==================  ================================================
nand_0, nand_1  sg13g2_nand2_1      tie_low_0
nor_0, nor_1    sg13g2_nor2_1       tie_low_0
inv             sg13g2_inv_1        tie_low_1
mux             sg13g2_mux2_1       tie_low_1
buf             sg13g2_buf_1        tie_low_1
flop            sg13g2_sdfrbpq_1    tie_low_2 (D, SCD, SCE, CLK and RESET_B)
tie_low_0 to 2  sg13g2_tielo        none
==============  ==================  ================================================

The 704 cells add 9,290 um2 (run berkane3-place-1). The flow gives each 200 um bin groups in
proportion to its placed cell area and stands them at the bin's centre of cell area, so the groups
sit among the logic in 50 of the bins. ``handoff/spare_list.tcl`` writes ``spare_cells.csv`` from
the routed database, one row for each spare instance with its group, master, lower-left corner and
centre in die coordinates (um) and its DEF orientation. Legalization spread each group's cells
over at most 63 x 23 um. The box of each group's cells in run b3-handoff-1:

=====  =================================  =====  =================================
group  box (um)                           group  box (um)
=====  =================================  =====  =================================
0      (712.8, 1462.9)-(754.6, 1474.2)    32     (1465.0, 1462.9)-(1503.8, 1474.2)
1      (700.8, 1651.9)-(745.4, 1659.4)    33     (1501.0, 1625.4)-(1537.4, 1636.7)
2      (705.1, 1848.4)-(748.3, 1856.0)    34     (1651.7, 2419.2)-(1694.9, 2434.3)
3      (2441.3, 869.4)-(2485.9, 877.0)    35     (1645.0, 1447.7)-(1689.1, 1455.3)
4      (2451.8, 1031.9)-(2492.2, 1043.3)  36     (1669.0, 1474.2)-(1709.3, 1481.8)
5      (2442.7, 1447.7)-(2485.4, 1459.1)  37     (1656.5, 1648.1)-(1700.2, 1663.2)
6      (2472.0, 1474.2)-(2509.9, 1485.5)  38     (1854.7, 669.1)-(1904.2, 676.6)
7      (2444.6, 1648.1)-(2491.7, 1659.4)  39     (1845.1, 850.5)-(1886.9, 858.1)
8      (2469.1, 1670.8)-(2515.2, 1678.3)  40     (1868.2, 858.1)-(1912.8, 880.7)
9      (2455.7, 1844.6)-(2497.4, 1856.0)  41     (1856.2, 1035.7)-(1902.2, 1039.5)
10     (2652.0, 1462.9)-(2693.3, 1474.2)  42     (1865.3, 1455.3)-(1901.8, 1470.4)
11     (2647.2, 1644.3)-(2684.6, 1659.4)  43     (1858.1, 1651.9)-(1899.4, 1659.4)
12     (2671.7, 1674.5)-(2713.4, 1693.4)  44     (2050.6, 521.6)-(2092.3, 533.0)
13     (2658.2, 1840.9)-(2703.8, 1852.2)  45     (2043.8, 646.4)-(2089.0, 657.7)
14     (2846.9, 1701.0)-(2900.6, 1716.1)  46     (2069.3, 665.3)-(2111.5, 684.2)
15     (2861.8, 1852.2)-(2910.7, 1859.8)  47     (2044.8, 842.9)-(2085.6, 858.1)
16     (3001.9, 1852.2)-(3037.9, 1863.5)  48     (2064.5, 865.6)-(2116.8, 877.0)
17     (880.3, 2441.9)-(916.8, 2453.2)    49     (2060.2, 1035.7)-(2102.9, 1047.1)
18     (857.3, 1459.1)-(897.6, 1470.4)    50     (2049.1, 1444.0)-(2083.7, 1459.1)
19     (843.8, 1644.3)-(879.4, 1663.2)    51     (2066.4, 1470.4)-(2119.2, 1481.8)
20     (864.5, 1674.5)-(912.5, 1685.9)    52     (2046.7, 1648.1)-(2088.0, 1655.6)
21     (862.1, 1852.2)-(899.5, 1867.3)    53     (2071.7, 1670.8)-(2131.2, 1685.9)
22     (1064.6, 2445.7)-(1099.2, 2457.0)  54     (2059.2, 1852.2)-(2101.9, 1859.8)
23     (1062.2, 1470.4)-(1101.6, 1478.0)  55     (2244.5, 642.6)-(2285.3, 661.5)
24     (1054.6, 1659.4)-(1110.2, 1667.0)  56     (2269.9, 672.8)-(2311.2, 688.0)
25     (1057.4, 1856.0)-(1099.2, 1867.3)  57     (2245.9, 846.7)-(2288.6, 858.1)
26     (1259.0, 2445.7)-(1292.2, 2460.8)  58     (2247.4, 869.4)-(2310.2, 884.5)
27     (1245.1, 1444.0)-(1292.6, 1455.3)  59     (2260.3, 1031.9)-(2300.2, 1043.3)
28     (1272.0, 1470.4)-(1308.5, 1481.8)  60     (2261.8, 1466.6)-(2299.2, 1478.0)
29     (1255.7, 1617.8)-(1297.9, 1629.2)  61     (2242.1, 1648.1)-(2291.0, 1655.6)
30     (1220.6, 1905.1)-(1260.0, 1912.7)  62     (2267.5, 1670.8)-(2311.7, 1682.1)
31     (1437.1, 2434.3)-(1475.0, 2441.9)  63     (2265.1, 1840.9)-(2303.5, 1859.8)
=====  =================================  =====  =================================

A change in metal alone connects spare cells through Metal1 to Metal5 and Via1 to Via4. Every
layer below Metal1 and the TopMetal grid must come out unchanged, so the change may add, move
or remove no cell, an antenna diode included, and an antenna violation must be mended in the
routing. The spare cells and their tie nets are marked do-not-touch, and the edit must clear the
mark on each cell and net that it changes, because a marked net takes no new pin. The change
must then redo:

* the Metal1 to Metal5 fill around the new wires, with the density windows above, while the
  Activ and GatPoly fill stay as they are
* DRC and the antenna check on the changed layers
* LVS, in which the unused spare cells keep their open outputs
* equivalence of the edited netlist against the changed RTL, the unused spare cells aside
* both scan checks: a spare flop taken into use stays off the chains with its SCD and SCE still
  tied low, which the checks require, and so is not tested by scan
* timing of both modes at the three corners on a new extraction
* the hand-off views, the spare list included, and their read-backs

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b3-handoff`` writes the release's views (see Hand-off views) from the derivative's routed
database and reads each back, and adds ``spare_cells.csv``. Its spare check holds the list to the
routed DEF, every spare instance by name, master, place and orientation, and the groups to the
layout's settings (64 groups of 11 cells). The netlist read-back also requires both netlists to
hold every spare cell under its layout name. ``make b3-handoff-check-bad`` shows each read-back
failing on the release's bad copies, and adds a spare list without one flop and with one cell
10 um off its place, and a netlist with one spare inverter renamed.

The LEF is 3520 x 3104 um with the release's 48 pins. The GDS and the netlist with physical cells
hold 266,836 instances, the routed layout's, and 82,260 without the physical cells, the 704 spare
cells included. 641 drivers have no parasitics, every one of them an output with no load, 512 more
than the release's 129 by the open outputs of the spare cells. In run b3-handoff-1, at THREADS=4
beside a sign-off run, ``make b3-handoff`` took 38 s and ``make b3-handoff-check-bad`` 24 s.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults mended in metal alone on its spare cells (design
review, findings 37 and 39). Its die, pads, pins, clocks, timing views and power are release
2.0's, and every cell stands where release 2.0 has it. ``make b3e-layout`` makes the change on
release 2.0's routed database into ``build/berkane3_eco/flow``, and ``make b3e-handoff`` writes
its views into ``build/berkane3_eco/handoff``.

Changes at the pins and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==============================  ==============================
case                                        release 2.0                     release 2.1
==========================================  ==============================  ==============================
output reset between two lines of a frame   no STATUS bit; the cut frame    STATUS.output_dropped; the cut
                                            sets frame_done and counts in   frame sets no frame_done and
                                            FRAME_COUNT                     does not count
output reset inside the last line           frame_done set and counted      output_dropped; not counted
frame start after a receiver reset, with    the cut frame stays open,       the cut frame closes as an
CONTROL.enable at 0                         vid_fval high, no frame_abort   abort (frame_abort, vid_fval
                                                                            falls); the start is ignored
==========================================  ==============================  ==============================

Everything else at the pins is release 2.0's, LANES (0x00000903) included. The restrictions of
findings 38 and 41 (one packet per HS burst, clk_core running while a frame leaves the output)
hold for release 2.1 as for every release (interface specification, Video input and Video
output).

Spares used
~~~~~~~~~~~

``berkane3/cut_frames_eco.tcl`` finds the nets of the change from the registers of the RTL,
checks them against the gates that release 2.0's synthesis made, and gives each new gate the
free spare of its kind nearest to the cells that it joins. It writes
``build/berkane3_eco/flow/spare_use.csv``. In run berkane3-eco-close-1 the change took six
cells:

===============  =====  ===============  ================================================  ==========
spare            group  cell             function                                          wire um
===============  =====  ===============  ================================================  ==========
spare_54_nand_0  54     sg13g2_nand2_1   cut_frame inverted                                1017.3
spare_54_mux     54     sg13g2_mux2_1    output_dropped set by cut_frame                   829.9
spare_34_mux     34     sg13g2_mux2_1    drop_frame set by cut_frame unless drained        956.1
spare_15_inv     15     sg13g2_inv_1     frame_done next state inverted                    61.9
spare_9_nor_1    9      sg13g2_nor2_1    frame_done held off by drop_frame                 1752.7
spare_26_inv     26     sg13g2_inv_1     frame_start inverted into start_pending           34.1
===============  =====  ===============  ================================================  ==========

The wire column is the routed length that the change added to the nets of each spare, a net that
several spares share being split between them. No existing cell lost its function, so none is
tied off. 21 nets had their pins changed and 23 were routed again. 506 of the 512 spare logic
cells stay free, with all 64 flops. The slowest new path, into frame_done, has 1.697 ns of setup
slack at the slow corner, and the shift mode's worst setup slack falls from 1.358 to 0.999 ns by
the longer drop_frame net. Every slack of mode func, the video pins' included, is release 2.0's
to the picosecond.

``spare_cells.csv`` of release 2.1 has a last column, ``state``, with ``taken``, ``free`` or
``tie``. Its read-back holds each state to the routed DEF, a spare being taken when its output
pin is on a net, and ``make b3e-handoff-check-bad`` shows it failing on a copy with one taken
spare marked free. Release 2.0's list keeps its eight columns.

Mask change list
~~~~~~~~~~~~~~~~

``make b3e-handoff`` also writes ``mask_changes.csv``, an XOR of release 2.0's and 2.1's chip
GDS for each layer and datatype of either file (``handoff/mask_changes.py``). It gives each one
as changed or unchanged with the count of shapes that differ, and fails when a layer outside
Metal1 to Metal5 and Via1 to Via4 differs. For release 2.1, 14 of 60 layers and datatypes
change:

==========  ==================  ================
layer       drawing, shapes     filler, shapes
==========  ==================  ================
Metal1      115                 869
Metal2      390                 240
Metal3      375                 338
Metal4      223                 225
Metal5      206                 635
Via1        40
Via2        87
Via3        67
Via4        73
==========  ==================  ================

Activ, GatPoly, every layer below Metal1, the pin and text layers, TopVia1, TopMetal1, TopVia2
and TopMetal2 are unchanged, their fill included. ``make b3e-handoff-check-bad`` shows the list
failing on a copy of release 2.1's GDS with one Activ shape of a filler cell moved by 1 um. The
other views and their read-backs are release 2.0's (Hand-off views of the derivative), with 635
drivers without parasitics, six fewer than release 2.0 by the spare outputs now in use.

Release 2.2
-----------

Release 2.2 is release 2.1's function with clock gates on the registers that hold most cycles:
the vst, ivst and weight table entries, the SRAM read registers, the FIFO storage entries and the
register file's access and control registers. Its die, pads, pad order, pins, clocks, port timing,
SRAMs, floorplan, power grid and 64 spare groups are release 2.1's. The layout is made anew from
the patched RTL, so cells do not stand where release 2.1 has them, and a change in metal must be
planned on release 2.2's own spare list.

Changes at the pins and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None. Every register takes the value that it takes in release 2.1 in every cycle, the SPI map and
its reset values are release 2.1's, and LANES reads 0x00000903. The bench's sixteen runs pass at
RTL and its twelve at gate level. The SRAM read registers are now clocked only in the cycle after
a read and hold their value otherwise. They equal release 2.1's because the macro holds its
output through writes and idle cycles. The gates' test enable is scan_en, so scan shifts every
flop as before, and the chains hold 11,842 flops, the 12 new read strobes included.

Power by rail and domain
~~~~~~~~~~~~~~~~~~~~~~~~

On the workload at the typical corner (run berkane3-lp-close-1, sign-off's power check on the
routed layout), in mW:

=========================================  ===========  ===========
share                                      release 2.1  release 2.2
=========================================  ===========  ===========
core logic, flops and clock tree, VDD      74.6         55.9
SRAMs, VDD                                 20.0         20.0
D-PHY digital side, VDD (estimate)         9.6          9.6
core supply VDD, total                     104.2        85.5
pad cells                                  28.2         28.2
chip                                       132.4        113.7
=========================================  ===========  ===========

By clock domain, release 2.2 draws 73.9 mW on clk_core, 1.4 mW on clk_byte, 0.7 mW on clk_host
and under 0.1 mW on the SPI clock, besides the pad cells and the D-PHY. The core supply's 85.5 mW
is 71 mA at 1.2 V. Sign-off gives the pad cells' power as one figure and does not split it
between the core and I/O supplies, so the thermal budget should take the chip's 113.7 mW and the
package's I/O supply its own estimate of the pads' drivers at the board's 10 pF. Both the D-PHY
figure and every figure that rests on the D-PHY's views are estimates.

Supply pads and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop on the workload is 1.37% of 1.2 V (16.5 mV) on VDD and 1.09% (13.0 mV) on VSS in
run berkane3-lp-close-1, against the limit of 3% and release 2.1's 1.50% and 1.15%. The core
supply pads' currents from that run's current map (``make b3lp-checks``, pad EM check), in mA:

======  ===================================  ===================================
edge    VDD pads                             VSS pads
======  ===================================  ===================================
north   2.231, 0.656, 15.031 (17.9)          0.260, 0.519, 13.401 (14.2)
south   0.098, 16.316 (16.4)                 0.113, 15.976 (16.1)
west    4.674, 21.858, 12.448 (39.0)         7.601, 23.105, 12.673 (43.4)
======  ===================================  ===================================

The worst pad carries 23.1 mA (u_pad_vss_west1) against its limit of 1,120 mA, where release 2.1's
worst carried 29.1 mA. The drop and the currents include the D-PHY's 8 mA.

Timing
~~~~~~

The core meets setup at the slow corner with 0.60 ns in hand (release 2.1: 1.07 ns) and hold
with 0.078 ns (release 2.1: 0.100 ns). Every clock gate's enable is timed in mode func, with at
least 2.50 ns of setup at the slow corner and 0.33 ns of hold at the fast one (``make
b3lp-gate-report``). The video pins miss their window as in release 2.1, by 0.243 ns in setup
and 0.185 ns in hold at the slow corner, within 8 ps of release 2.1's figures.

Release 2.3
-----------

Release 2.3 is release 2.2 with the frame control mended for the abort of a frame that starts
just after a whole frame (design review, finding 47). Its die, pads, pad order, pins, clocks,
port timing, SRAMs, floorplan, power grid and 64 spare groups are release 2.2's. The layout is
made anew, so a change in metal must be planned on release 2.3's own spare list, in which every
spare is free. ``make b3lp-layout`` builds it into ``build/berkane3_lp/flow``, and ``make
b3lp-handoff`` writes its views into ``build/berkane3_lp/handoff``.

Changes at the pins and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI map, the reset values and LANES (0x00000903) are release 2.2's. One outcome changes. In
releases 1.0 to 2.2, a frame start in the four line periods after a whole frame's end whose frame
is aborted before any of its lines holds the whole frame's last four lines until the next frame's
lines arrive, and the next frame is cut by an input FIFO overflow. In release 2.3 the aborted
frame sets only its cause and frame_abort, and the whole frame and the next one leave whole and
are counted (interface specification, Errors). The chains hold 11,843 flops, one more than
release 2.2 for the running frame's complete flag.

Power, IR drop and supply pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip draws 114.5 mW on the workload at the typical corner (run release-2.3, release 2.2:
113.7 mW), the D-PHY's estimated 9.6 mW included. Static IR drop is 1.35% of 1.2 V (16.2 mV) on
VDD and 1.09% (13.1 mV) on VSS (release 2.2: 1.37% and 1.09%), against the limit of 3%. The
worst core supply pad carries 23.3 mA (u_pad_vss_west1) against its limit of 1,120 mA (release
2.2: 23.1 mA). The drop and the currents include the D-PHY's 8 mA.

Timing
~~~~~~

The core meets setup at the slow corner with 0.31 ns in hand (release 2.2: 0.60 ns) and hold
with 0.124 ns (release 2.2: 0.078 ns). Every clock gate's enable is timed in mode func, with at
least 2.38 ns of setup at the slow corner and 0.37 ns of hold at the fast one (``make
b3lp-gate-report``). The video pins miss their window by 0.237 ns in setup and 0.187 ns in hold
at the slow corner, within 6 ps of release 2.2's figures.

Density windows (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same windows overlap the PHY and stay under 25% in our GDS. The analog team's layout must
bring these densities over the PHY's part of each window. The figures come from
``flow/density_windows.py`` on release 2.3's GDS (run windows-2.3):

=======  ========================  =========  ========  =====  ==========
layer    window (um)               PHY share  our fill  best   PHY brings
=======  ========================  =========  ========  =====  ==========
Activ    (400, 0)-(1200, 800)      54.6%      18.2%     18.6%  12.4%
Activ    (400, 400)-(1200, 1200)   85.4%      4.3%      4.7%   24.3%
Activ    (400, 800)-(1200, 1600)   35.4%      23.3%     23.9%  4.9%
Activ    (800, 0)-(1600, 800)      54.6%      18.5%     18.9%  12.0%
Activ    (800, 400)-(1600, 1200)   85.4%      4.3%      4.6%   24.2%
Activ    (800, 800)-(1600, 1600)   35.4%      23.1%     23.6%  5.4%
Activ    (1200, 400)-(2000, 1200)  42.7%      17.8%     17.9%  16.8%
Metal1   (400, 400)-(1200, 1200)   85.4%      7.8%      8.0%   20.1%
Metal1   (800, 400)-(1600, 1200)   85.4%      7.6%      7.8%   20.3%
Metal2   (400, 400)-(1200, 1200)   85.4%      8.2%      8.3%   19.7%
Metal2   (800, 400)-(1600, 1200)   85.4%      8.2%      8.3%   19.7%
Metal3   (400, 400)-(1200, 1200)   85.4%      8.5%      8.6%   19.3%
Metal3   (800, 400)-(1600, 1200)   85.4%      7.8%      7.8%   20.2%
Metal4   (400, 400)-(1200, 1200)   85.4%      11.5%     11.8%  15.8%
Metal4   (800, 400)-(1600, 1200)   85.4%      10.9%     11.3%  16.6%
Metal5   (400, 400)-(1200, 1200)   85.4%      11.8%     11.9%  15.5%
Metal5   (800, 400)-(1600, 1200)   85.4%      10.7%     10.8%  16.8%
=======  ========================  =========  ========  =====  ==========
