# BERKANE-NLM

BERKANE-NLM is a non-local-means raw-tap denoiser for 4-tap iToF depth cameras, in IHP SG13G2
at 115 MHz. It takes CSI-2 RAW12 lines from a 320 x 240 sensor over a two-lane D-PHY, filters
every tap with 3 x 3 patches over a 5 x 5 search window, and sends the filtered 12-bit taps to
the host on a DDR port with a forwarded clock. Twelve 512 x 64 SRAMs hold eight line buffers and
four column-sum stores, and the D-PHY receiver is a black box in the southwest corner of an
L-shaped core inside a 68-pad ring. Each release is signed off flat as one level: release 1.0
as `berkane`, release 1.1, an ECO of its SPI port on release 1.0's routed database, as
`berkane_eco`, release 2.0, release 1.1's function at the plan's three candidate lanes, as
`berkane3`, release 2.1, a change in metal alone on release 2.0's spare cells that mends two
reset faults, as `berkane3_eco`, and release 2.3 as `berkane3_lp`: release 2.2, release 2.1's
function with clock gates on the registers that hold most cycles and 14% lower in power, with the
frame control mended so that the abort of a frame started just after a whole frame no longer
reaches that frame.

<img src="runs/berkane3_lp_chip.png" width="360" alt="routed chip of release 2.3">

*The routed chip of release 2.3, as drawn by its layout of run release-2.3: the D-PHY in the
southwest corner, four rows of three SRAM strips, channel 2 at 650 um with the filter's three
lanes. Release 2.3 keeps release 2.0's outline and floorplan and is laid out anew; release 2.1's
picture is [runs/berkane3_eco_chip.png](runs/berkane3_eco_chip.png).*

## Targets

Release 1.1 figures are from run release-1.1b and release 2.3 figures from run release-2.3,
unless a cell names another run. Release 2.0's, 2.1's and 2.2's figures stay in their records
([runs/release_2_0.rst](runs/release_2_0.rst), [runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_2_2.rst](runs/release_2_2.rst)), and release 2.1's power stands beside release
2.3's. The runs are recorded under [runs/](runs/), with the
main figures in [runs/signoff.csv](runs/signoff.csv), to which later sign-off runs are held.

| target | specification | release 1.1 (2 lanes) | release 2.3 (3 lanes) |
|---|---|---|---|
| pixel rate | >= 7.68 Mpixel/s (2 lanes), >= 12.77 (3 lanes) | 8.85 Mpixel/s, 13 cycles a pixel | 12.78 Mpixel/s, 9 cycles a pixel |
| lanes x (cycles a pixel - 1) | <= 24 | 2 x 12 = 24 | 3 x 8 = 24 |
| column-sum read to the accumulators | at most 8 core cycles | 8, held by an RTL assertion in every bench run | 8, as release 1.1 |
| core clock, slow corner, 5% derates, 3% uncertainty | setup slack >= 0 at 8.695 ns | +1.013 ns | +0.310 ns (release 2.2: +0.604 ns) |
| hold, every mode and corner, outside the video pins | >= 0 | +0.074 ns | +0.124 ns |
| output window at the pins | within 1.0 ns of vid_clk | missed: setup -0.225 ns, hold -0.169 ns (slow) | missed: setup -0.237 ns, hold -0.187 ns (slow), within 6 ps of release 2.2's |
| cells | about 31,000 estimated; planned 60,000 (2 lanes), 66,000 (3 lanes); at most 62,000 and 134,000 | 60,309 synthesized | 65,059 synthesized (release 2.2: 65,124), with 704 spare cells, all free |
| die | 3520 x 3033 um; at most 10,926,080 um2 (3 lanes) | 10,676,160 um2 | 10,926,080 um2 (3520 x 3104 um) |
| starting utilization over the L | 52% | 52.1% (own floorplan check, release-1.0) | 51.5% (own floorplan check on its layout) |
| ECO: cells added, removed, moved; nets rerouted | 1.1: at most 20, 0, 0; 60. 2.1: 0, 0, 0; at most 45 | 12, 0, 0; 43 | not an ECO, a new layout (release 2.1: 0, 0, 0; 26) |
| byte-clock insertion delay | <= 2.7 ns | 1.16 to 1.29 ns (own check) | 1.41 to 1.62 ns (own check) |
| static IR drop per rail | <= 3% | VDD 1.19%, VSS 1.11% | VDD 1.35%, VSS 1.09% |
| supply pad current | within DC EM limit | 24.6 mA worst, limit 1,040 mA (own check) | 23.3 mA worst, limit 1,120 mA (own check) |
| power on the workload | at most 119 mW (3 lanes, releases 2.2 and 2.3) | 108.3 mW | 114.5 mW (release 2.1: 132.4 mW, release 2.2: 113.7 mW) |
| LVS | clean | clean | clean |
| DRC | clean | 17 density windows over the D-PHY black box; the pad ring clean under the kit's main and extra rules (own pad ring DRC) | the same 17 density windows over the D-PHY black box; the pad ring clean (own pad ring DRC) |
| masks changed from release 2.0 | 2.1: Metal1 to Metal5 and Via1 to Via4 only | | a new layout (release 2.1: 14 of 60 layers and datatypes, all in Metal1 to Metal5 and Via1 to Via4) |
| signal wiring above Metal5 | none | none (own top-layer check) | none (own top-layer check) |
| coverage | 90% lines and branches | 99.4% lines, 98.8% branches | 99.6% lines, 98.4% branches by release 1.1's twelve runs |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 27 of 30, 18 of 20 |

