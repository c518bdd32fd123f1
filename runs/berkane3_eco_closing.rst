Closing run of release 2.1
==========================

Run berkane3-eco-close-1 is the sign-off of level ``berkane3_eco`` in the working checkout
(sign-off 1.6d), made in three parts with ``--only`` so that each could start as soon as its
inputs stood:

=========================  =====================================================  ===============
part                       checks                                                 time
=========================  =====================================================  ===============
layout, logic and timing   size, equiv, rtl, structure, crossings, frozen,        15:41 to 16:03
                           placement, macros, grid, routing, antenna, power, ir,
                           corners, parasitics, slack, clocks, electrical, sdc,
                           constrained, exceptions, levels, goals
decks                      drc, lvs                                               16:05 to 17:48
function                   lock, design, bench, coverage, mutants, gatesim,       16:36 to 17:04
                           faults
=========================  =====================================================  ===============

The layout is the ECO stage's on release 2.0's routed database (routed DEF MD5
``b72428b1d48e1c832cdb96c708a74e57``), with the files that commits ``6cb155a`` to ``1fb78cd``
hold. Its routed DEF has MD5 ``02dec8cb44be3f51e04e904fe083d4ba``, the same as the release run's
from a clean clone, so the stage repeats exactly. The first part started while a make rebuilt
the ECO's DEF and GDS from the same inputs (15:41 and 16:01), so its drc and lvs found no GDS and
failed; the decks part ran them again on the finished GDS. Its goals item failed only for the
bench figures that the part did not measure. The function part ran on the bench as committed in
``9120d5c``, with the four new runs as a second bench.

Results
-------

=======================  ==========================================================================
check                    result
=======================  ==========================================================================
frozen                   7 of 7: ports, pins, pin order, outline, placement, base layers and clock
                         tree with 0 changes; cells added, removed, resized and moved 0, nets
                         rerouted 26 (goal at most 45)
equiv, rtl               pass against release 2.1's synthesis and RTL; rtl rests 162 of 38,963
                         compare points, the lane products, on random cycles
structure, crossings     pass (7 of 7, 8 of 8)
slack                    35 of 39; the four video window items, pending
routing                  5 of 6; top_layer on the 44 bond pad nets, pending (tool:)
antenna, grid, power,    pass; power 132.4 mW, IR drop VDD 1.50% and VSS 1.15%
ir
drc                      every deck but one finished with the known markers only: the density deck
                         the 17 windows over the D-PHY (AFil.g2 7, M1Fil.h to M5Fil.h 2 each),
                         pending (tool:), the wells deck the 1,548 NW.b1 markers of sign-off's own
                         GDS copy, front, back and five extra decks none; the longest extra deck
                         was stopped after 92 minutes (see below)
lvs                      28 of 28
bench, gatesim           12 runs at RTL, 24 at gate level (synthesis and final netlist) from three
                         random starts and all ones; the four new runs pass under sign-off's
                         simulator in the coverage and mutants checks
coverage                 99.6% lines, 99.0% branches
mutants                  28 of 30 in all modules, 18 of 20 in control logic
faults                   7 of 7 caught
=======================  ==========================================================================

The failing lines of the slack and routing checks::

   FAIL  slack        35 of 39 items passed, 174 s
           fail output_setup/func/slow_1p08V_125C: -0.23497 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 3.136 ns in all
           fail output_hold/func/slow_1p08V_125C: -0.1889 ns (at least 0), clk_host to vid_data[7]; 14 of 15 endpoints miss, by 2.501 ns in all
           fail output_setup/func/typ_1p20V_25C: -0.20255 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 2.699 ns in all
           fail output_setup/func/fast_1p32V_m40C: -0.13952 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss, by 1.852 ns in all
   FAIL  routing      5 of 6 items passed, 751 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 773.000 2999.000 um, ...

The video pins' figures
-----------------------

The ECO did not move the video pins: every setup and hold figure of mode func is release 2.0's
(run berkane3-close-1, the same routed DEF as the release run) to the picosecond, and the worst
setup and hold slack of each clock's registers is unchanged too.

=================================  ===================  ===================
figure (ns)                        release 2.0          release 2.1
=================================  ===================  ===================
video setup, slow / typ / fast     -0.235 / -0.203 /    -0.235 / -0.203 /
                                   -0.140               -0.140
