Three-lane derivative: first pass
=================================

The derivative (level ``berkane3``) is release 1.1's function at LANES = 3: the frozen RTL and
testbench with the held-access patch and the lane count as the top's default, applied to a copy
by ``make b3-src``. Its layout is a full run of the release's flow scripts with the settings
file ``flow/berkane3.tcl`` on top, in ``build/berkane3/flow``. The runs below are of commit
``ab919f0``'s scripts, with 8 threads, on this machine.

First synthesis and outline
---------------------------

Run berkane3-synth-1 (``make b3-synth``, 9 s) gave 66,158 cells, 11,830 of them flops, and
1.160 mm2 of standard cells, against release 1.1's 60,346 cells and 1.078 mm2. The synthesis
estimate met the 8.695 ns clock with 0.04 ns to spare. The outline is derived from it in the
plan's Floorplan section (Three-lane derivative): a core box of 2800 x 2384 um, 629 rows after
snapping, in a die of 3520 x 3104 um, with the 68 um of extra height in channel 2.

================================  ==============  ==============
figure                            release 1.1     berkane3
================================  ==============  ==============
synthesized cells                 60,346          66,158
flops                             11,151          11,830
standard cells, mm2               1.078           1.160
L, mm2                            5.524           5.715
starting utilization over the L   52.1%           51.8%
placed utilization over the L     56.4%           56.3%
================================  ==============  ==============

The floorplan check on the placed derivative reads::

   pass  SRAM rows: channel 1 200.0 um, channel 2 650.0 um, pins facing their channels
   pass  starting utilization over the L 51.8 % (2.961 of 5.715 mm2), planned 52 %; placed 56.3 %
   pass  64 spare flops out of the chains
   pass  4 scan chains of 2957, 2958, 2957, 2958 flops hold all 11830 scan flops

Spare cells
-----------

Global placement put 64 groups of 11 cells into 50 of the 101 bins of 200 um that hold cells::

   Spare cells: 64 groups, 704 cells, 9290 um2, in 50 of 101 bins of 200 um

The first try stopped at the edit, because a net marked do-not-touch takes no new pin, so the
marks now follow the connections. The first scan check on the layout failed with "the chains
hold 11830 of 11894 scan flops", since the 64 spare flops are scan flops on no chain (design
review, finding 32). Both scan checks now count spare flops apart and require their SCD and SCE
to come from a tie-low cell, and ``make scan-check-bad`` shows the tracing fail on a copy whose
first spare flop has SCE tied high::

   FAIL  spare flop spare_0_flop: SCE is not tied low

The GDS fill treats the spare cells as any other cell, and the full run's DRC found no marker
but the density windows. Equivalence of the placed netlist, spare cells and scan included, against the derivative's RTL
(run berkane3-equiv-1, ``make b3-equiv-place``) ended EQUIVALENT with scan_en held at 0. LVS of
the full run passed with the spare cells' open outputs.

Placed timing
-------------

Placement (run berkane3-place-1, ``make b3-place``, 20 s from floorplan to placement) is timed
at the slow corner with scan flops, clock gates, the 5% derates and the uncertainties in, and
ideal clocks. The worst path of clk_core has +0.538 ns, against release 1.0's +1.129 ns. It is
the output domain's reset, from its synchronizer through 15 buffers of the reset's tree to the
output queue's counters. The worst clk_byte path misses by 0.086 ns with ideal clocks, from the
PHY's byte data to the falling-edge capture flops, and is met once the tree is built. The video
pins' -7.302 ns is the same as release 1.0's at this stage, because the port timing needs the
propagated host clock.

After the clock trees and routing (run berkane3-route-1, ``make b3-layout``, 11 min 23 s with the
GDS), every path of both modes meets setup and hold at the flow's extraction except the video
pins:

==========  ==================  ==================
scene       setup WNS, ns       hold WNS, ns
==========  ==================  ==================
slow        -0.217 (video)      -0.169 (video)
fast        -0.134 (video)      0.000
shift_slow  0.000               0.000
shift_fast  0.000               0.000
==========  ==================  ==================

The router left one Metal1 spacing marker after its rounds, and the ECO stage's routing left
none and no antenna violation.

Releases 1.0 and 1.1
--------------------

The same scripts rebuilt release 1.0's layout from release-1.1b's netlist into a fresh folder
(run release-rebuild-1): its placed and routed DEFs have release-1.1b's MD5
(``2d5dc2dffe6bacf4ffbb187ea62c5a16`` for the routed one). The ECO of release 1.1 starts from
that database with an unchanged script.

First full sign-off run
-----------------------

