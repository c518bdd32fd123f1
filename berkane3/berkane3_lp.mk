# THREE-LANE PART AT LOWER POWER (level berkane3_lp, release 2.3)
# Release 2.1's copy of the RTL and testbench takes three more patches: the clock gates on
# registers that hold most cycles, the frame control's mend for the abort of a pending frame, and
# the testbench run of that abort. The cases and the workload are release 2.1's. The layout is a
# full run of the derivative's flow on the patched RTL, with the derivative's outline, floorplan
# and spare cells and a settings file that adds only the power recovery.
B3LP_DIR ?= build/berkane3_lp
B3LP_SRC = $(B3LP_DIR)/src
B3LP_PATCHES = $(B3E_PATCHES) berkane3/low_power.patch berkane3/pending_abort.patch berkane3/pending_abort_test.patch
B3LP_DESIGN = $(B3LP_DIR)/design.json
B3LP_SYNTH_DIR = $(B3LP_DIR)/synth
B3LP_NETLIST = $(B3LP_SYNTH_DIR)/berkane_chip.v
B3LP_FLOW_DIR = $(B3LP_DIR)/flow
B3LP_CHECK_DIR = $(B3LP_DIR)/checks
B3LP_HANDOFF_DIR = $(B3LP_DIR)/handoff
B3LP_SETTINGS = flow/berkane3_lp.tcl
SIGNOFF_B3LP = signoff run signoff/berkane3_lp.toml

.PHONY: b3lp-src b3lp-synth b3lp-place b3lp-cts b3lp-layout b3lp-early b3lp-equiv-place b3lp-checks \
	b3lp-checks-bad b3lp-ddr-order-check b3lp-handoff b3lp-handoff-check-bad b3lp-spare-check \
	b3lp-spare-check-bad function-berkane3-lp

# PATCHED SOURCES
b3lp-src: $(B3LP_DESIGN)

