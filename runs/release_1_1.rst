Release 1.1: the SPI held-access ECO
====================================

Release 1.1 changes only the SPI port. With clk_core stopped, release 1.0 let a second access
cancel the first (design review, finding 13). Release 1.1 holds one access until the core
acknowledges it, ignores every later access while one is held, and shows the decision on
spi_miso in cycles 16 to 23 of every frame (BERKANE-NLM interface, Accesses while clk_core is
stopped). The change was reviewed from the specification and its plan before any RTL
(findings 16 to 29), and it is made as an ECO on the routed database of release 1.0.

Release 1.1 is commit ``536db91``. Its release run, release-1.1b, is a clean clone of that commit
with an empty build folder: ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` then ``make
handoff THREADS=8``. ``make signoff`` built release 1.0's layout, whose routed DEF is bit for bit
release-1.0's (MD5 ``2d5dc2dffe6bacf4ffbb187ea62c5a16``), then the ECO, then signed off both
levels, then ran the own checks. It took 211 minutes (12,644 s), longer than release-1.1's 184
because mutant draws shared the machine, and ``make handoff`` 26 s.

An earlier clean run, release-1.1 (commit ``91a9bc8``, 11,010 s), gave the same layouts, bit for
bit, and the same figures, but its testbench lacked one case that commit ``89c4b22`` added
(Tests, below). Run release-1.1b judged the testbench with that case. The ECO's DEF has MD5
``d38e745a7365ccafa65af3b8225f9520`` in both runs.

The ECO
-------

``eco/spi_held_access.patch`` changes spi_slave, reg_file and berkane_core, and extends the
testbench's run test=cold_start. ``make eco-src`` applies it to a copy of ``rtl/`` and ``tb/``
in ``build/eco/src``, and ``make eco-synth`` synthesizes the copy for the equivalence check.
``eco/spi_eco.tcl`` edits the netlist of release 1.0's routed database, places the new cells
next to the SPI logic with every other cell locked, removes the wires of the nets whose pins
changed, and routes them again. The GDS merge, seal ring and fill are those of the release,
run on the ECO's folder.

====================================================  ===============================================
edit                                                  cells
====================================================  ===============================================
acknowledge synchronizer (u_ack_sync, two flops)      2 sg13g2_dfrbpq_1 on SCK leaf clknet_leaf_0
held = req_toggle XOR acknowledge                     sg13g2_xor2_1
decision at the 16th edge (refused)                   sg13g2_nand4_1, sg13g2_nor3_1, sg13g2_mux2_1,
                                                      sg13g2_dfrbp_1
block of the request registers' enable                sg13g2_or3_1 on the two chip select gates
                                                      of the enable logic; the frame clear's gate
                                                      keeps the pad's chip select
decision on spi_miso (busy_out)                       sg13g2_nor3_1, sg13g2_and2_1, sg13g2_dfrbpq_1
                                                      on falling-SCK leaf clknet_leaf_6
spi_miso gate                                         sg13g2_a21o_2 ahead of the pad's buffer
====================================================  ===============================================

The new flops take their resets from copies of the SPI reset and frame clear that stay within
the library's fanout of 8. Run so-eco1 found the first edit's SPI reset buffer at a fanout of 10,
and the edit now picks the nearest copy with room and stops if any pin is over the limit.

The change cannot be metal-only, because the release 1.0 layout has no spare cells: its free
sites hold filler. A later metal-only ECO needs spare flops and gates (a few of each of
dfrbp, nand, nor, mux and a21o) placed and tied off with the base layout, at a spread that
reaches every unit, and the frozen check's base_layers then holds the cell layers.

The four new registers join no scan chain. Adding them would restitch a chain of the routed
layout and move its scan_out. They are ack_stage1 and ack_stage2 of u_ack_sync, refused and
busy_out, and a scan test sees them as unknown (design review, finding 21). The own scan shift
check passes on the ECO layout with the release's four chains.

Results
-------

The ECO level ends SIGNOFF OPEN with 28 checks passed and release 1.0's level with 27, which has
no frozen check (runs with ``--record``, under which the record check is not applicable). The open
checks of each are the video window (slack), the pad nets on their bond pads (routing, a ``tool:``
row) and the density windows over the D-PHY (drc, ``tool:`` rows). Every figure of both reports
equals run release-1.1's, and runs/signoff.csv as rewritten by the run is unchanged. The ECO
level's frozen check finds no change to ports, pins, pin order, outline, placement or clock tree
beyond its four listed registers, and its goals pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1b, ECO
   * - cells added, removed, moved, resized
     - -
     - 12, 0, 0, 0
   * - nets rerouted
     - -
     - 43
   * - synthesized cells (logic)
     - 60,101 (55,876)
     - 60,309 (56,085)
   * - registers
     - 11,147
     - 11,151
   * - setup, func slow / typical / fast (ns)
     - +1.013 / 3.429 / 4.967
     - +1.013 / 3.430 / 4.967
   * - setup, shift slow / typical / fast (ns)
     - +1.885 / 4.225 / 5.531
     - +1.885 / 4.225 / 5.531
   * - hold, func slow / typical / fast (ns)
     - +0.412 / 0.236 / 0.114
     - +0.244 / 0.137 / 0.074
   * - hold, shift slow / typical / fast (ns)
     - +0.392 / 0.221 / 0.114
     - +0.244 / 0.137 / 0.074
   * - video setup slow / typical / fast (ns)
     - -0.225 / -0.197 / -0.137
     - the same
   * - video hold slow / typical / fast (ns)
     - -0.169 / +0.043 / +0.200
     - the same
   * - clock skew (ns)
     - 0.762
     - 1.006
   * - DRC
     - 17 density windows
     - the same 17
   * - router violations
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - IR drop VDD / VSS
     - 1.19% / 1.11%
     - 1.19% / 1.11%
   * - power on test=workload
     - 108.26 mW
     - 108.26 mW
   * - coverage lines / branches
     - 99.41% / 98.75%
     - 99.42% / 98.76%
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The hold figures moved by the acknowledge synchronizer, whose two flops sit on one SCK leaf with
Q wired to D, so its hold margin is the clock-to-output against the hold time. The clock skew
figure rose because the three rising-edge flops joined leaf clknet_leaf_0, which before held one
sink. Both pass. Every other path is release 1.0's, and the video window misses by the same
amounts.

Tests
-----

On release 1.0's RTL the extended test=cold_start fails at its first new check::

   BENCH FAIL spi_miso is 0 in decision cycle 16 of a write to 0x0004, expected 1 for an
   ignored access (at 45.735 us)

On the patched RTL all twelve runs pass, and the sign-off's gate-level check passes them on the
synthesized and the final netlist.

The probe below found that no ignored read of the bench followed a taken read of a nonzero
value, so a port that left the data unmasked passed. Commit ``89c4b22`` adds that case to
test=cold_start::

   BENCH FAIL an ignored read of 0x0000 returns 0x424e4c4d, expected 0 (at 204.281 us)

It changes only the testbench hunk of the patch, not the RTL, the netlists or the layout. Run
release-1.1b passed it at both levels, in the bench and at gate level. Before that, run
function-eco2 (commit ``d3f51d0``, ``signoff run signoff/berkane_eco.toml --only
lock,design,bench,coverage,mutants,gatesim,faults`` on 8 jobs in the working build, whose ECO
layout equals release-1.1's, MD5 ``d38e745a7365ccafa65af3b8225f9520`` of the DEF) judged the new
testbench: 7 checks passed, the twelve bench runs (cold_start 207 us of
simulated time), coverage 99.42% of lines and 98.76% of branches, mutants 28 of 30 and 19 of 20
with the same three survivors, gate-level runs from three random starts and from all ones on
both netlists (24 of 24), and the seven planted faults. The equivalence check proves the final netlist against the
synthesis of the patched RTL, and the RTL check matches it to the patched RTL, 120 of 36,926
compare points (lane multiplier products) resting on 20,000 random cycles.

A probe of the new logic (one change at a time in the patched copy, then the bench) gave:

========================================================  ======================================
change                                                    bench
========================================================  ======================================
held stuck at 0                                           fails, test=cold_start
refused never set                                         fails, test=cold_start
busy_out stuck at 0                                       fails, test=cold_start
write decision without refused                            fails, test=cold_start
acknowledge through one flop, not two                     passes: a latency of one SCK edge,
                                                          which the crossings check's two-flop
                                                          structure holds instead
ignored read's data not masked                            passed run release-1.1's bench; fails
                                                          the bench of release 1.1 (commit
                                                          ``89c4b22``), whose cold_start reads ID
                                                          before an ignored read
========================================================  ======================================

After the release
-----------------

Draws of the mutants check with seeds 2 and 3 left 22 to 24 of 30 caught at each level, under the
bar of 26 that the default draw meets. Four survivor kinds showed gaps in the testbench: a 241st
line (STATUS.extra_line), bit 27 of the read data, a read of STATUS against an event in the same
interval, and two writes back to back with a slow clk_core. Commit ``ae31516`` adds checks for
them to test=workload, test=errors and test=cold_start, and changes neither the RTL nor the
layout. Runs function-b3 and function-eco3 (commit ``19da671``) passed the function checks of both
levels on it, with the default draws at 29 and 28 of 30 as before. The remaining survivors, and
why no pin shows them, are in the mutant record (Draws of seeds 2 and 3).

Not checked
-----------

* Scan test of the four new registers (finding 21).
* The outcome of an acknowledge between a frame's 14th and 16th edges, and clk_core between
  6 and 12 MHz, which the specification leaves open or the bench does not run.
* The mutants check's default draw at this level holds no mutant in the patch's new lines, and
  its figure is 28 of 30 against release 1.0's 29 of 30 (mutant record, Release 1.1). Over the
  draws of seeds 1 to 3, on the testbench after the release, both levels catch 76 of 90.
