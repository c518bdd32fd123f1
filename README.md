# BERKANE-NLM

BERKANE-NLM is a non-local-means raw-tap denoiser for 4-tap iToF depth cameras, in IHP SG13G2
at 115 MHz. It takes CSI-2 RAW12 lines from a 320 x 240 sensor over a two-lane D-PHY, filters
every tap with 3 x 3 patches over a 5 x 5 search window, and sends the filtered 12-bit taps to
the host on a DDR port with a forwarded clock. Twelve 512 x 64 SRAMs hold eight line buffers and
four column-sum stores; the D-PHY receiver is a black box in the southwest corner of an L-shaped
core inside a 68-pad ring. The chip is signed off flat as the level `berkane`.

<img src="runs/chip.png" width="400" alt="routed chip, run partial-3">

*Routed chip of run partial-3: the D-PHY in the southwest corner, four rows of three SRAM
strips, channel 2 full of the filter's lanes, and the southeast region mostly filler.*

## Targets and results

The design is not signed off. Figures come from the runs named, all at LANES 2, recorded under
[runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | setup slack >= 0 at 8.695 ns | +0.159 ns | partial-3 |
| hold, every mode and corner | >= 0 | met except the video pins (-0.078 ns) | partial-3 |
| output window at the pins | within 1.0 ns of vid_clk | -0.741 ns setup, -0.078 ns hold (slow) | partial-3 |
| pixel rate | >= 7.68 Mpixel/s | 8.85 Mpixel/s (13 core cycles a pixel) | signoff-1 bench, test=workload |
| lanes x (cycles a pixel - 1) | <= 24 | 2 x 12 = 24 | signoff-1 |
| cells | about 31,000 planned, at most 62,000 | 60,101 (55,876 logic) | signoff-1 |
| starting utilization over the L | 52% | 52.1% (1.076 + 1.801 mm2 over 5.52 mm2) | place-3 |
| byte-clock insertion delay | <= 2.7 ns | 1.18 to 1.45 ns (routed trial) | own check, routed trial |
| static IR drop per rail | <= 3% | VDD 1.16%, VSS 1.11% | signoff-1 |
| supply pad current | within DC EM limit | 25.0 mA worst, limit 1,040 mA | signoff-1 current map |
| power on the workload | | 111.8 mW | signoff-1 |
| LVS | clean | clean | signoff-1 |
| DRC | clean | density and bond-pad via markers (15,478) | signoff-1 |
| coverage | 90% lines and branches | 99.4% lines, 98.3% branches | cov-1 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | ci-2 |

## Status

Closed: the specification and interface ([doc/](doc/)), the bit-exact reference model
([model/](model/)) with its generated cases ([tests/cases/](tests/cases/)), the RTL at full
size ([rtl/](rtl/)), the self-checking testbench ([tb/](tb/)) whose eleven runs pass in sign-off,
the constraints of modes `func` and `shift` ([constraints/](constraints/)), synthesis, and the
layout flow through placement with scan ([flow/](flow/)), whose placed netlist is proved equal
to the RTL.

A first full pass reached GDS and a full sign-off run (run signoff-1): 21 checks pass,
among them gate-level simulation, equivalence, LVS, IR drop and power.

Since then the port budgets, crossing list, pad pin limits and bond pad views pass, and every path of both
modes meets setup and hold except the video window (partial runs, in
[runs/port_budgets_and_closure.rst](runs/port_budgets_and_closure.rst)). DRC, LVS, IR drop and
power were not run again on that layout.

Open: the output window of the video pins, which the kit's pads cannot meet with the specified
uncertainty and derates (see [runs/output_window.rst](runs/output_window.rst)); pad ports on
the bond pads' TopMetal2, fill density and bond-pad vias, described in
[runs/first_signoff.rst](runs/first_signoff.rst); a full sign-off run on the current layout. Every known miss stands in
[signoff/pending](signoff/pending) with its figure.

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
    make signoff     # the whole sign-off run

The project needs the installed `signoff` command, OpenROAD, Verilator, KLayout, Python 3 with
numpy, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

The figures above come from the runs recorded in [runs/runs.csv](runs/runs.csv), each with its commit; run signoff-1 is commit `0706e41`.
