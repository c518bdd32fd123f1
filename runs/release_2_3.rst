Release 2.3: the abort of a frame started just after a whole frame
==================================================================

Release 2.3 is commit ``7aee7b0``: release 2.2 with the frame control's mend for an abort of a
frame that starts in the four line periods after a whole frame (design review, finding 47),
laid out anew by the level's flow and signed off as level ``berkane3_lp``.

Run
---

Run release-2.3 is a clean clone of ``7aee7b0`` with an empty build folder on this machine (15
cores, 47 GB, sign-off 1.6d), started at 15:46 UTC:

* ``make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record THREADS=8``: 11,090 s, exit
  0.
  Synthesis and the layout took to 15:50, the GDS with its fill to 16:09, the level's sign-off
  to 18:43 (its DRC alone 8,882 s), and the own checks and their bad inputs followed.
* ``make b3lp-handoff b3lp-handoff-check-bad THREADS=8``: 72 s, exit 0. Every view was read back
  (LEF, netlists, Liberty timing at three corners, model), and the spare list holds 704 cells in
  64 groups, all free.
* ``make b3lp-equiv``: 24 s, EQUIVALENT. ``make b3lp-equiv-2-1``: 361 s, exit 0, ending
  ``equivalence with gates as enables: passed; all else proven, the read registers not proven``.
  With the 12 read gates held open the proof against release 2.1's RTL with the same mend is
  EQUIVALENT. As synthesized it ends undecided, and the 652 read-register and read-strobe bits
  stay not proven because the SRAMs are boxed (design review, finding 42).

Beside it, a clean clone of ``c049bd3`` ran ``.ci/run`` with an empty HOME (run ci-16, 2,140 s,
passed). The clone has no lock folder beside it, as in CI, so the lock check reads N/A; it passed
in the working checkout in run lp23-function-1 (3 of 3).

The routed DEF equals the working layout of runs lp23-layout-1 and lp23-function-1 bit for bit
(MD5 ``02b92ed5``). The GDS differs from the working checkout's in its MD5 (``3d3261f8`` against
``f137339a``); its checks were judged here.

Verdict
-------

::

   OPEN  slack        35 of 39 items passed, 1051 s
   OPEN  routing      5 of 6 items passed, 1654 s
   PASS  power        5 of 5 items passed, 2095 s
   PASS  ir           2 of 2 items passed, 2273 s
   PASS  mutants      3 of 3 items passed, 2691 s
   PASS  lvs          28 of 28 items passed, 2848 s
   OPEN  drc          3 of 9 items passed, 8882 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio ...
           fail rule/M1Fil.h: 2 of ...   fail rule/M2Fil.h: 2 of ...   fail rule/M3Fil.h: 2 of ...
           fail rule/M4Fil.h: 2 of ...   fail rule/M5Fil.h: 2 of ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 341 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN berkane3_lp (not signed off): 26 passed; open: routing, drc, slack; not applicable: lock, frozen, rebuilt, levels, record

Every failure is on a pending row of ``berkane3_lp``: the video output window (slack, the four
items ``output_setup/func`` at three corners and ``output_hold/func/slow_1p08V_125C``, 14
endpoints each), ``top_layer`` on the bond pads (routing, ``tool:``) and the 17 density windows
over the D-PHY black box (drc, ``tool:``), the windows that flow/density_windows.py found on the
level's GDS (run windows-2.3). The rows name only these items, so the output items of mode shift
and output hold at the typical and fast corners, which pass, are held by sign-off. Every other
check passed, among them equiv, rtl, structure, crossings, both modes' timing at three corners,
LVS, antenna, IR drop, bench (twelve runs and the second bench's five, test=abort_after_frame
among them), gatesim (24), coverage, mutants (27 of 30, 18 of 20) and faults (10 of 10, the
unmended frame control failing ``make b3lp-abort-check``). The two ``tool:`` classes were tried
again under sign-off 1.6d here and fail as before.

Own checks
----------

``make b3lp-checks b3lp-checks-bad b3lp-abort-check`` in the same clone exited 0: the floorplan
and pad list (51.5% starting utilization over the L), scan shift through the four chains of
11,843 flops, the four-state reset run, the DDR order check (15 of 15 cells watched), the
byte-clock insertion delay (1.410 to 1.620 ns), the supply pads' current and the top-layer check
(nothing above Metal5 but the 68 bond pad plates), each with its bad input failing, and the run
of the abort after a whole frame::

   frame before an early frame end: vid_fval fell 4.059 line periods after its frame end
   frame before a two-bit header error: vid_fval fell 4.058 line periods after its frame end
   BENCH PASS

Figures
-------

========================  ==========  ============  ============
figure                    bound       release-2.3   release-2.2
========================  ==========  ============  ============
power_mw                  <= 119.0    114.46        113.66
pixel_rate_mpix           >= 12.77    12.779        12.779
lane_cycles_over_first    <= 24       24            24
die_area_um2              <= 10.93e6  10,926,080    10,926,080
synth_cells               <= 134,000  65,059        65,124
setup_slack_ns (video)                -0.237        -0.243
hold_slack_ns (video)                 -0.187        -0.185
========================  ==========  ============  ============

IR drop is 1.35% on VDD and 1.09% on VSS, and the worst core supply pad carries 23.3 mA
(u_pad_vss_west1) against 1,120 mA. The record check wrote the level's 18 figures to
runs/signoff.csv, which later runs are held to.

Not run
-------

* The other levels (berkane, berkane_eco, berkane3, berkane3_eco): their inputs are unchanged,
  and their pending rows were narrowed to the items that their release records list as failing
  (record "Pending rows of the video window").
* ``make b3lp-equiv-2-1-bad`` was still running in the clone when this record was written; it
  passed in the working checkout on the same netlist (282 s, exit 0).
* ``make b3lp-power-table`` and the power comparison were not run in the clone. They were run
  afterwards in the working checkout on this run's sign-off folder and wrote
  runs/power_release_2_3.rst and runs/power_release_2_2_2_3.rst: 0.80 mW more than release 2.2,
  0.60 mW of it in the clk_core domain, 0.32 mW in the clock tree.
