TopVia2 over the supply pads' own cuts
======================================

The chip GDS of every level broke the kit's TopVia2 rules TV2.a (a TopVia2 cut is 0.90 um
square) and TV2.b (cuts at least 1.06 um apart) in the VDD and VSS pad cells. This record gives
the cause, the mend in the layout flow, the project's own check that now holds the pad ring to
both of the kit's DRC decks, and the runs on each level's layout.

Cause
-----

The supply grid is drawn in two passes (flow/pdn.tcl). The second pass, over the grid as drawn,
puts a TopVia2 array wherever TopMetal1 and TopMetal2 of one supply net overlap, and it takes the
pad cells' pins for such shapes. Where a pad cell's own TopMetal1 and TopMetal2 pins of one net
overlap, the cell's layout already joins them with TopVia2 cuts of its own. The grid's array
over the same area, on its own 1.96 um pitch, puts its cuts across the cell's: the
merged cuts are no longer 0.90 um squares (TV2.a) and stand closer than 1.06 um (TV2.b).

Each layout had 24 such arrays: in each of the eight sg13g2_IOPadVdd cells one 70 x 3 um array
on the bond pad strip at the pad's outer edge and one 65 x 15 um array on the vdd pins 140 to
158 um into the cell, and in each of the eight sg13g2_IOPadVss cells one array on the bond pad
strip. The three places that the kit's deck named first on release 2.1's and 2.3's GDS,
(141.500, 387.340), (292.960, 2566.240) and (2241.620, 2820.940) um, are cuts of the arrays on
u_pad_vdd_west0, u_pad_vdd_west2 and u_pad_vdd_north1.

Mend
----

The last stage of the layout flow (flow/eco.tcl) takes these arrays out of the routed database
(flow/pad_vias.tcl): every grid TopVia2 array that comes within 1.06 um of an overlap of a pad
cell's own TopMetal1 and TopMetal2 pins of one supply net. A grid wire that reaches such an
overlap lies on one of the two pin layers and meets the pin there, and the cell's cuts join the
layers. The step runs on the routed database, because the placer reads the supply wiring: taken
out right after the grid, the arrays moved release 2.0's global placement. On the routed
database nothing else depends on them, since no signal wire lies above Metal5. The ECO levels
start from their releases' routed databases and take the mend with them.

The own check
-------------

``make pad-ring-drc`` at each level (part of each level's own checks, ``make checks``,
``eco-checks``, ``b3-checks``, ``b3e-checks`` and ``b3lp-checks``) runs checks/pad_ring_drc.py on
the level's chip GDS:

* The band from the die edge to 360 um inside it, which holds the seal ring, the bond pads, the
  pad cells and the core ring with its joints to the pads, is cut into 14 windows, 880 x 360 um
  along the south and north edges and 360 x 771 to 795 um along the west and east ones, each
  cut with 20 um of margin. On each window the kit's runner takes both decks,
  ihp-sg13g2.drc (main rules) and sg13g2_maximal.drc (the extra rules), without the density
  rules, and a marker counts in the window whose inner box holds its centre, so that shapes cut
  at a window's edge are not counted. Rule Seal.n, an unbroken passivation ring round the seal
  ring, can't be judged on a window and is left to the whole-die run.
* The kit's main deck with its TopVia1, TopMetal1, TopVia2, TopMetal2 and seal ring tables runs
  on the whole die, which holds every top via of the layout.
* One placement of each of the kit's pad, corner and pad filler cells that the chip holds, 300
  um apart and on its own, runs under both decks. A marker of the chip that one of these gives
  on its own, under the same rule at the same place in the same cell, is the kit's and is not
  counted.

It passes only when every run ends with its report read and no marker counted. ``make
pad-ring-drc-bad`` (part of ``checks-bad``, ``b3-checks-bad`` and ``b3lp-checks-bad``) adds one
TopVia2 cut 0.5 um beside a cut of the first sg13g2_IOPadVdd cell to a copy of the GDS, runs the
window that holds it and must fail on TV2.a or TV2.b.

Runs
----

All runs are on this machine (15 cores, 47 GB, sign-off 1.6d), in the working checkout.

Layouts before the mend (run tv2-before)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A checkout of ``c45dbee``, the commit before the mend, built every level's routed DEF anew. The
five DEFs have the MD5 of the release runs: ``2d5dc2df`` (release 1.0, run release-1.0),
``d38e745a`` (1.1), ``b72428b1`` (2.0), ``02dec8cb`` (2.1) and ``02b92ed5`` (2.3). The kit's main
deck with its TopVia2 table alone, on the whole GDS of releases 1.0, 2.1 and 2.3 as the same
checkout built them (before the metal fill, which draws no TopVia2), gives on each::

   Violated rules are : {'TV2.b', 'TV2.a'}
   TV2.a 3456 markers, TV2.b 1628 markers

The pad ring DRC on release 2.3's GDS of that checkout, the window that holds (141.5, 387.34)
alone (``--at``), fails::

   FAIL  west01 (0, 360) to (360, 1155) um: 1528 markers, 1377 in the margins, 1 of Seal.n left
         to the whole die: TV2.a 432 at (141.50, 561.02) in window_west01; TV2.b 1096 at
         (141.50, 544.20) in sg13g2_IOPadVss

Layouts after the mend (run tv2-after)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level's layout built from the mended flow, with the flow's thread count pinned at 4. Each
routed DEF equals its release's outside SPECIALNETS, and its supply via placements are the
release's less the 24 arrays (runs/special_via_diff.py, before against after)::

   level          routed DEF MD5   outside SPECIALNETS   supply vias before / after
   berkane        18b954c8         equal                 101384 / 101360
   berkane_eco    8777b895         equal                 101384 / 101360
   berkane3       4dfc147c         equal                 105601 / 105577
   berkane3_eco   bc6c7e25         equal                 105601 / 105577
   berkane3_lp    ed5320a2         equal                 105601 / 105577