Run berkane3-signoff-1 is ``signoff run signoff/berkane3.toml -j 11`` on the layout above, which
took 115 minutes, most of them in one DRC deck. It ends **SIGNOFF FAIL** with 27 checks passed::

   FAIL  slack        35 of 39 items passed, 239 s
   FAIL  routing      5 of 6 items passed, 857 s
   FAIL  drc          3 of 9 items passed, 6525 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL berkane3 (not signed off): 27 passed; failed: routing, drc, slack, record; not applicable: frozen, rebuilt, levels

Bench, coverage, mutants, gate-level simulation, equivalence, the RTL match, crossings, LVS, IR
drop, power, antenna, the goals and the seven planted faults pass. The failing items are:

* slack: the video output window, as in release 1.0, by a little more::

     fail output_setup/func/slow_1p08V_125C: -0.23497 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 3.136 ns in all
     fail output_hold/func/slow_1p08V_125C: -0.1889 ns (at least 0), clk_host to vid_data[7]; 14 of 15 endpoints miss, by 2.501 ns in all
     fail output_setup/func/typ_1p20V_25C: -0.20255 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 2.699 ns in all
     fail output_setup/func/fast_1p32V_m40C: -0.13952 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 1.852 ns in all

* routing: ``top_layer`` counts the 44 pad nets' bond pads on TopMetal2, as at the release
  levels. The project's top-layer check finds no signal wire above Metal5 on this layout.
* drc: 18 density windows under 25%, 17 of them the PHY windows of release 1.0 (7 Activ, two on
  each metal layer). The 18th is new: Metal2 at (800,800)-(1600,1600) has 24.87%, 804 um2 short,
  and could reach 27.5% with its free area filled, so our Metal2 fill must be made denser there.
  flow/density_windows.py on the derivative's GDS gave the best figures of the pending rows.
* record: runs/signoff.csv had no row for the level. A second run with ``--only`` on the checks
  that give the main figures and ``--record`` wrote them (run berkane3-record-1).

The logic check passed with a note that 161 of 38,963 compare points, lane products, rest on
20,000 random cycles instead of a proof. Release 1.0's run has the same kind of note for 121
points. Each failure stands in signoff/pending under ``berkane3`` with its figure. The size
against twice the requirements' estimate stands there too (design review, finding 31).

=====================================  ===============  ==================
figure                                 release-1.1b     berkane3-signoff-1
=====================================  ===============  ==================
lanes, core cycles a pixel             2, 13            3, 9
pixel rate, Mpixel/s                   8.85             12.78
synthesized cells                      60,309           66,121
placed cells (spare cells)             73,729           82,145 (704)
die, mm2                               10.676           10.926
core clock setup slack, slow, ns       +1.013           +1.073
hold slack outside the video pins, ns  +0.074           +0.100
video window setup, slow, ns           -0.225           -0.235
video window hold, slow, ns            -0.169           -0.189
static IR drop, VDD                    1.19%            1.50%
power on the workload, mW              108.3            132.4
coverage, lines and branches           99.4%, 98.8%     99.4%, 98.8%
mutants, all and control               28 of 30, 19/20  28 of 30, 19/20
DRC                                    17 windows       18 windows
=====================================  ===============  ==================

The mutants' three survivors are those of release 1.1's level: the centre gate's clock inverted
on one lane, the byte clock inverted at its mux, and a stuck frame-done term (design review,
findings 14, 15 and 30).

Own checks on the layout
------------------------

``make b3-checks`` runs the release's checks on the derivative's routed database, its RTL and
testbench, and its sign-off run's current map. All pass, and ``make b3-checks-bad`` shows each
fail on its bad input.

==================================  ==========================================================
check                               result
==================================  ==========================================================
floorplan and pads                  17 pads an edge in the plan's order, PHY corner and keep-out,
                                    channels of 200 and 650 um, 51.8% over the L
scan shift                          4 chains of 2,957 or 2,958 flops, 5,916 bits each, 0 wrong;
                                    release 1.1's four SPI registers are on them, the 64 spare
                                    flops are not
four-state reset run                16 control outputs known at all 660 samples
DDR order                           15 of 15 cells watched in test=borders and test=reset_out
byte-clock insertion delay          1.380 to 1.530 ns at 633 registers, limit 2.70 ns
supply pad current                  29.1 mA worst (u_pad_vss_west1), limit 1,120 mA
top layer                           nothing above Metal5 but the 68 bond pad plates
==================================  ==========================================================

The picture of the routed derivative is runs/berkane3_chip.png, drawn by ``make b3-layout``
(flow/picture.tcl) from the routed DEF of run berkane3-route-1.

Not done in this pass: closure of the Metal2 window and of the video window, the hand-off
views, and a whole ``make signoff`` over the three levels in one piece.
