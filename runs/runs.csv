run,commit,stage,lanes,cells,std_cell_area_um2,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,utilization_pct,note
synth-1,7752fde,synthesis,2,69013,1089467,,,,,,,first synthesis; LANES 3 gave 75917 cells and LANES 4 81598
place-0,83df0c0,placement,3,70809,1379739,-1.150,,,0,,67.9,core box 2620 x 2150; clk_core functional paths; placed utilization
place-t0,0df35e2,placement,2,64233,,-0.921,-25.47,,,,,clk_core functional; start of the timing work
place-t11,abb1271,placement,2,64420,,0.197,0,,,,,clk_core functional; end of the timing work
synth-2,b2b57fd,synthesis,2,60138,1076189,,,,,,,serial ivst; 8-entry output FIFO; mux2 mapping
place-1,b2b57fd,placement,2,60138,1313513,0.676,0,,0,,66.5,core box 2620 x 2150; SRAM read flops at their pins
place-2,b2b57fd,placement,2,60138,1309068,1.166,0,,0,,52.1,core box 2800 x 2313; starting utilization; 56.3% placed; vid_* -1.49 setup -0.96 hold before the tree
place-3,a0407c3,placement,2,60138,1309068,0.794,0,,0,,52.1,same as place-2 with the flow checks added to the stage; clean-clone CI run gave the same figures
cov-1,51d7862,coverage,2,,,,,,,,,"sign-off coverage of all ten bench runs: lines 99.4% (1014 of 1020), branches 98.3% (471 of 479)"
ci-2,d605cd4,ci,2,,,,,,,,,clean-clone make ci passed in 324 s; mutants 27 of 30 and 19 of 20 caught; bench 10 runs pass
signoff-1,0706e41,signoff,2,60101,1361000,-0.740,,-0.071,0,15478,62.7,full sign-off: 21 checks pass; IR 1.16% VDD 1.11% VSS; power 111.8 mW; LVS clean; DRC density and pad markers; vid window and two colsum paths -0.126 ns
partial-1,d755176,signoff --only,2,60101,,-0.740,,-0.191,,,,signoff-1 layout with pin-edge port budgets; crossings electrical sdc pass; scan_in hold -0.191 shift slow; core setup -0.126
partial-2,d755176+,signoff --only,2,60101,,-0.741,,-0.078,,,,ECO setup margin 0.9 and propagated clocks (flow edits not committed at that margin); core setup -0.0002 on one column-sum path; shift hold met
partial-3,5e55118,signoff --only,2,60101,,-0.741,,-0.078,,,,ECO setup margin 1.1; core setup +0.159 slow; only the video window misses (-0.741 setup; -0.078 hold)
partial-4,000b3cc,signoff --only,2,60101,,,,,,,,bond pad Liberty views and model; macros and structure pass on the partial-3 layout
signoff-2,df6b305,signoff,2,60101,1356166,-0.746,,-0.082,0,26580,62.6,own bond pad and fill; 25 checks pass; LVS wants the bond pad's pin label; DRC 26364 off-grid and 192 spacing markers of the fill and density windows at the PHY; core setup +0.545 ns slow
signoff-3,9501259,signoff,2,60101,1358087,-0.706,,-0.048,0,32,62.7,SIGNOFF OPEN with 27 checks passing; LVS clean; DRC only 32 density windows over the PHY; IR 1.19% VDD 1.11% VSS; 108.4 mW; core setup +0.995 ns slow; own scan shift check found chain 0 one bit short
partial-5,994b9ab,signoff --only,2,,,,,,,,,bench run test=test_mode; mutants 28 of 30 and 19 of 20; branches 98.7%; faults 6 of 6; gatesim 22 items pass (signoff-3 layout)
ci-3,3b2d281,ci,2,,,,,,,,,clean-clone make ci passed in 352 s with the DDR order check
signoff-4,19f6258,signoff,2,60101,1359200,-0.707,,-0.044,0,32,62.7,SIGNOFF OPEN with 27 checks passing; scan lockup latch at the rising-to-falling turn; core setup +0.957 ns slow; LVS clean; DRC only 32 density windows over the PHY; IR 1.20% VDD 1.11% VSS; 108.4 mW; mutants 28 of 30; own checks all pass
faults-1,575a207,signoff --only,2,,,,,,,,,faults 7 of 7 with the planted fault that holds vid_data after a line
mutants-1,4b830da,signoff --only,2,,,,,,,,,bench 12 runs pass with test=cold_start; mutants 29 of 30 and 19 of 20; lines 99.4% branches 98.7%
vw1,83b85f9,flow from signoff-4 placement,2,,,-0.548,,0.117,,,,video window only (make window-report on the flow's extraction); a buf_16 drives every video pad; slow corner
vw2,e7bddfd,flow from signoff-4 placement,2,,,-0.239,,-0.188,,,,video window only; vid_clk select delayed by dlygate4sd2_1; typical -0.205/+0.029 fast -0.143/+0.190
vw3,428dcba,flow from signoff-4 placement,2,,,-0.220,,-0.162,,,,video window only; spine root on the host clock mux; typical -0.195/+0.045 fast -0.136/+0.200
so-vw3,428dcba,signoff --only,2,,,-0.225,,-0.169,,,,parasitics slack clocks electrical on the vw3 layout; only the four window items fail; clocks pass
signoff-5,a0c8a1e,signoff --only,2,60101,1357600,-0.225,,-0.169,,32,,layout checks on the vw3 changes with the signoff-4 fill; LVS clean; IR and power pass; DRC only the 32 density windows; 100 min on 6 cores
gatesim-1,beb3752,signoff --only,2,,,,,,,,,gatesim passes with the new bench run test=cold_start
lvs-fill,90a48c1,signoff --only,2,,,,,,,,,LVS clean on the signoff-4 layout with the fill of 90a48c1 whose GatPoly crosses Activ fill
ci-4,07e7d0a,ci,2,,,,,,,,,clean-clone make ci passed in 478 s with an empty HOME
ci-5,e5ee7f4,ci,2,,,,,,,,,"clean-clone make ci passed in 470 s with an empty HOME, beside the release run"
release-1.0,f2b2e6a,signoff,2,60101,1357576,-0.225,,-0.169,0,17,62.7,clean clone; make signoff 6556 s then make handoff 25 s; SIGNOFF OPEN with 27 checks passing; core setup +1.013 ns slow; LVS clean; DRC only 17 density windows over the PHY; IR 1.19% VDD 1.11% VSS; 108.3 mW; mutants 29 of 30; own checks and hand-off read-backs pass
ci-6,5f393e7,ci,2,,,,,,,,,clean-clone make ci passed in 391 s with an empty HOME on the release documents
retry16-1.0,9431016,signoff,2,,,,,,,,,routing and drc of the release-1.0 layout under sign-off 1.6d: top_layer still fails the 44 pad nets on their bond pads (tool: row kept); stopped in DRC to free memory for release-1.1
eco-1,28f6c0e,eco,2,60309,,-0.215,,-0.159,0,0,,trial of the SPI held-access netlist edit on the release's routed database: 13 cells added and 30 nets touched; SDC read before the edit left the new crossing without its exception
eco-2,ba6e2c1,eco,2,60309,,-0.215,,-0.159,0,0,63,12 cells added (one OR3 for the block; the design review's finding 16) and 28 nets touched; router 0 violations; flow's own timing as the release's
logic-eco1,ba6e2c1,signoff,2,60309,,,,,,,,ECO level: size structure crossings equiv frozen rtl pass (120 of 36926 rtl points by random runs); goals failed nets_rerouted 43 over the first estimate of 40
so-eco1,25914ce,signoff,2,60309,,-0.225,,-0.169,,,,ECO level full run stopped in DRC to free memory; 23 checks passed; electrical failed: the SPI reset buffer at fanout 10 (limit 8) after the two acknowledge flops joined it; slack and routing as the release's pending rows; mutants 3 of 3 items; power ir lvs pass
function-eco1,881e5a3,signoff,2,,,,,,,,,ECO level lock design bench coverage mutants on the extended test=cold_start: 12 of 12 runs; mutants 28 of 30 (new phase-only survivor: byte clock inverted at its mux) and 19 of 20; coverage 99.42% lines 98.76% branches
probe-eco1,95aee79,probe,2,,,,,,,,,one change at a time in the new SPI logic then the bench: held stuck 0 refused never set busy_out stuck 0 and write decision without refused fail test=cold_start; one-flop acknowledge and unmasked ignored read data pass
function-eco2,d3f51d0,signoff,2,,,,,,,,,ECO level function checks on the bench with an ignored read after a taken read of ID: bench 12 of 12 coverage mutants 28 of 30 and 19 of 20 gatesim 24 of 24 faults 7 of 7
ci-7,7e91fc6,ci,2,,,,,,,,,"clean-clone make ci passed in 637 s with an empty HOME, both levels' function checks, beside the release-1.1 run"
release-1.1,91a9bc8,signoff,2,60309,1357873,-0.225,,-0.169,0,17,62.7,clean clone; make signoff 11010 s (both levels one after the other) then make handoff 20 s; release DEF bit for bit release-1.0's; berkane_eco and berkane SIGNOFF OPEN (28 and 27 passed with --record) on the pending rows only; ECO 12 cells added 0 moved 43 nets rerouted; frozen and goals pass; own checks on both layouts pass
seed2-1.0,536db91,mutants,2,,,,,,,,,release level mutants check with --seed 2 on 3 jobs for a review of the testbench: 23 of 30 (bar 26) and 15 of 20 (bar 14); 12 survivor kinds read against the interface specification (mutant record: draws of seeds 2 and 3)
seed2-1.1,536db91,mutants,2,,,,,,,,,ECO level mutants check with --seed 2 on 3 jobs: 24 of 30 with 2 proved equivalent and 1 set aside and 15 of 20; the same survivor kinds as the release's and the old-frame guard
seed3-1.0,536db91,mutants,2,,,,,,,,,release level mutants check with --seed 3 on 2 jobs: 22 of 30 and 16 of 20; rdata bit 27 stuck at 0 and the read data loaded every cycle among the survivors
seed3-1.1,536db91,mutants,2,,,,,,,,,ECO level mutants check with --seed 3 on 2 jobs: 22 of 30 and 16 of 20; the same draw and survivors as the release level's
function-b3,19da671,signoff,2,,,,,,,,,release level lock design bench coverage gatesim mutants faults on 4 jobs with the testbench checks for the seed 2 and 3 survivors: 7 passed; bench 12 of 12; coverage 99.41% lines 98.75% branches; gatesim 24 of 24; mutants 29 of 30 and 19 of 20 (survivors 16 and 105 as before); faults 7 of 7
function-eco3,19da671,signoff,2,,,,,,,,,ECO level lock design bench coverage gatesim mutants faults on 4 jobs on the same testbench: 7 passed; bench 12 of 12; coverage 99.42% lines 98.76% branches; gatesim 24 of 24; mutants 28 of 30 and 19 of 20 (survivors 16 23 104 as before); faults 7 of 7
seed2-1.0-b3,19da671,mutants,2,,,,,,,,,release level --seed 2 on 2 jobs with the new checks: 24 of 30 and 17 of 20; the extra_line synchronizer the read data condition and the req_addr write condition now caught
seed2-1.1-b3,19da671,mutants,2,,,,,,,,,ECO level --seed 2 on 2 jobs with the new checks: 25 of 30 with 1 proved equivalent and 1 set aside and 16 of 20; the req_addr write condition survives here since a held access blocks it
seed3-1.0-b3,19da671,mutants,2,,,,,,,,,release level --seed 3 on 2 jobs with the new checks: 23 of 30 and 17 of 20; rdata bit 27 and the read data condition now caught
seed3-1.1-b3,19da671,mutants,2,,,,,,,,,ECO level --seed 3 on 2 jobs with the new checks: 23 of 30 and 17 of 20; the same as the release level
release-1.1b,536db91,signoff,2,60309,1357873,-0.225,,-0.169,0,17,62.7,"clean clone of release 1.1 with the testbench of commit 89c4b22; make signoff 12644 s (mutant draws beside it) then make handoff 26 s; both DEFs bit for bit release-1.1's; berkane_eco and berkane SIGNOFF OPEN (28 and 27 passed with --record) on the pending rows only; every report figure equal to release-1.1's; own checks, bad inputs and hand-off read-backs pass"
ci-8,c21f99a,ci,2,,,,,,,,,"clean-clone make ci passed in 751 s with an empty HOME, both levels' function checks on the testbench with the new checks"
window-floor-1.0,668bc87,timing,2,,,,,,,,,"release 1.0's layout from the release-1.1b clean clone, make window-report WINDOW_EDGES=1 at three corners and flow/window_budget.py --edges: setup plus hold per clk_host edge -0.128 ns rising and -0.314 ns falling at slow, +0.221 and +0.120 at typical, +0.445 and +0.393 at fast; no centering or duty-cycle correction of vid_clk closes the window"
bound-2,668bc87,sim,2,,,,,,,,,"the simulator on the RTL with the testbench unchanged, test=borders: BENCH PASS with the read-to-accumulator assertion (8 core cycles) silent"
bound-3,668bc87,sim,3,,,,,,,,,"the simulator on the derivative's copy at LANES 3, test=borders: BENCH PASS with the read-to-accumulator assertion silent"
berkane3-synth-1,ab919f0,synth,3,66158,1159899,,,,,,,"derivative's first synthesis (make b3-synth, 9 s): 11830 flops; estimate meets 8.695 ns by 0.04 ns; outline derived from it at 52% over the L"
berkane3-place-1,ab919f0,place,3,,1418349,0.538,,,,,56.3,"make b3-place on 8 threads, 20 s: 64 spare groups of 11 cells (9290 um2) in 50 of 101 bins; clk_core worst +0.538 ns at slow with ideal clocks (the output domain's reset tree); clk_byte -0.086 ns with ideal clocks; utilization over the L 51.8% at the start and 56.3% placed"
berkane3-equiv-1,ab919f0,equiv,3,,,,,,,,,"placed netlist with scan and spare cells against the derivative's RTL at LANES 3: EQUIVALENT with scan_en held at 0"
berkane3-early-1,ab919f0,signoff --early,3,,,,,,,,,"sign-off's early check of the placed derivative: lock sdc exceptions constrained pass"
berkane3-route-1,ab919f0,route,3,,,-0.217,-2.928,-0.169,0,0,,"make b3-layout on 8 threads, 11 min 23 s with the GDS: every path meets at the flow's extraction except the video pins; 0 router and 0 antenna violations after the ECO stage"
release-rebuild-1,ab919f0,route,2,,,,,,,,,"release 1.0's flow with the derivative's changes to the scripts, from release-1.1b's netlist in a fresh folder: placed and routed DEFs have release-1.1b's MD5 (routed 2d5dc2df...)"
berkane3-signoff-1,ab919f0,signoff,3,66121,1476602,-0.235,,-0.189,0,18,62.7,"signoff run signoff/berkane3.toml -j 11, 115 min: SIGNOFF FAIL with 27 passed; failed slack (video window), routing top_layer, drc (17 PHY windows and Metal2 at (800,800) 24.87%), record (no row yet); pixel_cycles 9, 12.78 Mpixel/s; core setup +1.073 ns slow; IR 1.50% VDD; 132.4 mW; LVS clean; mutants 28 of 30 and 19 of 20; faults 7 of 7; 82145 placed cells with 704 spare"
berkane3-checks-1,ab919f0,checks,3,,,,,,,,,"make b3-checks and b3-checks-bad on the berkane3-route-1 layout: floorplan, scan shift (4 chains, 0 wrong, spare flops apart), reset, DDR order, byte clock 1.380 to 1.530 ns, pad current 29.1 mA worst, top layer; every bad input fails"
ci-9,16e0638,ci,2,,,,,,,,,"clean-clone make ci with the three levels side by side passed in 615 s with an empty HOME, while berkane3-signoff-1 ran"
berkane3-record-1,5f9dc63,signoff --only,3,66121,1476602,-0.235,,-0.189,,,,"--only bench size placement routing power slack exceptions constrained record with --record: 16 figures of berkane3 written to runs/signoff.csv"
berkane3-verify-1,53742ff,signoff --only,3,,,,,,,,,"--only slack routing record goals with the pending rows: slack and routing OPEN on their rows, record 5 of 5 against runs/signoff.csv; goals cannot run without the bench in an --only run"
ci-10,53742ff,ci,2,,,,,,,,,"clean-clone make ci with the three levels side by side passed in 579 s with an empty HOME"
b3-fill-2,010da1e,fill,3,,,,,,,,,"the derivative's routed DEF of run make-signoff-1 merged and sealed again and filled with flow/fill.py at free_rounds=2 (the option added on top of this commit): Metal2 window (800,800) from 24.87% to 25.23%, no other window changed class; release 1.0's DEF filled with the new script at its default gave a GDS equal per object (strmcmp) to make-signoff-1's"
window-floor-b3,0cc292c,window report,3,,,-0.222,,-0.173,,,,"make b3-window-report (WINDOW_EDGES=1) on the derivative's routed DEF of run make-signoff-1, flow extraction: floor per clk_host edge at slow -0.142 ns rising and -0.325 ns falling, typical +0.211 and +0.113, fast +0.438 and +0.388 (flow/window_budget.py --edges)"
ci-11,4ee11ed,ci,2,,,,,,,,,"clean-clone make ci (.ci/run) with the three levels side by side passed in 535 s with an empty HOME, while run make-signoff-1 ran"
berkane3-record-2,de3f7b6,signoff --only,3,,,,,,,,,"--only bench goals with --record: lane_cycles_over_first 24 and pixel_rate_mpix 12.779 written to runs/signoff.csv, the two figures whose rows run make-signoff-1's record check found missing"
make-signoff-1,010da1e,signoff,3,,,,,,,,,"clean clone, empty build folder, make signoff THREADS=8 under sign-off 1.6d: layouts 20.9 min; berkane3 121.0 min SIGNOFF FAIL 26 passed (record: 2 figures without a row; slack, routing, drc open on their rows); berkane_eco 124.0 min SIGNOFF OPEN 28 passed; stopped in berkane's run with the session; release DEFs equal release-1.1b's MD5"
make-signoff-1-checks,010da1e,checks,3,,,,,,,,,"in the make-signoff-1 clone beside its third run, at 4 threads: make -k b3-checks b3-checks-bad 250 s, make -k eco-checks 80 s, make -k checks checks-bad 218 s on that run's IR map of release 1.0; all exit 0, every bad input failed"
ci-12,80dff83,ci,2,,,,,,,,,"clean-clone make ci (.ci/run) with the three levels side by side passed in 685 s with an empty HOME, beside make-signoff-1's third sign-off run"
berkane3-units-1,5e19d74,synthesis by unit,3,67078,,,,,,,,"make b3-unit-size: the derivative's RTL with every module kept, cells and flops by unit in runs/unit_size_b3.csv; 920 cells over the flat 66158, the same 11830 flops; every constraint query finds as many objects as in the flat run"
b3-handoff-1,ad43348,handoff,3,,,-0.226,,-0.180,,,,"make b3-handoff 38 s and b3-handoff-check-bad 24 s at THREADS=4 on the derivative's layout built by make signoff SIGNOFF_LEVELS=berkane3 (routed DEF MD5 b72428b1...): every read-back passed, every bad copy failed; 704 spare cells in 64 groups of 11 listed; density windows by flow/density_windows.py on its GDS (17 windows over the PHY)"
berkane3-close-1,9fc8fa4,signoff,3,66121,,-0.235,,-0.189,0,17,,"make signoff SIGNOFF_LEVELS=berkane3 THREADS=8 in the working checkout, sign-off 1.6d: layout 11 min, sign-off 106 min SIGNOFF OPEN with 28 passed (slack: video window; routing top_layer and drc 17 PHY windows, tool: rows); Metal2 (800,800) passes with the second fill round; record 20 of 20; die-area goal passes; own checks and bad inputs exit 0"
ci-13,5d95d3b,ci,3,,,,,,,,,"clean-clone make ci (.ci/run) with the three levels side by side passed in 863 s with an empty HOME, beside the release-2.0 run"
release-2.0,5d95d3b,signoff,3,66121,1476602,-0.235,,-0.189,0,17,,"clean clone, empty build folder: make signoff SIGNOFF_LEVELS=berkane3 SIGNOFF_OPTIONS=--record THREADS=8 8640 s, SIGNOFF OPEN 26 passed, every failure pending, record wrote 18 figures equal to runs/signoff.csv; own checks exit 0; make b3-handoff and b3-handoff-check-bad 48 s, exit 0; routed DEF MD5 b72428b1...; release DEFs rebuilt equal release-1.1b's MD5"
release-views-2.0,5d95d3b,handoff,2,,,,,,,,,"in the release-2.0 clone, make eco-handoff with the hand-off scripts of 30fa784 and of 5d95d3b on release 1.1's rebuilt layout: every view byte for byte the same, both read-backs passed (38 and 42 s at 4 threads)"
berkane3-eco-close-1,1fb78cd,signoff,3,65748,,-0.235,,-0.189,0,17,,"three parts with --only in the working checkout, sign-off 1.6d: layout, logic and timing 22 min (frozen 0 changes, cells added/removed/moved 0, nets rerouted 26, equiv and rtl pass, slack and routing only on pending rows; drc and lvs failed for a GDS being rebuilt beside it); decks 103 min (lvs 28 of 28, density deck the 17 PHY windows, the longest extra deck stopped for memory); function 28 min (bench 12 runs, gatesim 24, coverage 99.6/99.0%, mutants 28/30 and 18/20, faults 7 of 7, the four new runs as a second bench); own checks pass"
b3e-handoff-1,1fb78cd,handoff,3,,,,,,,,,"make b3e-handoff and b3e-handoff-check-bad 5 min each at THREADS=4 on the working layout (routed DEF MD5 02dec8cb...): every read-back passed, every bad copy failed; 6 spares taken; mask change list 14 of 60 layers and datatypes changed, all in Metal1 to Metal5 and Via1 to Via4; make b3e-equiv 39 s EQUIVALENT, b3e-equiv-bad differs at 4 registers"
ci-14,7a13b79,ci,3,,,,,,,,,"clean-clone make ci (.ci/run) with the four levels side by side passed in 913 s with an empty HOME, release 2.1's function checks included (bench 17 items, coverage, mutants), beside the release-2.1 run"
release-2.1,1fb78cd,signoff,3,65748,1476602,-0.235,,-0.189,0,17,,"clean clone, empty build folder: make signoff SIGNOFF_LEVELS=berkane3_eco SIGNOFF_OPTIONS=--record THREADS=8 9598 s, SIGNOFF OPEN 27 passed, every failure pending (video window, top_layer and 17 PHY density windows); goals cells added/removed/moved 0 and nets rerouted 26 of at most 45; record wrote 18 figures; own checks exit 0; b3e-handoff and bad copies 447 s exit 0; b3e-equiv EQUIVALENT and b3e-equiv-bad not equal, 124 s; release 2.0's routed DEF rebuilt with MD5 b72428b1..., release 2.1's 02dec8cb..."
berkane3-lp-function-1,472dd64,signoff,3,,,,,,,,,"--only design,bench,coverage,mutants on release 2.2's patched copy, working checkout, 18 min at -j 8: bench 17 items, coverage 99.6/98.3%, mutants 26/30 and 18/20; the run without a mutant passed, so no gated register raced and only colsum_store stays out of the draw"
lp-power-2,f071582,power,3,,,,,,,,,"--only power on release 2.2's first layout (no power recovery): 113.70 mW on the workload against release 2.1's 132.35 mW"
lp-power-3,18bb6d3,power,3,,,,,,,,,"--only power on the layout with power recovery after the clock tree (1,783 cells sized down, 2,517 up, 0.2% less area): 113.66 mW, 0.04 mW below lp-power-2"
berkane3-lp-close-1,18bb6d3,signoff,3,65124,1452153,-0.243,,-0.185,0,,,"every check but drc and record, working checkout, 46 min at -j 12: SIGNOFF FAIL on faults (a stale fault patch and the DDR faults naming release 2.1's check, mended in 576eb10), slack and routing only on pending rows; power 113.66 mW, IR 1.37/1.09%, core setup +0.604 ns, hold +0.078 ns, lvs 28 of 28, gatesim 24, mutants 26/30 and 18/20; own checks and their bad inputs pass"
lp-faults-1,576eb10,signoff,3,,,,,,,,,"--only faults after the mended patches: 9 of 9, both gate faults fail the bench"
berkane3-lp-windows-1,18bb6d3,gds,3,,,,,,,17,,"flow/density_windows.py on release 2.2's GDS: 7 Activ windows and two on each of Metal1 to Metal5 under 25%, all over the D-PHY, as release 2.0's"
window-floor-lp,576eb10,timing,3,,,,,,,,,"make b3lp-window-report and window_budget.py: slow floor per clk_host edge -0.153 ns rising, -0.334 ns falling (release 2.0's layout read the same way: -0.142, -0.325)"
b3lp-handoff-1,18bb6d3,handoff,3,,,,,,,,,"make b3lp-handoff and b3lp-handoff-check-bad at THREADS=4 on the working layout: every read-back passed, every bad copy failed; 704 spares, all free"
b3lp-equiv-1,d3c0852,equiv,3,,,,,,,,,"make b3lp-equiv EQUIVALENT in 28 s; b3lp-equiv-2-1 with the read gates open EQUIVALENT, as synthesized 640 read-register bits and 12 read strobes not proven (boxed SRAMs), 352 s; b3lp-equiv-2-1-bad against release 2.0's RTL INCONCLUSIVE, passes"
ci-15,ad26e12,ci,3,,,,,,,,,"clean-clone make ci (.ci/run) with the five levels side by side passed in 1602 s with an empty HOME, release 2.2's function checks, flow to placement, placed-netlist equivalence and early check included, beside the release-2.2 run"
release-2.2,d3c0852,signoff,3,65124,1452153,-0.243,,-0.185,0,17,,"clean clone, empty build folder: make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record THREADS=8 8600 s, SIGNOFF OPEN 26 passed, every failure pending (video window, top_layer and 17 PHY density windows); power 113.66 mW against at most 119; record wrote 18 figures; own checks exit 0; b3lp-handoff and bad copies 54 s exit 0; b3lp-equiv EQUIVALENT, b3lp-equiv-2-1 passed with the read registers not proven; routed DEF MD5 d41fc989..., equal to the closing run's"
narrow-rows-2.2,f3bd451,signoff,3,,,-0.243,,-0.185,,,,"signoff --only slack -j 4 on release 2.2's rebuilt routed database (DEF MD5 d41fc989) with the narrowed video window rows: slack OPEN, 35 of 39 items passed, the four failing items (output_setup/func at three corners, output_hold/func/slow, 14 endpoints each) are the four the rows name; shift and fast/typical hold pass; 236 s"
lp23-layout-1,c918489,signoff,3,65059,1444527,-0.237,,-0.187,0,,62.2,"release 2.3's new layout (routed DEF MD5 02b92ed5), working checkout, --only of every layout and timing check at -j 8, 19 min: all pass but slack and routing on pending rows (video window, top_layer); goals errored for want of the bench figures; power 114.46 mW, core setup +0.310 ns, IR 1.35%"
lp23-function-1,c918489,signoff,3,,,,,,,,,"--only lock,design,bench,coverage,mutants,gatesim,faults at -j 10, 30 min: bench 17 items, coverage 99.6/98.4%, gatesim 24, mutants 27/30 and 18/20; faults 9 of 10, the unmended frame control passed the bench check, whose twelve runs lack test=abort_after_frame"
lp23-faults-1,c918489,signoff,3,,,,,,,,,"--only faults with the unmended fault judged by make b3lp-abort-check: 10 of 10 in 582 s"
window-floor-2.3,c918489,layout,3,,,-0.225,,-0.171,,,,"make b3lp-window-report on release 2.3's layout: floor per clk_host edge at slow -0.145 ns rising, -0.327 ns falling (release 2.2: -0.153, -0.334)"
windows-2.3,c918489,gds,3,,,,,,,17,,"flow/density_windows.py on release 2.3's GDS: 7 Activ windows and two on each of Metal1 to Metal5 under 25%, all over the D-PHY"
b3lp-equiv-2,c918489,equiv,3,,,,,,,,,"make b3lp-equiv EQUIVALENT in 27 s; b3lp-equiv-2-1 against release 2.1's RTL with the mend: gates held open EQUIVALENT in 73 s, as built INCONCLUSIVE at 16 SRAM address pins after 276 s, summary passed once the point list read the checker's object form (652 read-register bits not proven)"
ci-16,c049bd3,ci,3,,,,,,,,,"clean-clone make ci (.ci/run) with an empty HOME passed in 2140 s beside the release-2.3 run, release 2.3's function checks with test=abort_after_frame in the extra bench, its flow to placement, placed-netlist equivalence and early check included"
release-2.3,7aee7b0,signoff,3,65059,1444527,-0.237,,-0.187,0,17,62.2,"clean clone, empty build folder: make signoff SIGNOFF_LEVELS=berkane3_lp SIGNOFF_OPTIONS=--record THREADS=8 11090 s, SIGNOFF OPEN 26 passed, every failure pending (video window four items, top_layer and 17 PHY density windows); power 114.46 mW against at most 119; faults 10 of 10; record wrote 18 figures; own checks with the abort run exit 0; b3lp-handoff and bad copies 72 s exit 0; b3lp-equiv EQUIVALENT, b3lp-equiv-2-1 passed with the read registers not proven; routed DEF MD5 02b92ed5, equal to lp23-layout-1"
b3lp-equiv-bad-2,7aee7b0,equiv,3,,,,,,,,,"make b3lp-equiv-2-1-bad in the working checkout on release 2.3's netlist: the proof against release 2.0's RTL fails, exit 0 of the target in 282 s"
latency-L3,8f00f34,simulation,3,,,,,,,,,"runs/frame_latency_probe.py on level berkane3_lp's testbench, release 2.3's RTL, 13 runs of one whole frame at the shortest line period: latency 4.065 line periods at 115/50/80 MHz, the first proposed bound 4 x 320 x S core + 640 host cycles exceeded up to 2.76 times where 641 host cycles are longer than a pass, 4 x max(320 x S core, 641 host) + 650 host cycles met in every run with a line period of at least 641 host cycles (at most 0.981); clk_core 57.5 MHz at BYTE_CLK 80 MHz overflows the input FIFO"
latency-L2,8f00f34,simulation,2,,,,,,,,,"the same probe on release 1.1's RTL and testbench, 14 runs: 4.048 line periods at 115/50/80 MHz, the new bound met at most 0.981 with a line period of at least 641 host cycles and exceeded by 3.6 host cycles at 640; clk_core 55 MHz at BYTE_CLK 80 MHz overflows the input FIFO, 57.5 MHz passes"
power-2.3,d6b9b2c,power,3,,,,,,,,,"make b3lp-power-table b3lp-power-compare on run release-2.3's sign-off folder, working checkout, 16 s: 114.465 mW by class, unit and domain; 0.80 mW above release 2.2 (run berkane3-lp-close-1), 0.60 mW in clk_core, 0.32 mW in the clock tree; the bad inputs of both still fail"
clk-limit-L3,1ccd2b3,simulation,3,,,,,,,,,"runs/frame_latency_probe.py (frame start 64 core cycles after the enable) on level berkane3_lp's testbench, release 2.3's RTL, 7 runs of one whole frame with clk_host at half clk_core: whole at clk_core 0.75 x BYTE_CLK at 80, 60 and 40 MHz; overflow and abort (STATUS 0xA0) at 0.738, 0.733, 0.725 and 0.625"
clk-limit-L2,1ccd2b3,simulation,2,,,,,,,,,"the same probe on release 1.1's RTL and testbench, 7 runs: whole at 0.75 and 0.73 x BYTE_CLK at 40 MHz and at 0.73 and 0.713 at 80 MHz; overflow and abort (STATUS 0xA0) at 0.70 (80 and 40 MHz) and 0.625"
tv2-before,c45dbee,drc,3,,,,,,,5084,,"the five levels' routed DEFs rebuilt from c45dbee, MD5 as in their release runs; the kit's main deck, TopVia2 table alone, on the GDS of releases 1.0, 2.1 and 2.3: 3,456 TV2.a and 1,628 TV2.b markers on each (drc: release 2.3's); the pad ring DRC fails the window at (141.5, 387.34) with 432 TV2.a and 1,096 TV2.b"
tv2-after,e509fb1,drc,,,,,,,,0,,"every level laid out with the flow's TopVia2 mend: routed DEFs equal the releases' outside SPECIALNETS, 24 supply via arrays fewer; the pad ring DRC passes on berkane3_lp (64 min), berkane3_eco (65 min) and berkane_eco (83 min); berkane and berkane3 have their ECO level's band (XOR 0 polygons) and pass the whole-die top-via and seal ring tables"
tv2-signoff-2.3,6f5f944,signoff,3,,,-0.237,,-0.187,,,,"make signoff SIGNOFF_LEVELS=berkane3_lp on the mended layout of run tv2-after, beside the pad ring DRC runs: 25 checks passed, lvs (28 of 28) among them, slack and routing open on their pending rows with release 2.3's figures (setup and hold: the video window at the slow corner); drc not ended after 3 h 43 min, stopped with the session, no verdict"
