Release 2.0: the three-lane level
=================================

Release 2.0 is commit ``5d95d3b``: release 1.1's function at three candidate lanes, laid out
with its own outline, channel 2 and spare cells, and signed off as level ``berkane3``.

Run
---

Run release-2.0 is a clean clone of ``5d95d3b`` with an empty build folder on this machine (15
cores, 47 GB, sign-off 1.6d), started at 10:33 UTC:

* ``make signoff SIGNOFF_LEVELS=berkane3 SIGNOFF_OPTIONS=--record THREADS=8``: 8,640 s. Synthesis
  and the derivative's layout to GDS took to 10:50, the level's sign-off to 12:53, and the own
  checks with their bad inputs to 12:57. Exit 0.
* ``make b3-handoff THREADS=8`` then ``make b3-handoff-check-bad THREADS=8``: 48 s together.
  Every read-back passed (LEF, both netlists, timing at three corners, models, GDS, spare list),
  and every bad copy failed. Exit 0 for both.
* Beside the sign-off run, in the same clone, ``make release-layouts THREADS=4`` (1,939 s).

The clone has no lock folder beside it, as in CI, so the lock check reads N/A. The lock check
passed in the working checkout in run berkane3-close-1 (3 of 3).

Verdict
-------

::

   OPEN  slack        35 of 39 items passed, 306 s
   OPEN  routing      5 of 6 items passed, 960 s
   OPEN  drc          3 of 9 items passed, 7112 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN berkane3 (not signed off): 26 passed; open: routing, drc, slack; not applicable: lock, frozen, rebuilt, levels, record

Every failure is on a pending row of ``berkane3``: the video output window (slack, four items),
``top_layer`` on the bond pads (routing, ``tool:``) and the 17 density windows over the D-PHY
black box (drc, ``tool:``). The count of 26 is that of a run with ``--record`` and without the
lock; run berkane3-close-1 counted 28 with both. The record wrote 18 figures, each equal to the
row already in runs/signoff.csv, so that file is unchanged. The logic check again notes that 161
of 38,963 compare points, the lane products, rest on 20,000 random cycles.

Figures against the README
--------------------------

The routed DEF of the derivative has MD5 ``b72428b1d48e1c832cdb96c708a74e57``, as in runs
berkane3-close-1 and b3-handoff-1, and the picture drawn from it is byte for byte
runs/berkane3_chip.png. The sign-off figures are those of runs/signoff.csv (setup -0.235 ns and
hold -0.189 ns at the video pins, 66,121 cells, die 10,926,080 um2, 132.4 mW, 9 cycles a pixel,
12.78 Mpixel/s), so every figure of the README's release 2.0 column holds for this run.

Releases 1.0 and 1.1
--------------------

In the same clone the releases' routed DEFs were rebuilt: release 1.0's ``eco.def`` has MD5
``2d5dc2dffe6bacf4ffbb187ea62c5a16`` and release 1.1's ECO ``d38e745a7365ccafa65af3b8225f9520``,
both as in run release-1.1b. None of their inputs changed, so their levels keep release-1.1b's
sign-off. The hand-off scripts gained a spare-cell list and spare checks for the derivative;
release 1.1's views written in this clone by ``make handoff`` with the scripts of commit
``30fa784`` and with those of ``5d95d3b`` are byte for byte the same (GDS, LEF, both netlists,
Liberty and SPEF at three corners, both SDC files, pad list), and both read-backs passed (run
release-views-2.0).

Not run
-------

The sign-off levels ``berkane`` and ``berkane_eco`` (their last whole runs are release-1.1b's
and, for ``berkane_eco``, make-signoff-1's). Release 1.1's bad-copy read-backs in this clone.
