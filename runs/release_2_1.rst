Release 2.1: two reset faults mended in metal
=============================================

Release 2.1 is commit ``1fb78cd``: release 2.0 with the output reset between two lines and the
frame start while disabled mended on release 2.0's spare cells (design review, findings 37 and
39), signed off as level ``berkane3_eco``.

Run
---

Run release-2.1 is a clean clone of ``1fb78cd`` with an empty build folder on this machine (15
cores, 47 GB, sign-off 1.6d), started at 16:49 UTC:

* ``make signoff SIGNOFF_LEVELS=berkane3_eco SIGNOFF_OPTIONS=--record THREADS=8``: 9,598 s, exit
  0. Both syntheses, release 2.0's layout to its routed database, the ECO stage and release 2.1's
  GDS took to 17:12, the level's sign-off to about 19:25 (its DRC alone 8,214 s), and the own
  checks to 19:29.
* Beside the sign-off run, in the same clone, ``make b3-layout THREADS=4`` drew release 2.0's GDS
  for the mask change list (1,112 s, exit 0).
* ``make b3e-handoff THREADS=8`` then ``make b3e-handoff-check-bad THREADS=8``: 447 s together,
  exit 0 for both.
* ``make b3e-equiv`` then ``make b3e-equiv-bad``: 124 s together, exit 0 for both. The run ended
  at 19:38.

The clone has no lock folder beside it, as in CI, so the lock check reads N/A. The lock check
passed in the working checkout in run berkane3-eco-close-1 (2 of 2).

Verdict
-------

::

   OPEN  slack        35 of 39 items passed, 408 s
   OPEN  routing      5 of 6 items passed, 1131 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 773.000 2999.000 um, ...
   OPEN  drc          3 of 9 items passed, 8214 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio ...
           fail rule/M1Fil.h: 2 of ...   fail rule/M2Fil.h: 2 of ...   fail rule/M3Fil.h: 2 of ...
           fail rule/M4Fil.h: 2 of ...   fail rule/M5Fil.h: 2 of ...
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN berkane3_eco (not signed off): 27 passed; open: routing, drc, slack; not applicable: lock, rebuilt, levels, record

Every failure is on a pending row of ``berkane3_eco``: the video output window (slack, four
items), ``top_layer`` on the bond pads (routing, ``tool:``) and the 17 density windows over the
D-PHY black box (drc, ``tool:``). Every other check passed, among them frozen (7 of 7: ports,
pins, pin order, outline, placement, base layers and clock tree with no change), equiv against
the patched RTL's synthesis, rtl, structure, crossings, both modes' timing at three corners on
sign-off's own extraction, LVS (28 of 28), antenna, IR drop, power, bench (twelve runs),
gatesim (24), coverage, mutants and faults (7 of 7). The logic check again rests 162 of 38,963
compare points, the lane products, on 20,000 random cycles; ``make b3e-equiv`` proves them below.

Goals
-----

======================  ==========  ============
goal                    bound       release-2.1
======================  ==========  ============
cells_added             0           0
cells_removed           0           0
cells_moved             0           0
nets_rerouted           45          26
bench_lanes             3           3
lane_cycles_over_first  24          24
pixel_rate_mpix         12.77       12.779
die_area_um2            10,926,080  10,926,080
======================  ==========  ============

The bounds are maxima, but for the lanes (exactly 3) and the pixel rate (a minimum).

Figures and hashes
------------------

=========================================  ==========================================
item                                       release-2.1
=========================================  ==========================================
release 2.0's routed DEF, rebuilt          MD5 ``b72428b1d48e1c832cdb96c708a74e57``,
                                           as run release-2.0
release 2.1's routed DEF                   MD5 ``02dec8cb44be3f51e04e904fe083d4ba``, as
                                           run berkane3-eco-close-1
picture of release 2.1                     byte for byte runs/berkane3_eco_chip.png
video setup / hold, slow                   -0.235 / -0.189 ns, release 2.0's
synthesized cells                          65,748
power on the workload                      132.4 mW
recorded figures                           18 rows of ``berkane3_eco`` in
                                           runs/signoff.csv, written by this run
spares taken                               6 (spare list, state column)
mask change list                           14 of 60 layers and datatypes changed, none
                                           outside Metal1 to Metal5 and Via1 to Via4;
                                           the file equals run b3e-handoff-1's
=========================================  ==========================================

The chip GDS itself differs from the working checkout's by MD5, while its mask change list is
the same file, so the difference lies in no shape that the list compares.

Own checks and hand-off
-----------------------

``make signoff`` ran the level's own checks after the sign-off (``make -k b3e-checks``): scan
shift through all four chains, the four-state reset run, the DDR order check (15 of 15 cells
watched on runs borders and reset_out), the byte-clock insertion delay (1.380 to 1.530 ns), the
supply pads' current (29.1 mA worst, against 1,120 mA) and the top-layer check passed.

``make b3e-handoff`` wrote release 2.1's views and read each back: LEF, both netlists, timing at
three corners, the models, the GDS, the spare list (704 cells, 6 taken, each state held to the
routed DEF) and the mask change list. ``make b3e-handoff-check-bad`` failed each read-back on its
bad copy, the spare list with one taken spare marked free and the mask change list on a GDS with
one Activ shape moved (``FAIL  Activ.drawing 1/0 changed, 2 shapes differ, outside the allowed
set``). ``make b3e-equiv`` proved the edited netlist equal to release 2.1's RTL (``Verdict:
EQUIVALENT``) with no point left to simulation, and ``make b3e-equiv-bad`` did not find it equal
to release 2.0's RTL.

Release 2.0
-----------

In the same clone release 2.0's routed DEF was rebuilt with MD5
``b72428b1d48e1c832cdb96c708a74e57``, that of run release-2.0, and its GDS was drawn again for
the mask change list. Release 2.0's spare list, written with the new scripts in the working
checkout, is byte for byte the list of run b3-handoff-1, and its read-back passes.

Not run
-------

The levels ``berkane``, ``berkane_eco`` and ``berkane3`` (their inputs are unchanged; last
whole runs release-1.1b, make-signoff-1 and release-2.0). The four new bench runs at gate level,
which sign-off does not run for a second bench. The lock check in the clone.