## Releases

**Release 2.3** is release 2.2 with one change in the frame control. In releases 1.0 to 2.2 a
frame start that comes in the four line periods after a whole frame's end, while that frame's
last passes still run, and whose frame is aborted before any of its lines (an early frame end or
a two-bit header error), leaves the whole frame's last four lines waiting for the next frame:
vid_fval stays high, and the next frame overflows the input FIFO and is cut (interface
specification, Errors; design review, finding 47). Release 2.3 holds those passes ready by a
flag of the running frame, set when its 240th row is written, instead of by the pending start.
The mend and its testbench run are patches of their own on the derivative's copy
([berkane3/pending_abort.patch](berkane3/pending_abort.patch),
[berkane3/pending_abort_test.patch](berkane3/pending_abort_test.patch)). The run
`test=abort_after_frame` sends both causes between whole frames and checks every frame at the
pins, in STATUS and in FRAME_COUNT. It fails without the mend, and since sign-off's bench check
holds only release 1.1's twelve runs, the project's own `make b3lp-abort-check` runs it as well,
where the fault that removes the mend must fail. The layout is a new run of the release's flow,
so no ECO script belongs to it. Its netlist is proved equal to its RTL, and to release 2.1's RTL
with the same mend, with the clock gates taken as enables, except the SRAM read registers as in
release 2.2 (`make b3lp-equiv b3lp-equiv-2-1`). Release 2.3 is commit `7aee7b0`, tagged `v2.3`
where the tag was kept. Its release run, release-2.3, is a clean clone of that commit with an
empty build folder: `make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record` (185
minutes), `make b3lp-handoff` with its bad copies, `make b3lp-equiv` and `make b3lp-equiv-2-1`. It
ends **SIGNOFF OPEN** with 26 checks passed and every failure on the pending list, the releases'
classes only, the power goal met at 114.5 mW and the own checks passed, the abort run among them
([runs/release_2_3.rst](runs/release_2_3.rst); the
work before it, [runs/berkane3_lp_abort_mend.rst](runs/berkane3_lp_abort_mend.rst)).

