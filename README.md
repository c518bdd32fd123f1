# BERKANE-NLM

BERKANE-NLM is a non-local-means raw-tap denoiser for 4-tap iToF depth cameras, in IHP SG13G2
at 115 MHz. It takes CSI-2 RAW12 lines from a 320 x 240 sensor over a two-lane D-PHY, filters
every tap with 3 x 3 patches over a 5 x 5 search window, and sends the filtered 12-bit taps to
the host on a DDR port with a forwarded clock. Twelve 512 x 64 SRAMs hold eight line buffers and
four column-sum stores, and the D-PHY receiver is a black box in the southwest corner of an
L-shaped core inside a 68-pad ring. The chip is signed off flat: release 1.0 as the level
`berkane`, and release 1.1, an ECO on release 1.0's routed database, as the level `berkane_eco`.
A derivative at three lanes, the level `berkane3`, is open work (Three-lane derivative, below).

<img src="runs/chip.png" width="400" alt="routed chip of release 1.1">

*The routed chip of release 1.1 (run release-1.1b): the D-PHY in the southwest corner, four rows
of three SRAM strips (rows 2 and 3 back to back), channel 2 full of the filter's lanes, and the
southeast region mostly filler. The ECO's 12 cells sit beside the SPI logic, too few to see.*

## Release 1.1

Release 1.1 is commit `536db91`, also tagged `v1.1` where the tag was kept. **The chip is not
signed off.** It changes only the SPI port: with clk_core stopped, release 1.0 let a second SPI
access cancel the first, so a host that configured the chip before starting the clock lost its
writes without notice. Release 1.1 holds one access until the core acknowledges it, ignores every
later one while it is held, and shows that decision on spi_miso in cycles 16 to 23 of every frame.
With clk_core running every access behaves as in release 1.0 (interface specification, Accesses
while clk_core is stopped; design review, findings 13 and 16 to 30). The change is made as an ECO
on release 1.0's routed database: a patch to a copy of the RTL and testbench in [eco/](eco/), 12
cells added next to the SPI logic, no cell moved, and 43 nets routed again. The frozen check holds
ports, pins, outline, placement and the clock tree to release 1.0.

The release run, release-1.1b, is a clean clone of commit `536db91` with an empty build folder,
`make signoff THREADS=8 SIGNOFF_OPTIONS=--record` then `make handoff`. It rebuilt release 1.0's
routed database bit for bit, built the ECO, and signed off both levels. Both end **SIGNOFF OPEN**
with the same open items as release 1.0, every one on the pending list: the video output window,
and two `tool:` rows. An earlier clean run of commit `91a9bc8`, release-1.1, gave the same
layouts and figures on a testbench that lacked one SPI case. Both runs are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst). The commits after release 1.1 add testbench checks
and records only, and change neither the RTL nor the layout (After release 1.1, below).

## Release 1.0

Release 1.0 is commit `9431016`, also tagged `v1.0` where the tag was kept. **The chip is not
signed off.** The release run, release-1.0, built the layout from a clean clone of commit
`f2b2e6a` with an empty build folder and ran `make signoff SIGNOFF_OPTIONS=--record` and
`make handoff` on it. Commit `9431016` adds only documents, run records and the pending list's
reasons to `f2b2e6a` (`git diff --stat f2b2e6a 9431016`).

The run ends **SIGNOFF OPEN**, and every check that fails is on the pending list
([signoff/pending](signoff/pending)). It counts 27 checks passed, which is the count of a run
with `--record`. With that option the record check writes the figures to runs/signoff.csv in
place of comparing them, so it was not applicable. A run without `--record` judges the record
check against runs/signoff.csv, which holds this run's figures, and passes it, so it counts 28
passed with the same failures. No such run of release 1.0 is recorded. The run, its time and
how its figures compare with this page are in [runs/release_1_0.rst](runs/release_1_0.rst).

## After release 1.1

Draws of the mutants check with seeds 2 and 3, made to review the testbench, caught only 22 to
24 of 30 at each level. Four of the survivors showed gaps in the testbench, and test=workload,
test=errors and test=cold_start now check a 241st line, every bit of the read data, a read of
STATUS against an event in the same interval and two writes back to back with a slow clk_core.
The rest change no pin in legal use, for the reasons given in
[runs/mutant_survivors.rst](runs/mutant_survivors.rst). Both levels passed their function checks
on the new testbench (runs function-b3 and function-eco3), and over the draws of seeds 1 to 3
each level now catches 76 of 90. The RTL, the netlists and the layout are release 1.1's.