So placement, the clock tree, every signal wire and every figure that sign-off draws from them
are the releases'. The pictures of the routed chips, drawn from these DEFs, are the committed
ones byte for byte. ``flow/eco.log`` of each base layout prints::

   pad TopVia2: 1904 TopMetal1 and TopMetal2 pin overlaps of supply nets in 352 pad cells,
     24 grid TopVia2 arrays taken out over them.

(release 1.0's; at LANES 3, 1834 overlaps in 338 pad cells and the same 24 arrays).

Pad ring DRC after the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~

checks/pad_ring_drc.py with three runs at a time, beside the sign-off run below, on the chip GDS
of the three levels that the kit's deck had been seen to fail (run tv2-after):

* ``berkane3_lp`` (release 2.3's layout): passed in 64 minutes. Every window and the whole-die
  run end with no marker counted; the three east windows each hold the 12 metal1_pin_Offgrid
  markers of the kit's sg13g2_Clamp_N15N15D cell, which the kit's pad cells give on their own
  (one of each of the 15 pad, corner and pad filler cells that the chip holds gives 7,760 markers
  under the two decks on its own).
* ``berkane3_eco`` (release 2.1's layout): passed in 65 minutes, with the same 12 kit markers in
  each east window.
* ``berkane_eco`` (release 1.1's layout): passed in 83 minutes, with the same 12 kit markers in
  each east window.

The excerpt of release 2.3's run::

   note: Seal.n is not counted in a window: it needs the whole seal ring, which the whole-die
         run holds
   pad ring DRC: 14 windows of the band 360 um deep from the die edge, 20 um margins, 3 at a time
   pass  east01 (3160, 360) to (3520, 1155) um: no marker, 2584 in the margins, 1 of Seal.n left
         to the whole die, 12 of the kit's pad cells (1 reports)
   ...
   pass  west01 (0, 360) to (360, 1155) um: no marker, 1624 in the margins, 1 of Seal.n left to
         the whole die (1 reports)
   pass  whole-die whole die: no marker (1 reports)
   pad ring DRC: passed

The layouts of ``berkane`` and ``berkane3`` were not run through the windows. Their band, from
the die edge to 380 um inside it (the band and its inner margin), equals their ECO level's on
all 60 layers of the GDS (an XOR of the two GDS over the band: 0 differing polygons for release
1.0 against 1.1 and for 2.0 against 2.1; the same XOR finds 2,392 differing TopVia2 polygons
between release 1.0's GDS before and after the mend). The whole-die run of the check, the kit's
main deck with the TopVia1, TopMetal1, TopVia2, TopMetal2 and seal ring tables, passed on both
GDS (763 and 804 s).

Sign-off of release 2.3's mended layout (run tv2-signoff-2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record THREADS=8`` on the mended
layout, started at 04:25 UTC beside the own checks above. The layout targets were up to date,
so sign-off read the GDS and DEF of run tv2-after. Of its checks these had ended when this
record was written (07:45 UTC)::

   PASS  lvs          28 of 28 items passed, 4069 s
   PASS  power        5 of 5 items passed, 4251 s
   PASS  ir           2 of 2 items passed, 4610 s
   OPEN  slack        35 of 39 items passed, 1332 s
           fail output_setup/func/slow_1p08V_125C: -0.23671 ns (at least 0), clk_host to vid_data[4]
           fail output_hold/func/slow_1p08V_125C: -0.18716 ns (at least 0), clk_host to vid_data[7]
   OPEN  routing      5 of 6 items passed, 2090 s
           fail top_layer: 44 nets above Metal5 ...

and lock, design, size, structure, placement, equiv, crossings, antenna, parasitics,
electrical, corners, grid, coverage, bench, exceptions, clocks, sdc, constrained, macros,
gatesim, rtl and mutants passed (25 in all, with lvs, power and ir). The open items are the
pending rows of release 2.3 (the video output window and ``top_layer``, ``tool:``), with release
2.3's figures: the slow-corner setup and hold misses of the video pins are release-2.3's 0.237 and
0.187 ns. LVS passed on the GDS without the 24 arrays, so the ring still meets every supply pad.
Its drc, the longest check (8,882 s in run release-2.3), had not ended at 08:08 UTC, 3 h 43 min
after the start, and the run was stopped with the session: the mended GDS has no sign-off drc
verdict, and runs/signoff.csv keeps run release-2.3's figures.

Not run
~~~~~~~

Sign-off was not run again on levels ``berkane``, ``berkane_eco``, ``berkane3`` and
``berkane3_eco``: each takes about 2.5 hours, and one run fits the machine at a time. Their
routed DEFs equal the releases' outside the supply wiring, so every figure that sign-off draws
from placement and signal wiring stands as recorded for their release runs; the drc and lvs
checks of sign-off have not read their mended GDS. Release 2.3's run above read its mended GDS,
and its lvs passed with the 24 arrays gone.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* It covers the band from the die edge to 360 um inside, where the core starts; the core
  beyond it is held by sign-off's drc alone.
* A rule whose reach is longer than the 20 um margin (some latch-up and pad rules reach 25 to
  30 um) is judged across a window's edge only within 20 um.
* A marker that one of the kit's pad cells gives on its own, at the same place in the same
  cell under the same rule, is not counted in the chip. A fault of the chip that gives exactly
  such a marker would be missed.
