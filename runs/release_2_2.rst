Release 2.2: the three-lane part at lower power
===============================================

Release 2.2 is commit ``d3c0852``: release 2.1's function with clock gates on the registers that
hold most cycles, laid out anew with the derivative's outline, floorplan, grid and spare cells,
signed off as level ``berkane3_lp``.

Run
---

Run release-2.2 is a clean clone of ``d3c0852`` with an empty build folder on this machine (15
cores, 47 GB, sign-off 1.6d), started at 23:34 UTC:

* ``make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record THREADS=8``: 8,600 s, exit
  0. Synthesis, the layout and its GDS took to about 23:57, the level's sign-off to about 01:55
  (its DRC alone 6,686 s), and the own checks and their bad inputs to 01:57.
* ``make b3lp-handoff THREADS=8`` then ``make b3lp-handoff-check-bad THREADS=8``: 54 s
  together, exit 0 for both.
* ``make b3lp-equiv`` then ``make b3lp-equiv-2-1``: exit 0 for both. The run ended at 02:04.

Beside it, a clean clone of ``ad26e12`` ran ``.ci/run`` with an empty HOME (run ci-15, 1,602 s,
passed). The clone has no lock folder beside it, as in CI, so the lock check reads N/A; it passed
in the working checkout in run berkane3-lp-close-1 (3 of 3).

The routed DEF equals the closing run's layout bit for bit (MD5 ``d41fc989``), and the GDS has
MD5 ``d04f5cd2``. The closing record's power tables and gate report therefore hold for the
release.

Verdict
-------

::

   OPEN  slack        35 of 39 items passed, 416 s
   OPEN  routing      5 of 6 items passed, 1244 s
   PASS  power        5 of 5 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  mutants      3 of 3 items passed, 1883 s
   PASS  lvs          28 of 28 items passed, 2250 s
   OPEN  drc          3 of 9 items passed, 6686 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio ...
           fail rule/M1Fil.h: 2 of ...   fail rule/M2Fil.h: 2 of ...   fail rule/M3Fil.h: 2 of ...
           fail rule/M4Fil.h: 2 of ...   fail rule/M5Fil.h: 2 of ...
   PASS  faults       9 of 9 items passed, 245 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN berkane3_lp (not signed off): 26 passed; open: routing, drc, slack; not applicable: lock, frozen, rebuilt, levels, record

Every failure is on a pending row of ``berkane3_lp``: the video output window (slack, four
items), ``top_layer`` on the bond pads (routing, ``tool:``) and the 17 density windows over the
D-PHY black box (drc, ``tool:``), the same windows that flow/density_windows.py found on the
level's GDS. Every other check passed, among them the goals (power, throughput, lanes, die
area), equiv, rtl, structure, crossings, both modes' timing at three corners, LVS, antenna,
IR drop, bench (twelve runs and the second bench's four), gatesim (24), coverage, mutants and
faults (9 of 9, the two gate faults among them).

Figures
-------

========================  ==========  ============  ===========
figure                    bound       release-2.2   release 2.1
========================  ==========  ============  ===========
power_mw                  <= 119.0    113.66        132.35
pixel_rate_mpix           >= 12.77    12.779        12.779
lane_cycles_over_first    <= 24       24            24
die_area_um2              <= 10.93e6  10,926,080    10,926,080
synth_cells               <= 134,000  65,124        65,748
setup_slack_ns (video)                -0.243        -0.235
hold_slack_ns (video)                 -0.185        -0.189
========================  ==========  ============  ===========

The record check wrote the level's 18 figures to runs/signoff.csv, equal to run
berkane3-lp-close-1's, which later runs are held to.

Equivalence
-----------

``make b3lp-equiv`` proved the synthesized netlist equal to release 2.2's RTL (EQUIVALENT).
``make b3lp-equiv-2-1`` against release 2.1's RTL with the gates taken as enables ended::

   equivalence with gates as enables: passed; all else proven, the read registers not proven

With the 12 read-register gates held open the proof is EQUIVALENT; as synthesized, the 640
read-register bits and 12 read strobes stay not proven, because the SRAMs are boxed (design
review, finding 42).

Not run
-------

* The other levels (berkane, berkane_eco, berkane3, berkane3_eco): their inputs are unchanged.
  Release 2.0's routed DEF rebuilt with its MD5 ``b72428b1`` after the flow's power recovery
  step was added (working checkout, commit ``18bb6d3``).
* ``make b3lp-equiv-2-1-bad`` was run in the working checkout only (run b3lp-equiv-1).