## Three-lane derivative (open work)

The level `berkane3` is release 1.1's function at the plan's three lanes: 9 core cycles a pixel,
12.78 Mpixel/s at 115 MHz. It is built from the same RTL and testbench, with release 1.1's patch
and the lane count as the top's default applied to a copy (`make b3-src`), and laid out by the
release's flow scripts with a settings file of its own ([flow/berkane3.tcl](flow/berkane3.tcl))
that holds only the outline, channel 2 and the spare cells. **It is not signed off.** Its first
full pass, run berkane3-signoff-1, is recorded in
[runs/berkane3_first_pass.rst](runs/berkane3_first_pass.rst).

<img src="runs/berkane3_chip.png" width="400" alt="routed chip of the three-lane derivative">

*The routed derivative (run berkane3-route-1): release 1.0's arrangement in a die 71 um taller,
channel 2 at 650 um.*

Run berkane3-signoff-1, the whole sign-off run on that layout, ends **SIGNOFF FAIL** with 27
checks passed. Bench, coverage, mutants (28 of 30, 19 of 20), gate-level simulation,
equivalence, LVS, IR drop, power and the planted faults pass. It fails on the video output
window and the two `tool:` items of the releases, on one Metal2 density window of its own
(24.87% against 25%, reachable with denser fill), and on the missing record rows, which runs
berkane3-record-1 and berkane3-record-2 then wrote (the first, an `--only` run, left out two
bench figures, and the clean run make-signoff-1 failed its record check on them). Each stands in [signoff/pending](signoff/pending) under
`berkane3`. The project's own checks pass on its layout, and each fails on its bad input.
The derivative's fill now takes a second round of free-form fill, on cells shifted by half their
pitch, wherever a metal window is still under 25%. On the same routed layout this brought the
Metal2 window to 25.23%, 1,491 um2 over its minimum, by the project's own window count, which
gave sign-off's 24.87% on the first pass (run b3-fill-2). No sign-off run has judged that GDS
yet, so the window's row stays pending. The release's fill takes one round, as before, and its GDS
is unchanged.

