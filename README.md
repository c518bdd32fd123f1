# BERKANE-NLM

BERKANE-NLM is a non-local-means raw-tap denoiser for 4-tap iToF depth cameras, in IHP SG13G2
at 115 MHz. It takes CSI-2 RAW12 lines from a 320 x 240 sensor over a two-lane D-PHY, filters
every tap with 3 x 3 patches over a 5 x 5 search window, and sends the filtered 12-bit taps to
the host on a DDR port with a forwarded clock. Twelve 512 x 64 SRAMs hold eight line buffers and
four column-sum stores; the D-PHY receiver is a black box in the southwest corner of an L-shaped
core inside a 68-pad ring. The chip is signed off flat as the level `berkane`.

<img src="runs/chip.png" width="400" alt="routed chip, run signoff-4">

*Routed chip of run signoff-4: the D-PHY in the southwest corner, four rows of three SRAM
strips (rows 2 and 3 back to back), channel 2 full of the filter's lanes, and the southeast
region mostly filler.*

## Targets and results

The design is not signed off: run signoff-4 ends SIGNOFF OPEN, with every miss on the pending
list. Figures come from the runs named, all at LANES 2, recorded under [runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | setup slack >= 0 at 8.695 ns | +0.957 ns | signoff-4 |
| hold, every mode and corner | >= 0 | met except the video pins (-0.044 ns, slow corner) | signoff-4 |
| output window at the pins | within 1.0 ns of vid_clk | -0.707 ns setup, -0.044 ns hold (slow); -0.493 and -0.323 ns setup (typical, fast) | signoff-4 |
| pixel rate | >= 7.68 Mpixel/s | 8.85 Mpixel/s (13 core cycles a pixel) | signoff-4 bench, test=workload |
| lanes x (cycles a pixel - 1) | <= 24 | 2 x 12 = 24 | signoff-4 |
| cells | about 31,000 planned, at most 62,000 | 60,101 (55,876 logic) | signoff-4 |
| starting utilization over the L | 52% | 52.1% (1.076 + 1.801 mm2 over 5.52 mm2) | own floorplan check, signoff-4 layout |
| byte-clock insertion delay | <= 2.7 ns | 1.21 to 1.29 ns | own check, signoff-4 layout |
| static IR drop per rail | <= 3% | VDD 1.20% (14.4 mV), VSS 1.11% (13.3 mV) | signoff-4 |
| supply pad current | within DC EM limit | 24.7 mA worst, limit 1,040 mA | own check on the signoff-4 current map |
| power on the workload | | 108.4 mW | signoff-4 |
| LVS | clean | clean | signoff-4 |
| DRC | clean | 32 density windows over the D-PHY black box, nothing else | signoff-4 |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | signoff-4 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutants-1 |

## Status

Closed: the specification and interface ([doc/](doc/)), the bit-exact reference model
([model/](model/)) with its generated cases ([tests/cases/](tests/cases/)), the RTL at full
size ([rtl/](rtl/)), the self-checking testbench ([tb/](tb/)) whose twelve runs pass in sign-off,
the constraints of modes `func` and `shift` ([constraints/](constraints/)), synthesis, and the
layout flow from floorplan to the merged chip GDS ([flow/](flow/)), with the project's own bond
pad ([views/bondpad/](views/bondpad/)) and its own Activ, poly and metal fill.

Run signoff-4, the whole sign-off on the current layout, passes 27 checks, among them
gate-level simulation, equivalence, crossings, LVS, IR drop, power and the planted faults. The
project's own checks (scan shift through all four chains, the four-state reset run, the DDR
order check, the byte-clock insertion delay, the floorplan and pad list, and the supply pads'
current) pass on the same layout, and each fails on its bad input. The runs are described in
[runs/full_signoff_2_to_4.rst](runs/full_signoff_2_to_4.rst).

Open, each in [signoff/pending](signoff/pending) with its figure:

- the output window of the video pins, which the kit's pads cannot meet with the specified
  uncertainty and derates ([runs/output_window.rst](runs/output_window.rst));
- the 44 pad nets whose chip ports are the bond pads' TopMetal2 plates, which the routing
  limit counts as signal wiring above Metal5;
- 800 um density windows that overlap the D-PHY black box, whose layout is not in this GDS.

Known weaknesses, not counted by sign-off: the kit's deck finds PWell width markers (NW.b1)
inside the SRAM strips of rows 2 and 3, whose cause is not found; two mutants survive the
testbench (an inverted clock on one lane's centre gate and a stuck frame-done term), which no
run can show at the pins, as findings 14 and 15 of the design review explain
([runs/mutant_survivors.rst](runs/mutant_survivors.rst)). Only one SPI write may be made
between a chip reset and the start of clk_core (finding 13).

## RTL freeze

The RTL is frozen as of commit `79c7ffe`. Its synthesized standard-cell area (1.076 mm2 at
LANES 2) and the twelve SRAMs fill the L to 52.1% at the start of placement, and this fixes the
floorplan: a core box of 2800 x 2313 um in a die of 3520 x 3033 um (10,676,160 um2), derived in
the plan's Floorplan section. From here on an RTL change needs a reason from a sign-off report,
a review finding or a failing test, named in its commit message.

## Use

    make ci          # the test command, which CI runs: model test, committed cases, sign-off's
                     # function checks, the DDR order check, the flow to placement, the floorplan
                     # check and its bad-input test, equivalence of the placed netlist, sign-off's
                     # early check
    make place       # synthesis and the layout flow through placement, into build/
    make signoff     # the layout from a clean build to GDS, the whole sign-off run, then the
                     # project's own checks and their bad-input runs

The project needs the installed `signoff` command, OpenROAD, Verilator, KLayout, Python 3 with
numpy, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

The figures above come from the runs recorded in [runs/runs.csv](runs/runs.csv), each with its
commit; run signoff-4 is commit `19f6258`, and its main figures stand in
[runs/signoff.csv](runs/signoff.csv), which later sign-off runs are held to.
