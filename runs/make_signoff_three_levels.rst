Whole sign-off of the three levels, timed
=========================================

Run make-signoff-1 is a clean clone of commit ``010da1e`` with an empty build folder on this
machine (15 cores, 47 GB), running ``make signoff THREADS=8`` under sign-off 1.6d. It started at
02:47:44 UTC. The clone has no lock folder beside it, as in CI, so each level's lock check reads
N/A; the lock check passes in the working checkout (``signoff lock``, LOCK PASS).

Times
-----

.. table:: Parts of run make-signoff-1 (wall clock, from file times and the logs)

   ==================================================  =============  =======
   part                                                from - to      minutes
   ==================================================  =============  =======
   synthesis, the three flows and GDS files (note)     02:47 - 03:08  20.9
   sign-off of ``berkane3``                            03:08 - 05:09  121.0
   sign-off of ``berkane_eco``                         05:09 - 07:13  124.0
   sign-off of ``berkane``                             07:13 -        not ended
   own checks and bad inputs, beside the third run     07:19 - 07:42  9.1 run
   ==================================================  =============  =======

Note: synthesis at both lane counts, release 1.0's flow, the ECO of release 1.1 on its routed
database and the derivative's flow, to the three GDS files and pictures, as two makes side by
side at 8 threads each.

The make itself did not reach the own checks. They were run in the same clone, outside the make,
while the third level's sign-off ran, one target after the other at 4 threads: ``make -k b3-checks
b3-checks-bad`` (250 s), ``make -k eco-checks`` (80 s), and ``make -k checks checks-bad`` (218 s)
once the third run's IR check had written release 1.0's current map. Each ended with exit 0:
every check passed on its level's layout and every bad input failed.

The run was stopped with the working session, during the third level's DRC, so the whole
``make signoff`` was not timed in one piece. In each level's run the DRC is the long pole: its
decks start 14 to 17 minutes in (03:22 for ``berkane3``, 05:26 for ``berkane_eco``), all but one
end within 50 minutes, and the last one, which runs on one thread, takes 99 and 101 minutes
(to 05:01 and 07:07). The third level's layout is release 1.0's, the ECO's without its 12 cells,
so its run can be expected to take about as long as the second, about two hours. The three levels
then need about 6.6 hours with the own checks, which take about 9 minutes in all. That is longer
than a working session leaves for a run that has to land, and the levels' runs cannot go side by
side: the memory in use was 17 GB during one run's single-deck tail (04:22) and 29 GB while the
ECO level's decks started (05:33), against 47 GB on the machine.

So ``make signoff`` now takes ``SIGNOFF_LEVELS``, which narrows it to some levels, with only
their layouts and their own checks: ``SIGNOFF_LEVELS=berkane3`` (about 2.5 hours) in one session
and ``SIGNOFF_LEVELS="berkane_eco berkane"`` (about 4.5 hours) in another, each started early
in its session. Without it the target still runs all three.

Results
-------

Layouts. Release 1.0's routed DEF (MD5 ``2d5dc2dffe6bacf4ffbb187ea62c5a16``) and release 1.1's
ECO DEF (MD5 ``d38e745a7365ccafa65af3b8225f9520``) equal run release-1.1b's byte for byte. The
derivative's routed DEF equals the one that the working checkout built at 4 threads from commit
``daa42c2``, which changes only the fill, and the derivative's figures equal run
berkane3-signoff-1's (record check, 17 of 18 items).

``berkane3``: **SIGNOFF FAIL**, 26 passed. Open on their pending rows: slack (the video window:
setup -0.235, -0.203 and -0.140 ns at slow, typical and fast, hold -0.189 ns at slow), routing
(``top_layer`` on the 44 pad nets' bond pads, a ``tool:`` row) and drc (AFil.g2 7 windows,
M1Fil.h, M3Fil.h to M5Fil.h 2 each, M2Fil.h 3). It failed the record check alone: 2 figures,
``lane_cycles_over_first`` and ``pixel_rate_mpix``, had no row in runs/signoff.csv, because the
derivative's first record was written by a run with ``--only``, which writes only its own
checks' figures. Run berkane3-record-2 wrote the two rows (24 and 12.779).

``berkane_eco``: **SIGNOFF OPEN**, 28 passed, as in run release-1.1b. Open on their pending rows:
slack (setup -0.225 ns at slow, hold -0.169 ns at slow), routing (``top_layer``) and drc (the
17 windows over the D-PHY). Record 20 of 20.

Under sign-off 1.6d both ``tool:`` classes still fail as their rows describe: ``top_layer``
counts the bond pads on TopMetal2 as the pad nets' wiring, and the density windows count the
D-PHY black box as empty.

``berkane``: not ended (above). Its last full run is release-1.1b's.

Not done in this run: release 1.0's level to its end.
