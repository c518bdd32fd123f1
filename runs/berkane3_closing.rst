Closing run of the three-lane level
===================================

Run berkane3-close-1 is ``make signoff SIGNOFF_LEVELS=berkane3 THREADS=8`` in the working
checkout at commit ``9fc8fa4`` (sign-off 1.6d), which adds the level's die-area goal of
10,926,080 um2 to the limits. The make rebuilt the derivative's layout from its floorplan
(08:15 to 08:27, routed DEF MD5 ``b72428b1d48e1c832cdb96c708a74e57``, the fill with its second
round), ran the level's sign-off from 08:37 to 10:23 (106 minutes) and then the own checks and
their bad inputs (``make -k b3-checks b3-checks-bad``, to 10:27). The commits made while it ran
changed documents, the hand-off scripts and the pending reasons only; the layout and the RTL were
not touched.

Before and after
----------------

Run make-signoff-1 (the level's last whole run, on the fill of one round) and run
berkane3-close-1:

================================  ==================================  ==================================
item                              make-signoff-1                      berkane3-close-1
================================  ==================================  ==================================
verdict                           SIGNOFF FAIL, 26 passed             SIGNOFF OPEN, 28 passed
slack (video window)              4 items open                        the same 4 items open
routing ``top_layer`` (tool:)     44 pad nets                         44 pad nets
drc                               3 of 9 passed, 18 windows           3 of 9 passed, 17 windows
Metal2 window (800,800)           24.87%, fails                       passes
record                            17 of 18 (2 figures without a row)  20 of 20
die-area goal                     not in the limits                   passes (10,926,080 um2)
lock                              N/A (clean clone, no lock)          3 of 3
own checks and bad inputs         exit 0                              exit 0
================================  ==================================  ==================================

The failing lines of berkane3-close-1, cut at the reason::

   OPEN  slack        35 of 39 items passed, 250 s
           fail output_setup/func/slow_1p08V_125C: -0.23497 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
           fail output_hold/func/slow_1p08V_125C: -0.1889 ns (at least 0), clk_host to vid_data[7]; 14 of 15 endpoints miss
           fail output_setup/func/typ_1p20V_25C: -0.20255 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
           fail output_setup/func/fast_1p32V_m40C: -0.13952 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
   OPEN  routing      5 of 6 items passed, 884 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 773.000 2999.000 um, ...
   OPEN  drc          3 of 9 items passed, 6601 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio ...
           fail rule/M1Fil.h: 2 of ...   fail rule/M2Fil.h: 2 of ...   fail rule/M3Fil.h: 2 of ...
           fail rule/M4Fil.h: 2 of ...   fail rule/M5Fil.h: 2 of ...
   SIGNOFF OPEN berkane3 (not signed off): 28 passed; open: routing, drc, slack; not applicable: frozen, rebuilt, levels

Cause and fix by class
----------------------

Metal2 window. The first pass's fill left Metal2 at (800,800)-(1600,1600) at 24.87%, a window
that does not overlap the PHY. The derivative's fill now runs a second round of free-form fill on
cells shifted by half their pitch in every window still under 25% (``free_rounds=2``), which the
project's own count put at 25.23% (run b3-fill-2). The density deck no longer reports that
window, and no other deck of the run reports a marker: front, back and the five extra decks are
empty, and the wells deck gives the 1,548 NW.b1 markers of its own GDS copy, as at every level
(nwell markers record). Metal2 keeps the two windows over the PHY, so its row is now a ``tool:``
row like those of Metal1 and Metal3 to Metal5.

Record. The derivative's rows were first written by runs with ``--only``, which write only their
own checks' figures, and make-signoff-1 failed the record on the two bench figures that they
left out. Run berkane3-record-2 wrote them, and the closing run's record passes 20 of 20. The
release run writes the level's record again from a whole run with ``--record``.

Video window. Unchanged at every corner: setup -0.235, -0.203 and -0.140 ns, hold -0.189 ns at
the slow corner. Setup plus hold per host-clock edge stays below zero at the slow corner on this
layout (-0.142 ns rising, -0.325 ns falling, run window-floor-b3), so no move of vid_clk closes
it. It stays the releases' listed miss.

``tool:`` classes. ``top_layer`` still counts the 44 pad nets' bond pads on TopMetal2, and the
density windows still count the D-PHY black box as empty: 7 Activ windows and two on each of
Metal1 to Metal5, with the best densities of the pending rows from ``flow/density_windows.py``
on this run's GDS (run b3-handoff-1). The project's top-layer check stands in and passed among
the own checks.

Every row under ``berkane3`` in the pending list now names this run and its figures. The size
row left the list (plan, Size; design review, finding 31).

Not run
-------

The releases' levels were not run; their inputs did not change. The hand-off views were built
on this run's layout as run b3-handoff-1, beside the sign-off run.