video hold, slow / typ / fast      -0.189 / +0.031 /    -0.189 / +0.031 /
                                   +0.191               +0.191
clk_core setup, slow               +1.073               +1.073
hold outside the video pins        +0.1004              +0.1005
shift setup, slow                  +1.358               +0.999
=================================  ===================  ===================

The shift mode's setup slack falls because drop_frame, a scan flop, now also drives the 1.75 mm
net to spare_9_nor_1. The path keeps a margin of 1.0 ns.

The ECO's own checks
--------------------

On the edited database the project's own checks passed (``make b3e-checks``, with the pad check
on this run's current map): scan shift through all four chains with 0 wrong bits, the
four-state reset run, the DDR order check on runs borders and reset_out, the byte-clock insertion
delay (1.380 to 1.530 ns), the supply pads' current (29.1 mA worst) and the top-layer check
(nothing above Metal5 but bond pad plates). ``make b3e-equiv`` proved the edited netlist equal to
release 2.1's RTL in 39 s, and ``make b3e-equiv-bad`` saw it differ from release 2.0's RTL at
the four changed registers. The hand-off views were written and read back, and every bad copy
failed (``make b3e-handoff``, ``make b3e-handoff-check-bad``, 5 minutes each at THREADS=4).

The new bench runs
------------------

The four runs were written from the interface specification and run with the simulator on
release 2.1's RTL, on release 2.0's RTL and on mutants of the new logic, each at the RTL, from
the working checkout:

=================  ====  =================  =====================================================
run                2.1   2.0                the mutant that it fails on
=================  ====  =================  =====================================================
reset_out_gap      pass  fail               output_queue without ``|| cut_frame``; output_queue
                                            without ``&& !drop_frame``
reset_rx_disabled  pass  fail               csi_rx with start_pending set by start_accept again
burst_packets      pass  pass               csi_rx decoding a header after a short packet
core_clock_stop    pass  pass               video_out keeping its upper taps on a padded pixel
=================  ====  =================  =====================================================

Release 2.0's failing lines::

   reset_out_gap:     BENCH FAIL STATUS right after an output reset between two lines: register 0x0003 reads 0x00000000, expected 0x00000800 (at 208.965 us)
   reset_rx_disabled: BENCH FAIL frame start 1 with CONTROL.enable at 0 after a receiver reset: vid_fval is still high two line periods after the fault (at 312.703 us)

The mutants' failing lines::

   cut    reset_out_gap:     BENCH FAIL STATUS right after an output reset between two lines: register 0x0003 reads 0x00000000, expected 0x00000800 (at 208.965 us)
   drop   reset_out_gap:     BENCH FAIL FRAME_COUNT right after an output reset inside the last line: register 0x0007 reads 0x00000001, expected 0x00000000 (at 12264.460 us)
   start  reset_rx_disabled: BENCH FAIL frame start 1 with CONTROL.enable at 0 after a receiver reset: vid_fval is still high two line periods after the fault (at 312.703 us)
   packet burst_packets:     BENCH FAIL pixel mismatch in defaults image 0 row 0 column 0: expected 24c80400c000, got cc8808f40000 (at 113.250 us)
   pad    core_clock_stop:   BENCH FAIL frame with clk_core stopped for 2 us: no pixel was left late (at 351.952 us)

burst_packets and core_clock_stop check behaviour that release 2.1 leaves as release 2.0 has it,
so they pass on both, and their mutants are of the logic they exercise, not of new logic. The
LANES read fails on a copy built at two lanes (``LANES reads 0x00000d02, expected 0x00000903``).
All twelve earlier runs pass on both RTLs with the new testbench.

Sign-off's bench takes twelve runs at most, so the four runs are a second bench of the same top
in the level's configuration. Sign-off runs them for coverage and the mutants, where every run
must pass with no mutant on, but not in its bench or gate-level checks.

Not run
-------

* The four new runs at gate level.
* The longest of the extra DRC decks in this run. At 17:48 the machine had 1 GB of memory left
  with this run and the release run's decks side by side, so this run was stopped to keep the
  release run, whose DRC is the whole DRC of release 2.1.
* A whole sign-off run of the level in one part; the release run, release-2.1, is that run.
