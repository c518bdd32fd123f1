Closing of release 2.2: the three-lane part at lower power
==========================================================

Release 2.2 (level ``berkane3_lp``) is release 2.1's function with clock gates on the registers
that hold most cycles, laid out anew with the derivative's outline, floorplan, grid and spare
cells. The locked goal is at most 119 mW on the workload (the whole ``+test=workload`` run,
typical corner), against release 2.1's 132.4 mW.

Runs
----

All in the working checkout with sign-off 1.6d, on one layout made by ``make b3lp-layout`` at
commit ``18bb6d3`` (routed DEF ``build/berkane3_lp/flow/eco.def``):

=======================  ==========  ==============================================================
run                      commit      what
=======================  ==========  ==============================================================
berkane3-lp-function-1   472dd64     ``--only design,bench,coverage,mutants`` on the patched copy
lp-power-2               f071582     ``--only power`` on the first layout without power recovery
lp-power-3               18bb6d3     ``--only power`` on the layout with power recovery
berkane3-lp-close-1      18bb6d3     every check but drc and record, 46 minutes at ``-j 12``
lp-faults-1              576eb10     ``--only faults`` after the fault patches were mended
berkane3-lp-windows-1    18bb6d3     ``flow/density_windows.py`` on the level's GDS
window-floor-lp          576eb10     ``make b3lp-window-report`` and ``flow/window_budget.py``
b3lp-handoff-1           18bb6d3     ``make b3lp-handoff`` and ``b3lp-handoff-check-bad``
b3lp-equiv-1             d3c0852     ``make b3lp-equiv``, ``b3lp-equiv-2-1``, ``-bad``
=======================  ==========  ==============================================================

The closing run left the DRC decks out, because one DRC run takes over two hours and two
sign-off runs do not fit the memory side by side. The DRC of release 2.2 was judged in the
release run from a clean clone (runs/release_2_2.rst), not here.

Verdict of berkane3-lp-close-1
------------------------------

::

   OPEN  slack        35 of 39 items passed, 747 s
   OPEN  routing      5 of 6 items passed, 1131 s
   PASS  gatesim      24 of 24 items passed, 1189 s
   PASS  rtl          7 of 7 items passed, 1510 s
   PASS  mutants      3 of 3 items passed, 1603 s
   PASS  power        5 of 5 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  lvs          28 of 28 items passed, 2204 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  faults       6 of 9 items passed, 540 s
           error table_gate_closed: patch exited with 1: 1 out of 1 hunk FAILED
           fail ddr_rise_on_rising_edge: the command exited with 0 and did not print ...
           fail ddr_fall_on_falling_edge: the command exited with 0 and did not print ...
   figures: ... synth_cells=65124 ... power_mw=113.66 ... setup_slack_ns=-0.24305 hold_slack_ns=-0.18486

Every other check passed: lock, design, size, structure, antenna, equiv, crossings, placement,
grid, bench (17 items), parasitics, electrical, corners, coverage, exceptions, clocks,
constrained, sdc and macros. The slack and routing failures are the pending rows of the level,
the video window and ``top_layer`` on the bond pads.

The three fault failures were our own configuration's. The weight table's fault patch had been
written before its gate took the reset term, so it no longer applied, and the two DDR order
faults ran release 2.1's level's check (``make b3e-ddr-order-check``) instead of this level's.
Both were mended in commit ``576eb10``, and run lp-faults-1 passed 9 of 9, with both gate
faults failing the bench.

Power
-----

Every figure below is sign-off's own power check on a routed DEF. No figure from a placed
database or from after the clock tree is used, so none is compared with release 2.1's routed
figure (design review, finding 44).

The goal passes: 113.66 mW against at most 119.0 (run berkane3-lp-close-1), 18.69 mW below
release 2.1. Side by side by class, unit and clock domain (from
`power_release_2_1_2_2.rst <power_release_2_1_2_2.rst>`_, which ``make b3lp-power-compare``
writes from the two power tables):

==============  ===========  ===========  ======
class, mW       release 2.1  release 2.2  change
==============  ===========  ===========  ======
total           132.35       113.66       -18.69
internal        81.48        64.95        -16.53
switching       41.25        39.09        -2.16
clock           16.71        11.60        -5.11
sequential      42.80        29.60        -13.20
combinational   15.06        14.73        -0.34
macro           29.58        29.58        0.00
pad             28.20        28.16        -0.04
==============  ===========  ===========  ======

=================================  ===========  ===========  ======
unit, mW                           release 2.1  release 2.2  change
=================================  ===========  ===========  ======
tables                             14.75        3.14         -11.61
line buffers                       13.39        11.12        -2.27
output                             4.89         2.64         -2.25
receiver                           3.16         1.47         -1.69
column sums                        22.10        20.94        -1.16
SPI and registers                  2.76         2.34         -0.42
lanes                              24.20        24.30        +0.11
accumulators and normalization     4.56         5.29         +0.73
window, frame control and others   4.73         4.64         -0.10
pads and D-PHY                     37.82        37.78        -0.04
=================================  ===========  ===========  ======

==========  ===========  ===========  ======
domain, mW  release 2.1  release 2.2  change
==========  ===========  ===========  ======
clk_core    90.88        73.86        -17.02
clk_byte    3.03         1.36         -1.67
clk_host    0.62         0.66         +0.03
clk_spi     0.01         0.01         0.00
pads        28.22        28.18        -0.04
D-PHY       9.60         9.60         0.00
==========  ===========  ===========  ======

Each measure's estimate (plan, Power recovery of release 2.2) beside what the units show:

=====  ========================================  ========  ========  ===========================
no.    measure                                   estimate  measured  from
=====  ========================================  ========  ========  ===========================
1      gates on the three tables                 11.2      11.61     tables
2      gates on the 12 SRAM read registers       3.5       3.43      line buffers, column sums
3      gates on the 16 FIFO storage entries      3.9       3.94      receiver, output
4      register file access and control          0.5       0.42      SPI and registers
5      tree through the gates                    in 1-4    5.65      clock tree column, in 1-4
6      power recovery after the tree             none      0.04      lp-power-2 against -3
=====  ========================================  ========  ========  ===========================

The accumulators and the lanes rose by 0.84 mW together. Their logic and flops are release 2.1's,
so we read this as the new layout's wiring and clock tree there (their flops rose 0.35 mW, their
logic 0.40 mW and their tree 0.08 mW), not as an effect of a gate. The power recovery resized 4,300
cells (1,783 down, 2,517 up, 0.2% less area) for 0.04 mW: the rest of the combinational power is
in cells that switch, and the flops and clock tree hold most of what remains.

Static IR drop is 1.37% on VDD (16.5 mV) and 1.09% on VSS (13.0 mV), against release 2.1's 1.50%
and 1.15%. The worst core supply pad carries 23.1 mA (u_pad_vss_west1, ``make b3lp-checks``),
against release 2.1's 29.1 mA and its limit of 1,120 mA.

Clock gates
-----------

``make b3lp-gate-report`` with sign-off's extracted parasitics of the run (file
`gate_report_release_2_2.txt <gate_report_release_2_2.txt>`_) times every gate's enable in mode
func, setup at the slow corner and hold at the fast one, each in a session of its own:

::

   gates 82: 33 new in release 2.2, 49 of release 2.1
   worst enable setup slack at slow_1p08V_125C: 2.503 ns at u_core.u_output_fifo.u_gray_fifo.g_entry[3].u_entry_gate (release 2.2)
   worst enable hold slack at fast_1p32V_m40C: 0.326 ns at u_core.u_line_store.g_buffer[1].u_buf.u_read_gate (release 2.2)
   gate report: passed

Mode shift holds scan_en at 1, so every gate is open and no enable is timed there (finding 46).
Every gate stands within 56 um of the centroid of its registers. The trees below the table gates
take four buffer levels for 512 to 640 registers at a fanout of 8, the read-register gates two or
three for 48 or 64, and the FIFO entries two to four for 50. The clock's insertion delay at the
registers fell from 3.26 to 2.98 ns at the slow corner, and sign-off's skew figure rose from
0.81 to 1.04 ns. The clocks check passed (10 of 10), so the port registers stay near their
clock's mean arrival. The report fails on an untimed enable (``make b3lp-gate-report-bad``, a
false path to the vst table's gate).

Timing and the video pins
-------------------------

================================  ====================  ====================
figure                            release 2.1           release 2.2
================================  ====================  ====================
core setup, func slow, ns         +1.073                +0.604
core hold, worst mode and corner  +0.100                +0.078
video setup, slow/typ/fast, ns    -0.235/-0.203/-0.140  -0.243/-0.207/-0.144
video hold, slow/typ/fast, ns     -0.189/+0.031/+0.191  -0.185/+0.030/+0.188
================================  ====================  ====================

The video pins' figures moved by at most 8 ps. Release 2.2 is a new layout, so the DDR cells,
spine, pad drivers and centering delay are placed by the same script but routed anew. The floor
per clk_host edge at the slow corner is -0.153 ns rising and -0.334 ns falling (run
window-floor-lp), against -0.142 and -0.325 ns on release 2.0's layout read the same way, so the
window stays out of reach as before (output window record).

The core's setup slack at the slow corner fell from +1.07 to +0.60 ns, on paths inside
colsum_store that the gates do not touch. The power recovery after the tree left 0.5 ns of
estimated margin, and the ECO stage repaired to its own 1.1 ns on the flow's extraction only
where a path fell under it.

Function and proof
------------------

* Bench: the twelve runs of the design and the four of the second bench pass at RTL (17 items),
  and the twelve at gate level from three random starts and all ones (gatesim 24 of 24).
* Coverage 99.6% of lines and 98.3% of branches; mutants 26 of 30 and 18 of 20, with
  colsum_store alone kept out as in release 2.0. The run without a mutant passed, so no gated
  register raced in the check's copy (finding 43). The survivors are in
  `mutant_survivors.rst <mutant_survivors.rst>`_.
* Faults (lp-faults-1): the two new faults, a table gate held to its reset term and the read
  registers' gate held closed, each fail the bench.
* ``make b3lp-equiv`` (run b3lp-equiv-1): the synthesized netlist equals release 2.2's RTL,
  EQUIVALENT in 28 s.
* ``make b3lp-equiv-2-1``: the same netlist against release 2.1's RTL, with the clock gates taken
  as enables. With the 12 read-register gates held open, every compare point is proven
  (EQUIVALENT). As synthesized, the 640 read-register bits and the 12 read strobes stay **not
  proven**: the macros are boxed, so A_DOUT is a free input and release 2.1's registers follow it
  every cycle (finding 42). Their equality rests on the macro's hold behaviour (plan, Power
  recovery of release 2.2) and on the bench and gate-level runs, and the fault read_gate_closed
  shows that the bench sees these registers. The proof takes a reset's release edge as settled
  (the gates open while their reset is held), which the resets' recovery timing holds.
* ``make b3lp-equiv-2-1-bad``: against release 2.0's RTL, the proof with the read gates open ends
  without a proof (INCONCLUSIVE in 268 s) and names no point, so the target passes. It does not
  name a differing point outside the read registers.

Not run
-------

* DRC in the closing run (above); the release run has it.
* The record check, which the release run's ``--record`` writes.
* No figure at placement or after the tree.