| target | specification | measured | run |
|---|---|---|---|
| lanes, cycles a pixel | 3, (cycles - 1) x 3 <= 24 | 3 lanes, 9 cycles, (9 - 1) x 3 = 24 | berkane3-signoff-1 bench, test=workload |
| pixel rate | >= 12.77 Mpixel/s | 12.78 Mpixel/s | berkane3-signoff-1 |
| column-sum read to the candidate's weighted taps at the accumulators | at most 8 core cycles | 8 cycles, held by the RTL assertion in every bench run | berkane3-signoff-1 bench |
| cells | at most 134,000 | 66,121 synthesized; 82,145 placed, 704 of them spare cells (over twice the requirements' estimate, an open item) | berkane3-signoff-1 |
| starting utilization over the L | 52% | 51.8% (2.961 of 5.715 mm2), 52.0% with the spare cells | own floorplan check |
| spare cells | | 64 groups, 704 cells, 9,290 um2 | berkane3-route-1 |
| core clock, slow corner | setup slack >= 0 at 8.695 ns | +1.073 ns | berkane3-signoff-1 |
| output window at the pins | within 1.0 ns of vid_clk | missed: setup -0.235, -0.203, -0.140 ns (slow, typical, fast), hold -0.189 ns (slow) | berkane3-signoff-1 |
| byte-clock insertion delay | <= 2.7 ns | 1.38 to 1.53 ns | own check, berkane3-route-1 layout |
| scan | every flop on a chain | 4 chains of 2,957 or 2,958 flops with release 1.1's four SPI registers, 64 spare flops apart | own scan check, berkane3-route-1 layout |
| DRC | clean | 18 density windows: 17 over the D-PHY black box, as at the release, and Metal2 (800,800) at 24.87%; that window has 25.23% with the second fill round by the project's own count, not yet by sign-off | berkane3-signoff-1; b3-fill-2 |

## Targets and results

All figures are at LANES 2, from release 1.1's level in run release-1.1b unless another run is
named, recorded under [runs/](runs/). Release 1.0's figures are in
[runs/release_1_0.rst](runs/release_1_0.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% derates, 3% uncertainty | setup slack >= 0 at 8.695 ns | +1.013 ns | release-1.1b |
| hold, every mode and corner | >= 0 | +0.074 ns worst (the new SPI acknowledge synchronizer, fast corner), except the video pins | release-1.1b |
| output window at the pins | within 1.0 ns of vid_clk | missed: setup -0.225, -0.197, -0.137 ns (slow, typical, fast), hold -0.169 ns (slow) | release-1.1b |
| pixel rate | >= 7.68 Mpixel/s | 8.85 Mpixel/s (13 core cycles a pixel) | release-1.1b bench, test=workload |
| lanes x (cycles a pixel - 1) | <= 24 | 2 x 12 = 24 | release-1.1b |
| column-sum read to the candidate's weighted taps at the accumulators | at most 8 core cycles | 8 cycles (read in stage 0, accumulator inputs registered from stage 7), held by the RTL assertion in every bench run | release-1.1b bench |
| cells | about 31,000 planned, at most 62,000 | 60,309 (56,085 logic) | release-1.1b |
| ECO: cells added, removed, moved; nets rerouted | at most 20, 0, 0; at most 60 | 12, 0, 0; 43 | release-1.1b |
| starting utilization over the L | 52% | 52.1% (2.877 of 5.524 mm2) | own floorplan check, release-1.0 layout; the frozen check holds release 1.1 to it |
| byte-clock insertion delay | <= 2.7 ns | 1.16 to 1.29 ns | own check, release-1.1b layout |
| static IR drop per rail | <= 3% | VDD 1.19% (14.3 mV), VSS 1.11% (13.3 mV) | release-1.1b |
| supply pad current | within DC EM limit | 24.6 mA worst, limit 1,040 mA | own check on the release-1.1b current map |
| power on the workload | | 108.3 mW | release-1.1b |
| LVS | clean | clean | release-1.1b |
| DRC | clean | 17 density windows over the D-PHY black box (AFil.g2 7, M1Fil.h to M5Fil.h 2 each), nothing else | release-1.1b |
| signal wiring above Metal5 | none | none (own top-layer check) | release-1.1b layout |
| coverage | 90% lines and branches | 99.4% lines, 98.8% branches | release-1.1b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, none in colsum_store | release-1.1b |

## Closed

- The specification and interface ([doc/](doc/)), the bit-exact reference model
  ([model/](model/)) with its generated cases ([tests/cases/](tests/cases/)), the RTL at full size
  ([rtl/](rtl/)), and the self-checking testbench ([tb/](tb/)), whose twelve runs pass at RTL and
  at gate level. Release 1.1's RTL and testbench are release 1.0's with the patch in
  [eco/](eco/), which `make eco-src` applies to a copy.
- The constraints of modes `func` and `shift` ([constraints/](constraints/)), synthesis, and the
  layout flow from floorplan to the merged chip GDS with seal ring and fill ([flow/](flow/)),
  with the project's own bond pad ([views/bondpad/](views/bondpad/)).
- Release 1.1's ECO: the netlist edit and incremental routing on release 1.0's routed database
  ([eco/spi_eco.tcl](eco/spi_eco.tcl)), its own sign-off level with a frozen table and goals
  ([signoff/berkane_eco.toml](signoff/berkane_eco.toml)), and the extended run test=cold_start,
  which fails on release 1.0's RTL and passes on release 1.1's.
- The hand-off views of [doc/integration.rst](doc/integration.rst): chip GDS, LEF abstract,
  Liberty models at three corners, netlists with and without physical cells, SPEF at three
  corners, the SDC of both modes and the pad list. `make handoff` writes release 1.1's from the
  ECO's routed database and reads each back with the tool that takes it.
- In release-1.1b every sign-off check of both levels passes except the three classes below.
  Gate-level simulation, equivalence, the RTL match, crossings, the frozen check, LVS, IR drop,
  power, antenna and the planted faults are among those that pass.
- The project's own checks pass on both layouts, and each fails on its bad input on release
  1.0's: scan shift through all four chains, the four-state reset run, the DDR order check, the
  byte-clock insertion delay, the floorplan and pad list (release 1.0's layout), the supply pads'
  current, and the top-layer check.

## Open

Each item stands in [signoff/pending](signoff/pending) for every level with its figure and
reason.

- **The output window of the video pins.** Strong pad inputs, a centering delay on vid_clk and
  a shorter shared clock path took the slow-corner miss from 0.707 to 0.225 ns, and the window is
  still missed at every corner. The 5% derate on the output pads' 4 ns into 10 pF alone takes
  the 0.40 ns that the window leaves late ([runs/output_window.rst](runs/output_window.rst)).
  Setup plus hold slack at one host-clock edge is below zero at the slow corner on both edges
  (-0.128 ns rising, -0.314 ns falling, run window-floor-1.0), so neither centering nor a
  duty-cycle correction of vid_clk can close it, and the derivative misses it in the same way
  (-0.142 and -0.325 ns on its own layout, run window-floor-b3).
- **Routing above Metal5 (`tool:`).** Sign-off's routing check counts a net's ports, and a
  padded chip's ports are its bond pads on TopMetal2, so it fails the 44 pad nets. The
  project's own top-layer check stands in (`make top-layer-check`, in `make checks`): it reads
  the routed DEF and fails on any signal or clock wire or via above Metal5 and on any port shape
  that is not a bond pad plate. It finds none on either release's layout. Sign-off 1.6d still
  fails the pad nets (run retry16-1.0).
- **Density windows over the D-PHY (`tool:`).** 7 Activ windows and two windows on each of
  Metal1 to Metal5 stay under 25%, because the black box counts as empty and the PHY covers 35 to
  85% of each. None can reach 25% with our fill alone. The integration notes give, per layer and
  window, the density that the PHY's own layout must bring.
- **The derivative's size against the requirements' estimate.** The derivative meets its own
  ceiling of 134,000 cells, but that ceiling doubles a count from synthesis. Against twice the
  requirements' estimate of 31,000 cells, the 62,000 that level berkane holds, it is over
  (design review, finding 31). The row `berkane3-cells-over-estimate` carries the figure.
- **The derivative's closure, hand-off views and release.** Its first full pass is done, and the
  outline is not yet locked as a die-area goal.
- **A whole `make signoff` over the three levels outlasts a working session.** Run
  make-signoff-1, a clean clone, took 21 minutes for the three layouts, 121 minutes to sign off
  the derivative and 124 for release 1.1's level, and was stopped in release 1.0's level, so the
  whole was not timed in one piece; it needs about 6.6 hours. The levels are signed off in
  separate sessions with `SIGNOFF_LEVELS` (Use, below;
  [runs/make_signoff_three_levels.rst](runs/make_signoff_three_levels.rst)).

## Known weaknesses

Not counted by sign-off, or found by reasoning:

- Two mutants survive the testbench, an inverted clock on one lane's centre gate and a stuck
  frame-done term. No run can show either at the pins (design review, findings 14 and 15, and
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst)). At release 1.1's level the draw
  changes and holds a third survivor of the same kind, the byte clock inverted at its mux
  (finding 30), so that level catches 28 of 30 against release 1.0's 29 of 30. The draw holds no
  mutant in the patch's new lines. A probe of those lines, one change at a time, failed the bench
  for four changes and passed it for an acknowledge through one flop instead of two, which only
  the crossings check's structure holds ([runs/release_1_1.rst](runs/release_1_1.rst)).
- Other draws of the mutants check leave more survivors: 24 and 23 of 30 at release 1.0's level
  with seeds 2 and 3, and 25 and 23 at release 1.1's, on the testbench after release 1.1. None of
  those left changes a pin in legal use, by our reading of the RTL against the interface
  specification ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The mutants check makes no mutant in colsum_store, so the mutant figures say nothing about it,
  although it holds the four column-sum SRAMs and more flops than any other unit (2,824 in the
  synthesis of release-1.0). The sign-off configuration keeps it as written because its gated
  word registers load from flops of the ungated clock, which the check's delay-free copy
  races. The column sums are exercised only by the bench runs, which compare all four taps of
  every pixel that leaves the video port with the reference model's expected output
  ([tests/cases/](tests/cases/)). test=workload sends two whole frames, and test=borders,
  test=zero_weight, test=errors, test=spi_tables, test=slow_link, test=reset_rx,
  test=reset_core, test=reset_out and test=test_mode send the first rows of their frames
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- In release 1.0 only one SPI write may be made between a chip reset and the start of clk_core,
  and a second access cancels the first (design review, finding 13). Release 1.1 still carries
  out only one access before clk_core starts, but it ignores the rest visibly instead of losing
  the first.
- Release 1.1's four new SPI registers are on no scan chain, so a scan test sees them as unknown
  (design review, finding 21). In the derivative they are on the chains.
- The sign-off's own copy of the GDS for its well checks keeps the SRAM array's NWell columns of
  rows 2 and 3 without their taps, so the kit's deck reports 1,548 NW.b1 markers there. The chip
  GDS itself is clean under the same deck ([runs/nwell_markers.rst](runs/nwell_markers.rst)).
- The analog pads and the D-PHY have estimated views, so every figure that rests on them is an
  estimate (integration notes, D-PHY views).
- Simultaneous switching on the east edge, the power-up order and the I/O supply current are not
  checked.

## RTL freeze

The RTL is frozen as of commit `79c7ffe`. Its synthesized standard-cell area (1.076 mm2 at
LANES 2) and the twelve SRAMs fill the L to 52.1% at the start of placement, and this fixes the
floorplan: a core box of 2800 x 2313 um in a die of 3520 x 3033 um (10,676,160 um2), derived in
the plan's Floorplan section. An RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit message. The only one after the freeze is release
1.1's SPI change, from design review finding 13, which is a patch in [eco/](eco/) and leaves
[rtl/](rtl/) as release 1.0 has it.

## Use

    make ci             # the test command, which CI runs, the three levels side by side: model
                        # test, committed cases, sign-off's function checks of each level, the DDR
                        # order check, the flow to placement of release 1.0 and of the derivative,
                        # the floorplan check and its bad-input test, equivalence of both placed
                        # netlists, sign-off's early check of both
    make place          # synthesis and the layout flow through placement, into build/
    make signoff        # release 1.0's layout from a clean build to GDS, release 1.1's ECO on it
                        # and the derivative's layout, the whole sign-off run of each of the three
                        # levels, then the project's own checks on the three layouts and their
                        # bad-input runs; SIGNOFF_LEVELS="berkane_eco berkane" or
                        # SIGNOFF_LEVELS=berkane3 for some levels, their layouts and checks only
    make eco-src        # release 1.1's RTL and testbench, patched into build/eco/src
    make eco-layout     # release 1.1's ECO on release 1.0's routed database, to its GDS
    make handoff        # release 1.1's hand-off views into build/eco/handoff/, each read back
    make handoff-chip   # the same for release 1.0 into build/handoff/
    make handoff-check-bad   # each read-back on a bad copy of its view, which it must fail
    make window-report  # the video output window per corner, with its paths
    make b3-layout      # the three-lane derivative's synthesis and layout, into build/berkane3/
    make b3-checks      # the project's own checks on the derivative's layout (b3-checks-bad for
                        # their bad inputs)
    make b3-window-report  # the derivative's output window per corner and per host-clock edge

The project needs the installed `signoff` command, which is its sign-off, OpenROAD, Verilator,
KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder. A whole `make signoff` took 184 minutes in the release
run of release 1.1, one level after the other, because a sign-off run holds about 27 GB while
its DRC starts. Under sign-off 1.6d each level's run takes about two hours (121 minutes for the
derivative and 124 for release 1.1's level in run make-signoff-1), most of it in one
single-threaded DRC deck, so the three levels need about 6.6 hours, more than a working session
can give a run that has to land. Sign off the derivative (`SIGNOFF_LEVELS=berkane3`, about 2.5
hours) and the two releases (`SIGNOFF_LEVELS="berkane_eco berkane"`, about 4.5 hours) in
separate sessions, each started early.

The runs behind the figures are listed in [runs/runs.csv](runs/runs.csv), each with its commit.
The main figures of both levels stand in [runs/signoff.csv](runs/signoff.csv), to which later
sign-off runs are held.