**Release 2.2** is release 2.1's function at 113.7 mW on the workload instead of 132.4 mW,
below the goal of 119 mW. Clock gates behind the `clock_gate` wrapper stop the clock of the vst,
ivst and weight tables (1,728 flops written only over SPI), of the twelve SRAM read registers
outside the cycle after a read, of each FIFO storage entry outside its write, and of the register
file's access and control registers. Each gate's enable is its register's load condition, so
every register takes release 2.1's values, and its test enable is scan_en. The budget came from
release 2.1's own power report split by unit ([runs/power_release_2_1.rst](runs/power_release_2_1.rst),
plan, Power recovery of release 2.2), and each measure's estimate and measured saving are in the
closing record ([runs/berkane3_lp_closing.rst](runs/berkane3_lp_closing.rst)). The RTL change is
a patch of its own on the derivative's copy ([berkane3/low_power.patch](berkane3/low_power.patch)),
and the layout is a full run of the derivative's flow with a power recovery after the clock tree
([flow/berkane3_lp.tcl](flow/berkane3_lp.tcl)). Its netlist was proved equal to its RTL, and to
release 2.1's RTL with the gates taken as enables except the 640 SRAM read-register bits, which
the boxed macros leave not proven (design review, finding 42).
Release 2.2 is commit `d3c0852`, tagged `v2.2` where the tag was kept. Its release run,
release-2.2, is a clean clone of that commit with an empty build folder: `make signoff
SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record` (143 minutes), `make b3lp-handoff` with its
bad copies, `make b3lp-equiv` and `make b3lp-equiv-2-1`. It ends **SIGNOFF OPEN** with 26
checks passed and every failure on the pending list, the releases' classes only, the power goal
met, and every hand-off view read back ([runs/release_2_2.rst](runs/release_2_2.rst); the
closing run before it, [runs/berkane3_lp_closing.rst](runs/berkane3_lp_closing.rst), which left
the DRC to the release run).

**Release 2.1** is release 2.0 with two reset faults mended in metal alone (design review,
findings 37 and 39). An output reset between two lines of a frame now sets
STATUS.output_dropped, and a cut frame sets no frame_done and does not count in FRAME_COUNT, as
a reset inside a line does. A frame start now closes a frame that a receiver reset cut while
CONTROL.enable is 0 (interface specification, Clock domains and resets). The RTL and testbench
change is a patch of its own on the derivative's copy
([berkane3/cut_frames.patch](berkane3/cut_frames.patch)), and the layout change is a scripted
ECO on release 2.0's routed database ([berkane3/cut_frames_eco.tcl](berkane3/cut_frames_eco.tcl))
that takes six spare cells and routes 23 nets in Metal1 to Metal5: no cell added, removed or
moved, and a mask change list that holds every layer but Metal1 to Metal5 and Via1 to Via4 to
release 2.0's. Release 2.1 is commit `1fb78cd`, tagged `v2.1` where the tag was kept. Its
release run, release-2.1, is a clean clone of that commit with an empty build folder: `make
signoff SIGNOFF_LEVELS=berkane3_eco SIGNOFF_OPTIONS=--record` (160 minutes), `make b3e-handoff`
and `make b3e-equiv`. It ends **SIGNOFF OPEN** with 27 checks passed and every failure on the
pending list, the releases' classes only: cells added, removed and moved 0, 26 nets rerouted,
the edited netlist proved equal to its RTL, and every hand-off view read back. In the same
clone release 2.0's routed DEF was rebuilt with release-2.0's MD5
([runs/release_2_1.rst](runs/release_2_1.rst); the closing run before it,
[runs/berkane3_eco_closing.rst](runs/berkane3_eco_closing.rst)).

**Release 2.0** is release 1.1's function at the plan's three candidate lanes: 9 core
cycles a pixel, 12.78 Mpixel/s at 115 MHz. Release 1.1's RTL and testbench take its patch and
the lane count as the top's default in a copy ([berkane3/](berkane3/)), so no RTL changes, and
the release's flow lays it out with a settings file of its own
([flow/berkane3.tcl](flow/berkane3.tcl)): a die 71 um taller, channel 2 at 650 um, and 64 groups
of spare cells. Its fill takes a second round where a metal window is still under 25%, which
closed the one density window of its own that the first pass missed. Release 2.0 is
commit `5d95d3b`. Its release run, release-2.0, is a clean clone of that commit with an empty
build folder: `make signoff SIGNOFF_LEVELS=berkane3 SIGNOFF_OPTIONS=--record` (144 minutes) and
`make b3-handoff`. It ends **SIGNOFF OPEN** with every failure on the pending list, the
releases' classes only, and every hand-off view read back
([runs/release_2_0.rst](runs/release_2_0.rst); the closing run before it,
[runs/berkane3_closing.rst](runs/berkane3_closing.rst)). In the same clone the releases' routed
DEFs were rebuilt equal to release-1.1b's, so levels `berkane` and `berkane_eco` keep
release-1.1b's sign-off.