$(B3LP_DESIGN): $(B3LP_PATCHES) $(wildcard berkane3/faults/*.patch) eco/design_copy.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/bench.f
	rm -rf $(B3LP_SRC)
	mkdir -p $(B3LP_SRC)
	cp -r rtl tb $(B3LP_SRC)/
	for patch in $(B3LP_PATCHES); do patch -s -d $(B3LP_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(B3LP_SRC) > $@
	mkdir -p $(B3LP_DIR)/faults
	for fault in tests/faults/*.patch berkane3/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(B3LP_SRC)/\3/#' $$fault > $(B3LP_DIR)/faults/$$(basename $$fault); done

# SYNTHESIS
b3lp-synth: $(B3LP_NETLIST)

$(B3LP_NETLIST): $(B3LP_DESIGN) constraints/berkane_func.sdc tools/synth.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(B3LP_SYNTH_DIR)
	LANES=$(B3_LANES) THREADS=$(THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(B3LP_SYNTH_DIR) \
		SYNTH_STAGES=$(B3LP_SYNTH_DIR)/stages RTL_FILES="$$(ls $(B3LP_SRC)/rtl/*.v | sort)" \
		$(SYNTH) tools/synth.tcl > $(B3LP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(B3LP_SYNTH_DIR)/synth.log; exit 1)

# LAYOUT
b3lp_make = $(MAKE) -o $(B3LP_NETLIST) FLOW_DIR=$(B3LP_FLOW_DIR) NETLIST=$(B3LP_NETLIST) FLOW_VARIANT=$(B3LP_SETTINGS) \
	FILL_OPTIONS="$(B3_FILL_OPTIONS)" LANES=$(B3_LANES) SYNTH_DIR=$(B3LP_SYNTH_DIR) \
	RTL_FILES="$$(ls $(B3LP_SRC)/rtl/*.v | sort | tr '\n' ' ')"

b3lp-place: $(B3LP_NETLIST)
	$(b3lp_make) $(B3LP_FLOW_DIR)/place.odb

b3lp-cts: $(B3LP_NETLIST)
	$(b3lp_make) $(B3LP_FLOW_DIR)/cts.odb

b3lp-layout: $(B3LP_NETLIST)
	$(b3lp_make) $(B3LP_FLOW_DIR)/berkane_chip.gds $(B3LP_FLOW_DIR)/chip.png

b3lp-early: $(B3LP_NETLIST)
	$(b3lp_make) $(B3LP_FLOW_DIR)/place.odb
	$(SIGNOFF_B3LP) --early $(B3LP_FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early_b3lp

# The placed netlist, spare cells, scan and clock gates included, against the level's RTL.
b3lp-equiv-place: $(B3LP_NETLIST)
	$(b3lp_make) equiv-place

# The video pins' output window per corner and clk_host edge on the level's layout; read with
# flow/window_budget.py --edges berkane3_lp=$(B3LP_FLOW_DIR).
.PHONY: b3lp-window-report
b3lp-window-report:
	$(b3lp_make) -o $(B3LP_FLOW_DIR)/eco.odb window-report WINDOW_EDGES=1

# SIGN-OFF OF THE FUNCTION
function-berkane3-lp: $(B3LP_DESIGN)
	$(SIGNOFF_B3LP) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_berkane3_lp

# OWN CHECKS ON THE LAYOUT
B3LP_CHECKS = floorplan-check scan-check reset-check ddr-order-check byte-clock-check pad-em-check top-layer-check pad-ring-drc
b3lp_check_make = $(b3lp_make) -o $(B3LP_FLOW_DIR)/eco.odb -o $(B3LP_FLOW_DIR)/place.odb CHECK_DIR=$(B3LP_CHECK_DIR) \
	LAYOUT_DB=$(B3LP_FLOW_DIR)/eco.odb CLOCK_DB=$(B3LP_FLOW_DIR)/eco.odb IR_DIR=$(SIGNOFF_OUT)/berkane3_lp/ir \
	CHECK_RTL="$$(ls $(B3LP_SRC)/rtl/*.v | sort | tr "\n" " ")" CHECK_BENCH=$(B3LP_SRC)/tb/berkane_tb.sv

# The pad ring DRC alone on the level's GDS (checks/checks.mk).
.PHONY: b3lp-pad-ring-drc
b3lp-pad-ring-drc:
	$(b3lp_check_make) pad-ring-drc

b3lp-checks: $(B3LP_DESIGN)
	$(b3lp_check_make) -k $(B3LP_CHECKS)

b3lp-checks-bad: $(B3LP_DESIGN)
	$(b3lp_check_make) -k checks-bad

# The faults plant their bug in the copy itself, so this check takes the copy as it stands.
b3lp-ddr-order-check:
	$(b3lp_check_make) ddr-order-check

# ABORT AFTER A WHOLE FRAME
# The bench run of design review finding 47 in the simulator, on the copy as it stands. Sign-off's
# bench check holds only design.json's twelve runs, so this check is the one that the fault without
# the frame control's mend must fail.
B3LP_ABORT_LOG = $(B3LP_CHECK_DIR)/abort_after_frame.log

.PHONY: b3lp-abort-check
b3lp-abort-check:
	mkdir -p $(B3LP_CHECK_DIR)
	$(SIM) $(SIM_BENCH_OPTIONS) $(SIM_TOP) berkane_tb -f checks/models.f $$(ls $(B3LP_SRC)/rtl/*.v | sort) \
		$(B3LP_SRC)/tb/berkane_tb.sv +test=abort_after_frame > $(B3LP_ABORT_LOG) 2>&1; status=$$?; \
		grep -E '^BENCH|line periods after' $(B3LP_ABORT_LOG); \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(B3LP_ABORT_LOG); then \
		echo "abort after a whole frame failed, see $(B3LP_ABORT_LOG)"; exit 1; fi

# HAND-OFF
# Release 2.0's views and read-backs on the level's routed database, with the spare list, whose
# spares are all free.
B3LP_SPARE_LIST = $(B3LP_HANDOFF_DIR)/spare_cells.csv
b3lp_handoff_make = $(b3lp_make) -o $(B3LP_FLOW_DIR)/eco.odb -o $(B3LP_FLOW_DIR)/berkane_chip.gds HANDOFF_DIR=$(B3LP_HANDOFF_DIR)

b3lp-handoff: $(B3LP_FLOW_DIR)/berkane_chip.gds $(B3LP_FLOW_DIR)/eco.odb
	rm -rf $(B3LP_HANDOFF_DIR)
	$(b3lp_handoff_make) handoff-chip b3lp-spare-check

b3lp-handoff-check-bad: $(B3LP_FLOW_DIR)/berkane_chip.gds $(B3LP_FLOW_DIR)/eco.odb
	$(b3lp_handoff_make) handoff-check-bad b3lp-spare-check-bad

$(B3LP_SPARE_LIST): handoff/spare_list.tcl $(B3LP_FLOW_DIR)/eco.odb
	mkdir -p $(B3LP_HANDOFF_DIR)
	FLOW_DIR=$(B3LP_FLOW_DIR) HANDOFF_DIR=$(B3LP_HANDOFF_DIR) $(PNR) -exit handoff/spare_list.tcl \
		> $(B3LP_HANDOFF_DIR)/spare_list.log 2>&1 || (tail -20 $(B3LP_HANDOFF_DIR)/spare_list.log; exit 1)
	grep '^spare list' $(B3LP_HANDOFF_DIR)/spare_list.log

# The spare targets run in the make of b3lp_handoff_make, whose HANDOFF_DIR is the level's.
b3lp-spare-check: $(B3LP_SPARE_LIST)
	$(call handoff_check,,check_spares,spares); $(call handoff_result,spares,spares)

b3lp-spare-check-bad: $(B3LP_SPARE_LIST)
	$(MAKE) b3-spare-check-bad B3_SPARE_LIST=$(B3LP_SPARE_LIST) HANDOFF_DIR=$(B3LP_HANDOFF_DIR) \
		FLOW_DIR=$(B3LP_FLOW_DIR) -o $(B3LP_FLOW_DIR)/eco.odb -o $(B3LP_SPARE_LIST)

# POWER BY UNIT AND DOMAIN
# Sign-off's power report of a level split by class, unit and clock domain, with the flops that
# load rarely on a free-running clock. Release 2.1's is taken from its release run's folder,
# release 2.2's from its closing run.
power_table = python3 flow/power_breakdown.py --signoff $(SIGNOFF_OUT)/$(1) --rtl "$$(ls $(2)/rtl/*.v | sort | tr '\n' ' ')" \
	--units $(B3_UNIT_SIZE) --dphy-mw 9.6 --run $(3) --folder-name "build/signoff/$(1)" --output-prefix $(4)
POWER_RUN_2_1 ?= release-2.1
POWER_RUN_2_2 ?= berkane3-lp-close-1
POWER_RUN_2_3 ?= release-2.3

.PHONY: b3e-power-table b3lp-power-table b3lp-power-table-bad

b3e-power-table: $(B3E_DESIGN)
	$(call power_table,berkane3_eco,$(B3E_SRC),$(POWER_RUN_2_1),runs/power_release_2_1)

# The level's layout is release 2.3's. Release 2.2's tables stay as its run wrote them.
b3lp-power-table: $(B3LP_DESIGN)
	$(call power_table,berkane3_lp,$(B3LP_SRC),$(POWER_RUN_2_3),runs/power_release_2_3)

# The table must fail on a power report with an instance outside every unit and on a report that
# lacks the clock class.
B3LP_POWER_BAD = $(B3LP_DIR)/power_bad
b3lp-power-table-bad: $(B3LP_DESIGN)
	rm -rf $(B3LP_POWER_BAD)
	mkdir -p $(B3LP_POWER_BAD)
	awk -F'\t' 'NR > 1 && !moved && $$1 ~ /^u_core\.u_vst\./ { $$1 = "u_core.u_nowhere.x"; moved = 1 } { print }' OFS='\t' \
		$(SIGNOFF_OUT)/berkane3_lp/power/instances.tsv > $(B3LP_POWER_BAD)/instances.tsv
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['figures']['clock_power_mw']; \
		json.dump(r, open(sys.argv[2], 'w'))" $(SIGNOFF_OUT)/berkane3_lp/report.json $(B3LP_POWER_BAD)/report.json
	if $(call power_table,berkane3_lp,$(B3LP_SRC),bad,$(B3LP_POWER_BAD)/unit) --instances $(B3LP_POWER_BAD)/instances.tsv \
		> $(B3LP_POWER_BAD)/unit.log 2>&1; then echo "power table passed an instance outside every unit"; exit 1; fi
	grep 'u_core.u_nowhere.x' $(B3LP_POWER_BAD)/unit.log
	if $(call power_table,berkane3_lp,$(B3LP_SRC),bad,$(B3LP_POWER_BAD)/class) --report $(B3LP_POWER_BAD)/report.json \
		> $(B3LP_POWER_BAD)/class.log 2>&1; then echo "power table passed a report without its clock class"; exit 1; fi
	grep 'clock_power_mw' $(B3LP_POWER_BAD)/class.log

# CLOCK GATES
# The enables of release 2.2's gates and release 2.1's on the routed layout, with the registers
# behind each gate.
.PHONY: b3lp-gate-report b3lp-gate-report-bad

b3lp-gate-report:
	$(b3lp_make) -o $(B3LP_FLOW_DIR)/eco.odb gate-report

# The report must fail, and name the gate, when a false path leaves the vst table's enable untimed.
B3LP_GATE_BAD = $(B3LP_DIR)/gate_report_bad
b3lp-gate-report-bad:
	mkdir -p $(B3LP_GATE_BAD)
	{ cat constraints/berkane_func.sdc; echo 'set_false_path -to [get_pins u_core.u_vst.u_table_gate.u_cell/GATE]'; } \
		> $(B3LP_GATE_BAD)/func_untimed_gate.sdc
	if $(b3lp_make) -o $(B3LP_FLOW_DIR)/eco.odb gate-report SDC=$(B3LP_GATE_BAD)/func_untimed_gate.sdc \
		GATE_REPORT_DIR=$(B3LP_GATE_BAD) > $(B3LP_GATE_BAD)/make.log 2>&1; then \
		echo "gate report passed an untimed enable"; exit 1; fi
	grep -E '^FAIL  u_core.u_vst.u_table_gate enable unconstrained at slow_1p08V_125C' $(B3LP_GATE_BAD)/gate_report.txt
	grep -E '^FAIL  u_core.u_vst.u_table_gate enable unconstrained at fast_1p32V_m40C' $(B3LP_GATE_BAD)/gate_report.txt
	grep '^gate report: FAIL' $(B3LP_GATE_BAD)/gate_report.txt
	if grep '^FAIL' $(B3LP_GATE_BAD)/gate_report.txt | grep -v 'u_core.u_vst.u_table_gate '; then \
		echo "gate report failed on more than the untimed enable"; exit 1; fi

# Release 2.1's and 2.2's tables side by side, and 2.2's and 2.3's, which must fail when a unit is
# missing from one.
.PHONY: b3lp-power-compare b3lp-power-compare-bad
b3lp-power-compare:
	python3 flow/power_compare.py --before runs/power_release_2_1 --after runs/power_release_2_2 \
		--before-run $(POWER_RUN_2_1) --after-run $(POWER_RUN_2_2) --output runs/power_release_2_1_2_2.rst
	python3 flow/power_compare.py --before runs/power_release_2_2 --after runs/power_release_2_3 \
		--before-run $(POWER_RUN_2_2) --after-run $(POWER_RUN_2_3) --output runs/power_release_2_2_2_3.rst

b3lp-power-compare-bad:
	mkdir -p $(B3LP_POWER_BAD)
	for table in classes domains; do cp runs/power_release_2_2_$$table.csv $(B3LP_POWER_BAD)/compare_$$table.csv; done
	grep -v '^receiver,' runs/power_release_2_2_units.csv > $(B3LP_POWER_BAD)/compare_units.csv
	if python3 flow/power_compare.py --before runs/power_release_2_1 --after $(B3LP_POWER_BAD)/compare \
		--before-run $(POWER_RUN_2_1) --after-run bad --output $(B3LP_POWER_BAD)/compare.rst \
		> $(B3LP_POWER_BAD)/compare.log 2>&1; then echo "power comparison passed a missing unit"; exit 1; fi
	grep 'receiver' $(B3LP_POWER_BAD)/compare.log
