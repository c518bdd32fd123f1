Release 2.3: the abort of a frame started just after a whole frame
==================================================================

Release 2.3 (level ``berkane3_lp``) is release 2.2 with one change in the frame control. In
every earlier release, a frame start taken in the four line periods after a whole frame's end,
whose frame is aborted before its passes begin, holds the whole frame open and cuts the next one
(design review, finding 47).

Cause and fix
-------------

A frame start taken with enable 1 sets the write position (``written_row``,
``written_column``) to row 0 of the new frame while the engine still runs the whole frame's
passes 236 to 239. Until then the passes were held ready by the pending start alone
(``rows_written = start_pending | ...``). An abort of the new frame before its engine started
clears ``start_pending``, so the remaining passes compared their reads with row 0 of the next
frame and waited. The next frame's pixels may be written only behind those passes, so the
passes then moved one row for each of its lines and the input FIFO overflowed.

The mend, ``berkane3/pending_abort.patch`` on the level's copy, adds ``rows_complete``: set when
the running frame's 240th row is written, cleared when the engine starts the next frame. The
readiness is that flag or the frame's own write position, and no longer reads the pending
start. A frame start can be taken beside a running frame only once that frame's input is
complete, since a start inside an open frame aborts it first and drains the engine, so the flag
is set whenever the write position may belong to another frame. The frame control's other
states that a frame start or a pending frame's abort changes were read: the pop position and the
write guard serve only the new frame's writes, the window read follows the running engine, and
CRC_ROWS and the status pulses belong to the new frame.

Runs
----

=======================  ==========  ==============================================================
run                      commit      what
=======================  ==========  ==============================================================
narrow-rows-2.2          f3bd451     sign-off's slack check on release 2.2's rebuilt routed database
lp23-layout-1            c918489     every layout and timing check, working checkout, ``-j 8``
lp23-function-1          c918489     lock, design, bench, coverage, mutants, gatesim, faults
lp23-faults-1            c918489     ``--only faults`` after the fault was moved to the own check
window-floor-2.3         c918489     ``make b3lp-window-report`` on the new layout
windows-2.3              c918489     ``flow/density_windows.py`` on the new GDS
b3lp-equiv-2             c918489     ``make b3lp-equiv`` and ``b3lp-equiv-2-1``
=======================  ==========  ==============================================================

The working runs ran on the layout of ``make b3lp-layout`` with the mend, before the commit that
carries it; the commit column names the commit whose files they ran.

The test
--------

Run ``test=abort_after_frame`` (``berkane3/pending_abort_test.patch``) sends a whole frame, its
frame end, a frame start 5 us later and an early frame end 5 us after that, then a whole frame
whose line 0 comes eight line periods after the first frame's line 239, the same with a two-bit
header error on an embedded-data packet 3 us after the frame start, and a third whole frame.
Each whole frame is compared line by line with the reference model at the pins, its vid_fval
must fall within 4.2 line periods of its frame end (the interface gives at most 4.1), and
STATUS and FRAME_COUNT are read after each frame. In the simulator, without and with the mend::

   BENCH FAIL frame before an early frame end: 236 lines out and vid_fval 1 4.20 line periods
              after its frame end, expected 240 and vid_fval low (at 6433.800 us)

   frame before an early frame end: vid_fval fell 4.059 line periods after its frame end
   frame before a two-bit header error: vid_fval fell 4.058 line periods after its frame end
   BENCH PASS

Sign-off runs the test in its bench copy for coverage and mutants (30 s in Verilator), but its
bench check holds only design.json's twelve runs. In lp23-function-1 the fault without the mend
therefore failed the faults check: ``no item of bench went from pass to fail``. The run is now
also the project's own check ``make b3lp-abort-check`` (4.4 minutes in the simulator), which
``make signoff`` runs with the level's other own checks, and the fault names that check. In
lp23-faults-1 all ten faults fail their check.

Verdicts
--------

::

   lp23-layout-1
   PASS  size, placement, structure, grid, crossings, antenna, equiv, macros, parasitics,
         electrical, corners, constrained, clocks, sdc, exceptions, rtl, power, ir
   OPEN  slack        35 of 39 items passed, 183 s
   OPEN  routing      5 of 6 items passed, 655 s
   figures: synth_cells=65059 ... power_mw=114.46 setup_slack_ns=-0.23671 hold_slack_ns=-0.18716

   lp23-function-1
   PASS  lock, design, bench (17 items), coverage, gatesim (24 items), mutants
   FAIL  faults       9 of 10 items passed
           fail pending_abort_unmended: no item of bench went from pass to fail

   lp23-faults-1
   PASS  faults       10 of 10 items passed, 582 s

The equivalence proof against release 2.1's RTL now takes release 2.1's RTL with the same mend
as its reference. Its proof with the read gates held open is EQUIVALENT in 73 s. The proof of
the netlist as built ended undecided at 16 SRAM address pins, which the checker's diagnosis
names as objects rather than strings, and the point list stopped with a type error there. The
list now reads both forms, and the summary passes with the 652 read-register and read-strobe
bits not proven, as in release 2.2.

Figures
-------

=========================================  ===============  ===============
figure                                     release 2.2      release 2.3
=========================================  ===============  ===============
cells synthesized (sign-off)               65,124           65,059
registers                                  11,842           11,843
power on the workload (mW)                 113.66           114.46
core setup slack, slow (ns)                +0.604           +0.310
hold slack outside the video pins (ns)     +0.078           +0.124
video setup / hold, slow (ns)              -0.243 / -0.185  -0.237 / -0.187
floor per clk_host edge, rise / fall (ns)  -0.153 / -0.334  -0.145 / -0.327
IR drop VDD (%)                            1.37             1.35
mutants, all / control                     26/30, 18/20     27/30, 18/20
coverage, lines / branches                 99.6 / 98.3%     99.6 / 98.4%
=========================================  ===============  ===============

The core setup slack fell by 0.29 ns on the new layout, on a path from the weight table's
distance shift register into the weight table, and still passes. Nothing of release 2.2's
layout is reused, so no ECO or metal script belongs to this release.