**Release 1.1** is commit `536db91`, tagged `v1.1` where the tag was kept. It changes only the
SPI port: with clk_core stopped, release 1.0 let a second SPI access cancel the first, and
release 1.1 holds one access until the core acknowledges it and shows the decision on spi_miso
(interface specification, Accesses while clk_core is stopped; design review, finding 13). The
change is a patch in [eco/](eco/) applied to a copy of the RTL and an ECO on release 1.0's
routed database: 12 cells added beside the SPI logic, no cell moved, 43 nets routed again. Run
release-1.1b, a clean clone of `536db91`, ends **SIGNOFF OPEN** at both its levels with every
failure on the pending list ([runs/release_1_1.rst](runs/release_1_1.rst)).

**Release 1.0** is commit `9431016`, tagged `v1.0` where the tag was kept. Run release-1.0, a
clean clone of `f2b2e6a` (to which `9431016` adds documents only), ends **SIGNOFF OPEN**
([runs/release_1_0.rst](runs/release_1_0.rst)). Its level was last run whole in release-1.1b.

**The supply pads' TopVia2.** The GDS of every release as tagged (1.0 to 2.3) breaks the kit's
TopVia2 rules TV2.a and TV2.b in its eight VDD and eight VSS pad cells: the supply grid put 24
TopVia2 arrays over the pads' own cuts (3,456 TV2.a and 1,628 TV2.b markers of the kit's main
deck on each GDS). The layout flow now takes them out in its last stage
([flow/pad_vias.tcl](flow/pad_vias.tcl)), and each level's routed DEF built from this commit
equals its release's outside the supply wiring, less those 24 via placements. The project's own
pad ring DRC holds the band from the die edge to the core to both of the kit's decks, the main
and the extra rules, and the top vias of the whole die to the main deck
([runs/pad_ring_topvia2.rst](runs/pad_ring_topvia2.rst)). No mended layout has a whole sign-off
run yet: release 2.3's passed lvs and 24 other checks, with slack and routing open on their
pending rows, and its drc gave no verdict; the other levels' mended GDS have not been read by
sign-off.

**Not signed off.** No release is signed off: each level's run ends with failures, every one
listed in [signoff/pending](signoff/pending) with its figure and reason (Open, below).

## Closed

- The specification and interface ([doc/](doc/)), the bit-exact reference model
  ([model/](model/)) with its generated cases ([tests/cases/](tests/cases/)), the RTL
  ([rtl/](rtl/)) and the self-checking testbench ([tb/](tb/)), whose twelve runs pass at RTL and
  at gate level at every level.
- The constraints of modes `func` and `shift` ([constraints/](constraints/)), synthesis, and the
  layout flow from floorplan to the merged chip GDS with seal ring and fill ([flow/](flow/)),
  with the project's own bond pad ([views/bondpad/](views/bondpad/)).
- Release 1.1's ECO on release 1.0's routed database ([eco/](eco/)), with a frozen check that
  holds ports, pins, outline, placement and the clock tree to release 1.0.
- The three-lane level: release 1.1's RTL and testbench at LANES 3 (`make b3-src`), laid out by
  the release's flow with a settings file of its own ([flow/berkane3.tcl](flow/berkane3.tcl))
  that holds the outline, channel 2 and 64 groups of spare cells.
