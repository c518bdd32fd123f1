# THREE-LANE DERIVATIVE (level berkane3)
# Release 1.1's function at three lanes: a copy of the RTL and testbench with the held-access
# patch, and the lane count as the top's default, since the sign-off bench may not override a
# parameter. The layout is a full flow in its own folder, run by a make of its own on the
# release's stage rules with the derivative's settings file on top of the release's.
B3_DIR ?= build/berkane3
B3_LANES = 3
B3_SRC = $(B3_DIR)/src
B3_PATCHES = eco/spi_held_access.patch berkane3/lanes.patch
B3_DESIGN = $(B3_DIR)/design.json
B3_SYNTH_DIR = $(B3_DIR)/synth
B3_NETLIST = $(B3_SYNTH_DIR)/berkane_chip.v
B3_FLOW_DIR = $(B3_DIR)/flow
B3_CHECK_DIR = $(B3_DIR)/checks
B3_SETTINGS = flow/berkane3.tcl
# Metal2's window at (800, 800) stays under its 25% minimum after one round of free-form fill.
B3_FILL_OPTIONS = -rd free_rounds=2
SIGNOFF_B3 = signoff run signoff/berkane3.toml

.PHONY: b3-src b3-synth b3-synth-units b3-unit-size b3-place b3-layout b3-early b3-equiv-place b3-window-report b3-checks b3-checks-bad b3-ddr-order-check function-berkane3

# PATCHED SOURCES
b3-src: $(B3_DESIGN)

