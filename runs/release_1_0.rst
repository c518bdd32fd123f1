Release 1.0
===========

Release 1.0 of BERKANE-NLM is commit ``9431016``, also tagged ``v1.0`` where the tag was kept.
It adds only documents, run records and the pending list's reasons to commit ``f2b2e6a``
(``git diff --stat f2b2e6a 9431016``).

Run release-1.0 is the release run. A clean clone of commit ``f2b2e6a``, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` and then
``make handoff THREADS=8``. The first builds the layout from synthesis to the filled chip GDS,
runs the whole sign-off on 12 cores, and then every own check and its bad-input run. The
``--record`` option renewed runs/signoff.csv, so the record check was not compared in this run.

The run took 110 minutes for ``make signoff`` (6,556 s) and 25 s for ``make handoff``. Synthesis
and the layout flow took 2 minutes on 8 threads, the chip GDS with its fill 8, the sign-off
command 96 minutes, of which the extra-rules chunk of DRC took 84 (5,064 s), and the own checks
with their bad-input runs 3. ``make handoff-check-bad`` was run after it on
the same build and took 18 s.

Verdict
-------

The run ends **SIGNOFF OPEN**. 27 checks pass, four have nothing to judge (frozen, rebuilt and
levels, and record, whose figures this run wrote), and three fail on items that all stand on the
pending list, so the chip is not signed off. The report gives the record check as not applicable
with the note "18 figures were written to runs/signoff.csv, not compared". The 27 is therefore
the count of a run with ``--record``. A run without it judges the record check against
runs/signoff.csv and passes it, so it counts 28 passed with routing, drc and slack open as
here. No such run of the release layout was made. The pending list of ``f2b2e6a`` still gave the
signoff-4 reasons for these items. In commit ``9431016`` they are rewritten from this run, with the
routing and density rows as ``tool:`` rows. The failing lines, shortened:

::

   OPEN  slack        35 of 39 items passed
     fail output_setup/func/slow_1p08V_125C: -0.22548 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
     fail output_hold/func/slow_1p08V_125C: -0.16928 ns (at least 0), clk_host to vid_data[7]; 14 of 15 endpoints miss
     fail output_setup/func/typ_1p20V_25C: -0.19691 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
     fail output_setup/func/fast_1p32V_m40C: -0.13653 ns (at least 0), clk_host to vid_data[4]; 14 of 20 endpoints miss
   OPEN  routing      5 of 6 items passed
     fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 773.000 2928.000 um, ... and 39 more
   OPEN  drc          3 of 9 items passed
     fail rule/AFil.g2: 7 of 'AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
     fail rule/M1Fil.h to rule/M5Fil.h: 2 each, at (800.00, 800.00) and one more
   SIGNOFF OPEN berkane (not signed off): 27 passed; open: routing, drc, slack; not applicable: frozen, rebuilt, levels, record

What changed since signoff-4
----------------------------

The RTL is unchanged. Each class that signoff-4 left open was worked at its cause:

* **Output window.** Three attempts, each a flow run from the signoff-4 placement, are recorded
  in the run record "Output window of the video pins": a buf_16 at every output pad's input, a
  delay cell on vid_clk's select that balances setup against hold, and the spine's root on the
  host clock mux itself. The window's slow-corner setup miss went from 0.707 to 0.225 ns. The
  rest is the 5% derate on the two pads' 4 ns, which alone takes the 0.40 ns the window leaves
  late, and the shared clock path, which gets no credit where the clock is the data. The miss
  stays on the pending list with these figures.
* **Routing above Metal5.** The check counts ports, and a padded chip's ports are its bond pads
  on TopMetal2. The pending row is now a ``tool:`` row, and the project's top-layer check
  (``checks/top_layer_check.py``) stands in. It reads the routed DEF, fails on any signal or
  clock wire, via or patch above Metal5 and on any port shape that is not a bond pad plate, and
  fails on four bad copies of the DEF.
* **Density.** The metal fill now uses the kit's own limits (squares of 1 to 5 um, 0.42 um
  apart), may stand in the PHY's 25 um keep-out up to 1 um from its outline, and fills the
  narrow channels of the windows that the lattices leave low with rectangles cut from the free
  space. Activ is filled in 4.9 um stripes crossed by GatPoly. The windows under 25% fell from
  32 to 17, and every one left overlaps the PHY on 35 to 85% of its area and cannot reach
  25% with our fill alone (integration notes, Density windows). Both density rows are now
  ``tool:`` rows.
* **NW.b1 inside the SRAM strips.** The 1,548 markers come from the sign-off's own copy of the
  GDS for its well checks, which keeps the array NWell of rows 2 and 3 without its taps. The
  chip GDS is clean under the same deck (run record "NWell markers in SRAM rows 2 and 3"). No
  layout change was needed.
* **Mutants.** A new bench run (test=cold_start) catches the SPI request toggle without reset,
  and a new check holds vid_data at 0 outside a line. The two survivors left cannot show at the
  pins (run record "Mutant survivors of signoff-4").

Figures
-------

Setup and hold slack per mode and corner (ns), the core's worst first and then the worst at
the output pins:

=====  =======  ==================  ==================  ==================  ==================
mode   corner   setup, signoff-4    setup, release-1.0  hold, signoff-4     hold, release-1.0
=====  =======  ==================  ==================  ==================  ==================
func   slow     +0.957; -0.707      +1.013; -0.225      +0.391; -0.044      +0.412; -0.169    
func   typical  +3.440; -0.493      +3.429; -0.197      +0.222; +0.128      +0.236; +0.043    
func   fast     +4.979; -0.323      +4.967; -0.137      +0.109; +0.271      +0.114; +0.200    
shift  slow     +1.759; +1.854      +1.885; +1.770      +0.383; +7.315      +0.392; +7.531    
shift  typical  +4.089; +4.315      +4.225; +4.389      +0.219; +4.365      +0.221; +4.479    
shift  fast     +5.412; +5.446      +5.531; +5.470      +0.109; +2.900      +0.114; +2.962    
=====  =======  ==================  ==================  ==================  ==================

.. table:: Other figures

   ==============================  ===========================  ===========================
   figure                          signoff-4                    release-1.0
   ==============================  ===========================  ===========================
   DRC                             32: AFil.g2 8, M1Fil.h to    17: AFil.g2 7, M1Fil.h to
                                   M5Fil.h 6, 8, 5, 3, 2        M5Fil.h 2 each
   router violations, LVS          0, clean                     0, clean
   IR drop VDD, VSS                1.20%, 1.11%                 1.19%, 1.11%
   power on the workload           108.4 mW                     108.3 mW
   coverage, lines and branches    99.4%, 98.7%                 99.4%, 98.7%
   mutants, all and control        28 of 30, 19 of 20           29 of 30, 19 of 20
   bench runs, planted faults      11, 6 of 6                   12, 7 of 7
   cells (synthesis), logic        60,101, 55,876               60,101, 55,876
   placed cells, cell area         73,519, 1.359 mm2            73,717, 1.358 mm2
   ==============================  ===========================  ===========================

The raw report of the kit's well tables again holds the 1,548 NW.b1 markers inside SRAM rows 2
and 3, which the sign-off does not count. The extra-rules chunk found no marker.

Own checks
----------

``make signoff`` ran every own check after the sign-off command, on the release layout and on
its bad input (``make -k checks checks-bad``):

==========================  ================================================================
check                       release-1.0 layout
==========================  ================================================================
scan shift                  4 chains of 2,786 to 2,787 flops, 5,574 bits each, 0 wrong
reset, four-state run       16 control outputs known at all 660 samples
DDR order                   15 of 15 cells watched in test=borders and test=reset_out
byte-clock insertion        1.160 to 1.290 ns at 633 registers, limit 2.70 ns
floorplan and pad list      every pad in the plan's order and cell, starting
                            utilization 52.1% (2.877 of 5.524 mm2), placed 56.4%
supply pad current          worst 24.6 mA (u_pad_vdd_west1), limit 1,040 mA
top layer                   74,495 nets and 68 port shapes read, nothing above Metal5 but the
                            68 bond pad plates
==========================  ================================================================

Each check failed on its bad input in the same run: an SRAM moved 60 um east, two pads swapped
across two edges, a cut scan chain, a bench run without reset, a byte-clock limit of 0.5 ns, a pad
limit of 1 mA, and four bad copies of the routed DEF for the top-layer check.

Hand-off views
--------------

``make handoff`` wrote every view into build/handoff from the release layout and read each
back. All passed:

* the GDS, by KLayout: 247,656 instances of 80 masters, as the routed layout
* the LEF abstract, by the router: 3520 x 3033 um, 48 pins (44 signal, 2 power, 2 ground),
  obstructions on Metal1 to TopMetal2
* the netlists, by the router: 247,656 instances with the physical cells and 73,831 without,
  44 signal ports
* the SPEF of each corner with the netlist and the SDC of mode func, by the timer: every loaded
  net annotated, worst setup -0.224, -0.195, -0.134 ns and hold -0.169, +0.045, +0.112 ns at slow,
  typical and fast, against the sign-off's -0.225, -0.197, -0.137 and -0.169, +0.043, +0.114 ns
* the Liberty models, by the timer: arcs into all 24 timed pins at each corner, clk_host to
  vid_clk 5.352, 3.210 and 2.176 ns, clk_core minimum period 7.790, 4.719 and 3.170 ns

``make handoff-check-bad`` then failed each read-back on its bad copy: the LEF without irq, the
netlist without one fill cell, the slow SPEF cut after half its nets (37,193 nets without
parasitics), the typical model without the arcs into irq, the slow model in place of the fast
one, and the GDS without one SRAM.

Comparison with the README
--------------------------

Every figure of the README's targets table was compared with this run's report and own
checks. The README was written from this run, so no figure differs. Against the figures the
README gave before the run (signoff-4), the core's setup slack rose from +0.957 to +1.013 ns, the
window and the DRC count moved as above, power fell from 108.4 to 108.3 mW and VDD drop from
1.20 to 1.19%, the supply pad's worst current from 24.7 to 24.6 mA, the byte clock's lowest
insertion delay from 1.21 to 1.16 ns, and mutants rose to 29 of 30.

Not run or not checked
----------------------

* The whole kit deck on the chip GDS outside the sign-off. The sign-off runs the kit's decks on
  its own copy of the GDS.
* Simultaneous switching on the east edge, the power-up order and the I/O supply current.
* The equivalence of RTL and netlist is not a full proof for 121 of 36,914 compare points
  (multiplier products of the lanes), which rest on 20,000 random cycles.