- The hand-off views of [doc/integration.rst](doc/integration.rst) for release 1.1 (`make
  handoff`) and release 2.0 (`make b3-handoff`): chip GDS, LEF abstract, Liberty at three
  corners, netlists with and without physical cells, SPEF at three corners, the SDC of both
  modes, the pad list and, for releases 2.0 and 2.1, the spare cells with their positions, in
  2.1 marked taken or free, and release 2.1's mask change list against release 2.0 (`make
  b3e-handoff`). Each is read back by the tool that takes it and fails on a bad copy.
- Release 2.1's metal-only change on release 2.0's routed database, with a frozen check that
  holds ports, pins, outline, placement, the layers below Metal1 with their fill and the clock
  tree to release 2.0, and a proof that its edited netlist equals release 2.1's RTL (`make
  b3e-equiv`, which fails against release 2.0's RTL with `make b3e-equiv-bad`).
- Release 2.3's mend of the abort of a frame started just after a whole frame, with its bench
  run, the own check that runs it in the simulator and a fault that must fail that check.
- Release 2.2's power goal: 113.7 mW on the workload against at most 119 mW (114.5 mW in release
  2.3, run release-2.3), with the power by
  class, unit and clock domain of releases 2.1 and 2.2 side by side
  ([runs/power_release_2_1_2_2.rst](runs/power_release_2_1_2_2.rst)) and of releases 2.2 and 2.3
  ([runs/power_release_2_2_2_3.rst](runs/power_release_2_2_2_3.rst), `make b3lp-power-table
  b3lp-power-compare`) and every clock gate's enable timed in mode func (`make
  b3lp-gate-report`). Its hand-off views are release 2.0's set with every spare free (`make
  b3lp-handoff`).
- Every sign-off check of every level passes except the classes under Open. The project's own
  checks pass on all five layouts and each fails on its bad input: scan shift through all four
  chains, the four-state reset run, the DDR order check, the byte-clock insertion delay, the
  floorplan and pad list, the supply pads' current and the top-layer check, and at level
  `berkane3_lp` the run of the abort after a whole frame. The pad ring DRC passes on the
  mended layouts of releases 1.1, 2.1 and 2.3 and fails on its bad input; releases 1.0 and
  2.0 have their ECO's band, polygon for polygon, and pass its whole-die run
  ([runs/pad_ring_topvia2.rst](runs/pad_ring_topvia2.rst)).
- The plan's size is corrected from the design (plan, Size): the requirements' count of about
  31,000 cells is an estimate, and the design is about twice it at every lane count. Most of
  the difference lies in the tables held in flops with a read multiplexer for each tap or lane
  (14,149 cells at three lanes), the per-offset column-sum registers (13,237) and the window
  with its border views (9,222), counted by unit in run berkane3-units-1.

## Open

Each item stands in [signoff/pending](signoff/pending) for every level it touches, level
`berkane3_lp` with the figures of release 2.3's layout (runs lp23-layout-1 and release-2.3, the
same routed DEF). Each row names only
the items that fail, such as `output_setup/func/*` and `output_hold/func/slow_1p08V_125C` for the
video window with 14 endpoints each, so that a new failure ends the run SIGNOFF FAIL.

- **The output window of the video pins**, missed at every corner by all releases. Strong pad
  inputs, a centering delay on vid_clk and a shorter shared clock path took the slow-corner miss
  from 0.707 to 0.225 ns. Setup plus hold slack at one host-clock edge is below zero at the slow
  corner on both edges (-0.128 and -0.314 ns on release 1.0's layout, run window-floor-1.0;
  -0.142 and -0.325 ns on release 2.0's, run window-floor-b3; -0.153 and -0.334 ns on release
  2.2's new layout, run window-floor-lp; -0.145 and -0.327 ns on release 2.3's, run
  window-floor-2.3), so neither centering nor a
  duty-cycle correction of vid_clk can close it ([runs/output_window.rst](runs/output_window.rst)).
- **Routing above Metal5 (`tool:`).** Sign-off's routing check counts a padded chip's bond pads
  on TopMetal2 as the 44 pad nets' wiring. The project's own top-layer check stands in (`make
  top-layer-check`): it fails on any signal or clock wire or via above Metal5 and on any port
  shape that is not a bond pad plate, and finds none on any layout. Sign-off 1.6d still fails
  the pad nets (runs retry16-1.0 and berkane3-close-1).
- **Density windows over the D-PHY (`tool:`).** 7 Activ windows and two on each of Metal1 to
  Metal5 stay under 25% at every level, because the black box counts as empty and covers 35 to
  85% of each. No fill of ours can reach 25% there. The integration notes give, per layer and
  window, the density that the PHY's own layout must bring.
- **A whole `make signoff` over the five levels outlasts a working session** (about 6.6 hours
  for three levels under sign-off 1.6d, run make-signoff-1, and about 2.5 more for each of the
  fourth and fifth),
  because one single-threaded DRC deck takes about 100 minutes a level and two runs do not fit
  the memory side by side. The levels are run in separate sessions with `SIGNOFF_LEVELS`
  ([runs/make_signoff_three_levels.rst](runs/make_signoff_three_levels.rst)).

## Known weaknesses

Not counted by sign-off, or found by reasoning:

- Releases 1.0 to 2.2 keep the fault of finding 47: the abort of a frame that starts in the
  four line periods after a whole frame's end, before any of its lines, holds that whole frame
  open until the next frame's lines arrive, and cuts the next frame with an input FIFO overflow.
  Only release 2.3 is mended (interface specification, Errors).
- Found by reading the RTL and not simulated: the receiver reads CONTROL.enable through a
  synchronizer, while the core reads it when it takes the frame start word, so a change of
  enable right at the end of a frame start's burst can be decided differently by the two. A
  frame that the core alone takes gets no lines and is aborted by the next frame start, and one
  that the receiver alone takes is ignored. The reference model differs from the RTL in two
  places that no case reaches: it treats a burst shorter than four bytes as a short line, which
  the RTL ignores, and it counts a corrected header of any packet in ecc_corrected, where the RTL
  counts only frame start, frame end and RAW12 packets of virtual channel 0.
- The SRAM read registers of releases 2.2 and 2.3 are clocked only in the cycle after a read.
  They equal release 2.1's registers, which loaded the macro's output every cycle, only because the macro
  holds its output through writes and idle cycles (the kit's behavioural model and Liberty,
  plan, Power recovery of release 2.2). The equivalence run boxes the macros, so these 640
  register bits and their 12 read strobes are not proven against release 2.1's RTL; the bench
  runs at RTL and gate level and the fault that holds their gate closed are what holds them
  (design review, finding 42). That proof also takes a reset's release edge as settled, since
  each new gate opens while its reset is held.
- Release 2.3's mutants draw catches 27 of 30 (release 2.2: 26, at the bar). Its survivor new
  since release 2.1 is the read strobe's enable stuck at 1, which only clocks a register that the
  macro's held output leaves unchanged, and the receiver's abort cause, a survivor in release
  2.2, is proved equivalent in this draw ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
  No run was added for the survivors.
- Releases 2.2 and 2.3 are each a new layout. Release 2.3's core setup slack at the slow corner
  is 0.31 ns (release 2.2: 0.60 ns, release 2.1: 1.07 ns), on a path from the weight table's
  distance shift register into the table, sign-off's clock skew figure 1.04 ns (release 2.1:
  0.81 ns), and the video pins' figures moved by up to 8 ps between releases. Release 2.2's
  power recovery after the clock tree saved 0.04 mW. The CRC row flags, the
  frame and CRC counts and the pipeline registers of vst, ivst and the output queue stay on
  free-running clocks (plan, Power recovery of release 2.2).
- `make b3lp-equiv-2-1-bad` passes because its proof against release 2.0's RTL ends without a
  proof; it names no differing point outside the SRAM read registers.
- The faults of the review of release 2.0's function at its pins (design review, findings 37
  to 41), by release. An output reset between two lines of a frame goes unreported and the cut
  frame counts (37), and a frame that a receiver reset cut stays open while CONTROL.enable is 0
  (39): both in releases 1.0, 1.1 and 2.0, mended in 2.1 only. Only the first packet of an HS
  burst is decoded (38), and a clk_core stopped while a frame leaves the output shifts the rest
  of the frame (41): restrictions of every release, written as conditions of use in the
  interface specification, because a fix needs more logic than metal can give. The
  specification gave the two-lane LANES value and line period for the three-lane chip (40):
  corrected in the specification, and the chip reads 0x00000903 as it always did.
- The four bench runs of findings 37, 38, 39 and 41 stand in level `berkane3_eco`'s
  configuration as a second bench of the same top, because sign-off's bench takes twelve runs
  at most and release 1.1's twelve keep their places. Sign-off runs them for coverage and the
  mutants but not at gate level, and a run with `--release` would not count them. Both reset
  runs fail on release 2.0's RTL with the lines kept in
  [runs/berkane3_eco_closing.rst](runs/berkane3_eco_closing.rst).
- Release 2.1's change takes its spares where the nearest free ones stand, so three of its nets
  run 0.8 to 1.8 mm. Every new path keeps at least 1.7 ns of setup slack at the slow corner, and
  the shift mode's worst setup slack falls from 1.36 to 1.00 ns (integration notes, Release
  2.1).
- Mutants that survive the testbench: an inverted clock on one lane's centre gate and a stuck
  frame-done term, and at the levels of releases 1.1 to 2.1 the byte clock inverted at its mux.
  No run can show them at the pins (design review, findings 14, 15 and 30). Release 2.1's change
  adds one: the receiver's frame number loaded on every header, which no pin or register shows,
  because the core never reads a frame start's number. Other draws (seeds 2
  and 3) leave 23 to 25 of 30 caught, and none of the survivors changes a pin in legal use, by
  our reading of the RTL against the interface specification
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). A probe of release 1.1's patch found
  one change that the bench passes, an acknowledge through one flop instead of two, which only
  the crossings check's structure holds ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The mutants check makes no mutant in colsum_store, which holds the four column-sum SRAMs and
  the most flops of any unit. The sign-off configuration keeps it as written because its gated
  word registers load from flops of the ungated clock, which the check's delay-free copy races.
  The column sums are exercised only by the bench runs, which compare every tap of every pixel
  that leaves the video port with the reference model.
- Sign-off's logic check rests 161 of release 2.0's 38,963 compare points, the lane products,
  on 20,000 random cycles instead of a proof (121 of 36,914 at release 1.0). The project's
  equivalence run in CI (`make b3-equiv-place`, and `make equiv-place` for release 1.0) does
  prove them, for the placed netlist only. It proves that netlist, scan included, equal to the
  RTL as a whole with no point left to simulation, as a one-way sequential claim (every power-up
  of the netlist acts as some power-up of the RTL) with scan_en held at 0, glitches on clocks
  and resets not looked for, and 57 macros and pads compared at their pins. The clock tree,
  repair buffers and ECO stage that follow placement are held to the RTL by sign-off's logic
  check alone, with the lane products on random cycles, except release 2.1's edited netlist,
  which `make b3e-equiv` proves whole against its RTL in the same way (run release-2.1). CI
  does not run that proof, because its input is release 2.0's routed database, about 40
  minutes of layout that CI does not build; CI runs release 2.1's function checks instead.
- Only one SPI access is carried out between a chip reset and the start of clk_core (release
  1.0 lost the first of two; releases 1.1 and 2.0 ignore the later ones visibly, design review,
  finding 13).
- Release 1.1's four new SPI registers are on no scan chain, so a scan test sees them as unknown
  (finding 21). In release 2.0 they are on the chains.
- Sign-off's drc reported no TopVia2 rule in the release runs, whose GDS break TV2.a and TV2.b
  in the supply pad cells (above), so the kit's rules in the pad ring rest on the project's own
  pad ring DRC (`make pad-ring-drc` at each level). It runs both of the kit's decks on windows
  of the band 360 um deep from the die edge, and the kit's top-via, top-metal and seal ring
  tables on the whole die; no own check runs the extra rules on the core. Markers that the
  kit's pad cells give on their own (7,760 under both decks, one of each of the 15 cells) are
  not counted where they recur in the chip.
- Sign-off's own copy of the GDS for its well checks keeps the SRAM array's NWell columns of rows
  2 and 3 without their taps, so the kit's deck reports 1,548 NW.b1 markers there; the chip GDS
  is clean under the same deck ([runs/nwell_markers.rst](runs/nwell_markers.rst)).
- The analog pads and the D-PHY have estimated views, so every figure that rests on them is an
  estimate (integration notes, D-PHY views).
- Simultaneous switching on the east edge, the power-up order and the I/O supply current are
  not checked.

## RTL freeze

The RTL is frozen as of commit `79c7ffe`. Its synthesized standard-cell area (1.076 mm2 at
LANES 2) and the twelve SRAMs fill the L to 52.1% at the start of placement, which fixes the
floorplan (plan, Floorplan). An RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit message. The only one since is release 1.1's SPI
change (finding 13), a patch in [eco/](eco/) that leaves [rtl/](rtl/) as release 1.0 has it.
Release 2.0 applies the same patch and sets the lane count to three in a copy
([berkane3/](berkane3/)), release 2.1 adds one more patch there for findings 37 and 39, and
release 2.2 another for the power goal of its locked limits (design review, findings 42 to 46),
and release 2.3 one more for the abort of a frame started just after a whole frame (finding 47).

## Use

    make ci             # the test command, which CI runs: model test, committed cases, sign-off's
                        # function checks of the five levels, the DDR order check, the flow to
                        # placement of releases 1.0, 2.0 and 2.3, the floorplan check and its bad
                        # input, equivalence of the three placed netlists, sign-off's early check
    make signoff        # the five layouts from a clean build to GDS, each level's whole sign-off
                        # run, then the own checks and their bad inputs; SIGNOFF_LEVELS=berkane3_lp,
                        # berkane3_eco or berkane3 (about 2.5 hours each) or "berkane_eco berkane"
                        # (about 4.5) narrows it to some levels, their layouts and checks
    make place          # release 1.0's synthesis and flow through placement, into build/
    make eco-layout     # release 1.1's ECO on release 1.0's routed database, to its GDS
    make b3-layout      # release 2.0's synthesis and layout, into build/berkane3/
    make b3e-layout     # release 2.1's change on release 2.0's routed database, into build/berkane3_eco/
    make b3e-equiv      # release 2.1's edited netlist proved against its RTL (b3e-equiv-bad: against 2.0's)
    make handoff        # release 1.1's hand-off views into build/eco/handoff/, each read back
    make b3-handoff     # release 2.0's hand-off views into build/berkane3/handoff/, each read back
    make b3e-handoff    # release 2.1's views, spare list with spares in use, and mask change list
    make b3lp-layout    # release 2.3's synthesis and layout, into build/berkane3_lp/
    make b3lp-handoff   # release 2.3's hand-off views and spare list (b3lp-handoff-check-bad: bad copies)
    make b3lp-equiv b3lp-equiv-2-1   # release 2.3's netlist against its RTL and against release 2.1's with the mend
    make b3lp-abort-check   # the run of the abort after a whole frame, in the simulator
    make b3lp-power-table b3lp-power-compare   # release 2.3's power by class, unit and domain, and each release beside the one before
    make b3lp-gate-report   # every clock gate's enable slack and the registers behind it
    make handoff-check-bad b3-handoff-check-bad b3e-handoff-check-bad   # each read-back on a bad copy
    make checks b3-checks b3e-checks   # the own checks on a layout (checks-bad, b3-checks-bad: bad inputs)
    make pad-ring-drc   # the kit's main and extra DRC rules on the pad ring, window by window (eco-, b3-, b3e-, b3lp-pad-ring-drc: the other levels)
    make window-report b3-window-report   # the video output window per corner and host-clock edge
    make b3-unit-size   # release 2.0's synthesis with the hierarchy kept, cells and flops by unit

The project needs the installed `signoff` command, which is its sign-off, OpenROAD, Verilator,
KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder. The runs behind the figures are listed in
[runs/runs.csv](runs/runs.csv), each with its commit.