$(B3_DESIGN): $(B3_PATCHES) eco/design_copy.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/bench.f
	rm -rf $(B3_SRC)
	mkdir -p $(B3_SRC)
	cp -r rtl tb $(B3_SRC)/
	for patch in $(B3_PATCHES); do patch -s -d $(B3_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(B3_SRC) > $@
	mkdir -p $(B3_DIR)/faults
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(B3_SRC)/\3/#' $$fault > $(B3_DIR)/faults/$$(basename $$fault); done

# SYNTHESIS
b3-synth: $(B3_NETLIST)

$(B3_NETLIST): $(B3_DESIGN) constraints/berkane_func.sdc tools/synth.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(B3_SYNTH_DIR)
	LANES=$(B3_LANES) THREADS=$(THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(B3_SYNTH_DIR) \
		SYNTH_STAGES=$(B3_SYNTH_DIR)/stages RTL_FILES="$$(ls $(B3_SRC)/rtl/*.v | sort)" \
		$(SYNTH) tools/synth.tcl > $(B3_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(B3_SYNTH_DIR)/synth.log; exit 1)

# SIZE BY UNIT
# The synthesis above with the hierarchy kept, and its cells and flops by unit for the plan's size.
B3_UNITS_DIR ?= build/size
B3_UNIT_SIZE = runs/unit_size_b3.csv

b3-synth-units: $(B3_DESIGN)
	$(MAKE) synth-units LANES=$(B3_LANES) UNITS_DIR=$(B3_UNITS_DIR) UNITS_RTL="$$(ls $(B3_SRC)/rtl/*.v | sort | tr '\n' ' ')"

b3-unit-size: b3-synth-units
	python3 flow/unit_size.py --lanes $(B3_LANES) --made-by "make b3-unit-size" \
		--output $(B3_UNIT_SIZE) $(B3_UNITS_DIR)/units.tsv

# LAYOUT
b3_make = $(MAKE) -o $(B3_NETLIST) FLOW_DIR=$(B3_FLOW_DIR) NETLIST=$(B3_NETLIST) FLOW_VARIANT=$(B3_SETTINGS) \
	FILL_OPTIONS="$(B3_FILL_OPTIONS)" LANES=$(B3_LANES) SYNTH_DIR=$(B3_SYNTH_DIR) RTL_FILES="$$(ls $(B3_SRC)/rtl/*.v | sort | tr '\n' ' ')"

b3-place: $(B3_NETLIST)
	$(b3_make) $(B3_FLOW_DIR)/place.odb

b3-layout: $(B3_NETLIST)
	$(b3_make) $(B3_FLOW_DIR)/berkane_chip.gds $(B3_FLOW_DIR)/chip.png

b3-early: $(B3_NETLIST)
	$(b3_make) $(B3_FLOW_DIR)/place.odb
	$(SIGNOFF_B3) --early $(B3_FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early_b3

# The placed netlist, spare cells and scan included, against the derivative's RTL at three lanes.
b3-equiv-place: $(B3_NETLIST)
	$(b3_make) equiv-place

# The video pins' output window on the derivative's layout, per corner and per clk_host edge; read
# with flow/window_budget.py --edges berkane3=$(B3_FLOW_DIR).
b3-window-report:
	$(b3_make) -o $(B3_FLOW_DIR)/eco.odb window-report WINDOW_EDGES=1

# SIGN-OFF OF THE FUNCTION
function-berkane3: $(B3_DESIGN)
	$(SIGNOFF_B3) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_berkane3

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# The release's checks on the derivative's database, its sign-off run's current map and the
# derivative's RTL and testbench, with the floorplan check held to the derivative's outline.
B3_CHECKS = floorplan-check scan-check reset-check ddr-order-check byte-clock-check pad-em-check top-layer-check pad-ring-drc
b3_check_make = $(b3_make) -o $(B3_FLOW_DIR)/eco.odb -o $(B3_FLOW_DIR)/place.odb CHECK_DIR=$(B3_CHECK_DIR) \
	LAYOUT_DB=$(B3_FLOW_DIR)/eco.odb CLOCK_DB=$(B3_FLOW_DIR)/eco.odb IR_DIR=$(SIGNOFF_OUT)/berkane3/ir \
	CHECK_RTL="$$(ls $(B3_SRC)/rtl/*.v | sort | tr "\n" " ")" CHECK_BENCH=$(B3_SRC)/tb/berkane_tb.sv

# The pad ring DRC alone on the level's GDS (checks/checks.mk).
.PHONY: b3-pad-ring-drc
b3-pad-ring-drc:
	$(b3_check_make) pad-ring-drc

b3-checks: $(B3_DESIGN)
	$(b3_check_make) -k $(B3_CHECKS)

b3-checks-bad: $(B3_DESIGN)
	$(b3_check_make) -k checks-bad

# The faults plant their bug in the copy itself, so this check takes the copy as it stands.
b3-ddr-order-check:
	$(b3_check_make) ddr-order-check

# HAND-OFF
# The release's views and read-backs on the derivative's routed database, with the list of its
# spare cells beside them. The layout's files are taken as they stand (make -o), so the folder is
# cleared first: views that a make -o keeps would outlive a new layout.
B3_HANDOFF_DIR = $(B3_DIR)/handoff
B3_SPARE_LIST = $(B3_HANDOFF_DIR)/spare_cells.csv
b3_handoff_make = $(b3_make) -o $(B3_FLOW_DIR)/eco.odb -o $(B3_FLOW_DIR)/berkane_chip.gds HANDOFF_DIR=$(B3_HANDOFF_DIR)

.PHONY: b3-handoff b3-handoff-check-bad b3-spare-check b3-spare-check-bad

b3-handoff: $(B3_FLOW_DIR)/berkane_chip.gds $(B3_FLOW_DIR)/eco.odb
	rm -rf $(B3_HANDOFF_DIR)
	$(b3_handoff_make) handoff-chip b3-spare-check

b3-handoff-check-bad: $(B3_FLOW_DIR)/berkane_chip.gds $(B3_FLOW_DIR)/eco.odb
	$(b3_handoff_make) handoff-check-bad b3-spare-check-bad

$(B3_SPARE_LIST): handoff/spare_list.tcl $(B3_FLOW_DIR)/eco.odb
	mkdir -p $(B3_HANDOFF_DIR)
	FLOW_DIR=$(B3_FLOW_DIR) HANDOFF_DIR=$(B3_HANDOFF_DIR) $(PNR) -exit handoff/spare_list.tcl \
		> $(B3_HANDOFF_DIR)/spare_list.log 2>&1 || (tail -20 $(B3_HANDOFF_DIR)/spare_list.log; exit 1)
	grep '^spare list' $(B3_HANDOFF_DIR)/spare_list.log

# The spare targets run in the make of b3_handoff_make, whose HANDOFF_DIR is the derivative's.
b3-spare-check: $(B3_SPARE_LIST)
	$(call handoff_check,,check_spares,spares); $(call handoff_result,spares,spares)

# The list without the first spare flop and with another cell 10 um east of its place, and the
# netlist without physical cells with the first spare inverter renamed.
b3-spare-check-bad: $(B3_SPARE_LIST) handoff-views
	mkdir -p $(HANDOFF_BAD_DIR)
	awk -F, '!cut && $$2 ~ /_flop$$/ { cut = 1; next } \
		!moved && $$2 ~ /_mux$$/ { $$4 += 10; moved = 1 } { print }' OFS=, $(B3_SPARE_LIST) \
		> $(HANDOFF_BAD_DIR)/spare_cells.csv
	$(call handoff_must_fail,$(call handoff_check,CHECK_SPARES=$(HANDOFF_BAD_DIR)/spare_cells.csv,check_spares,spares_bad),spares,spares_bad,not listed: spare_[0-9]+_flop)
	grep -q -E '^FAIL.*spare_[0-9]+_mux at' $(HANDOFF_CHECK_DIR)/spares_bad.log
	awk '!renamed && match($$0, / spare_[0-9]+_inv \(/) { $$0 = substr($$0, 1, RSTART) "renamed_" substr($$0, RSTART + 1); \
		renamed = 1 } { print }' \
		$(CHIP).v > $(HANDOFF_BAD_DIR)/berkane_chip.v
	$(call handoff_must_fail,$(call handoff_check,CHECK_NETLIST=$(HANDOFF_BAD_DIR)/berkane_chip.v CHECK_PHYSICAL=0,check_netlist,netlist_spare_bad),netlist,netlist_spare_bad,not in the netlist under their names: spare_[0-9]+_inv)
