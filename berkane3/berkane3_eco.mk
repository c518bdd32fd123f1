# METAL-ONLY ECO OF THE DERIVATIVE (level berkane3_eco, release 2.1)
# Release 2.0's copy of the RTL and testbench takes one more patch, for an output reset between
# two lines and a frame start while disabled, with the bench runs that show both. Sign-off's bench
# holds twelve runs at most, so the four new runs stand in the level's configuration as a second
# bench of the same top. The layout is
# release 2.0's routed database with the change made on its spare cells and routed in Metal1 to
# Metal5, so the derivative's layout must exist first.
B3E_DIR ?= build/berkane3_eco
B3E_SRC = $(B3E_DIR)/src
B3E_PATCHES = $(B3_PATCHES) berkane3/cut_frames.patch
B3E_DESIGN = $(B3E_DIR)/design.json
B3E_SYNTH_DIR = $(B3E_DIR)/synth
B3E_NETLIST = $(B3E_SYNTH_DIR)/berkane_chip.v
B3E_FLOW_DIR = $(B3E_DIR)/flow
B3E_CHECK_DIR = $(B3E_DIR)/checks
B3E_HANDOFF_DIR = $(B3E_DIR)/handoff
B3_RELEASE_DB = $(B3_FLOW_DIR)/eco.odb
B3_RELEASE_GDS = $(B3_FLOW_DIR)/berkane_chip.gds
SIGNOFF_B3E = signoff run signoff/berkane3_eco.toml

.PHONY: b3e-src b3e-synth b3e-layout b3e-checks b3e-ddr-order-check b3e-handoff b3e-handoff-check-bad \
	b3e-spare-check b3e-spare-check-bad b3e-mask-changes b3e-mask-changes-bad function-berkane3-eco

# PATCHED SOURCES
b3e-src: $(B3E_DESIGN)

$(B3E_DESIGN): $(B3E_PATCHES) eco/design_copy.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv) tb/bench.f
	rm -rf $(B3E_SRC)
	mkdir -p $(B3E_SRC)
	cp -r rtl tb $(B3E_SRC)/
	for patch in $(B3E_PATCHES); do patch -s -d $(B3E_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(B3E_SRC) > $@
	mkdir -p $(B3E_DIR)/faults
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(B3E_SRC)/\3/#' $$fault > $(B3E_DIR)/faults/$$(basename $$fault); done

# SYNTHESIS OF THE PATCHED COPY
# The netlist that the edited layout must equal; the layout does not come from it.
b3e-synth: $(B3E_NETLIST)

$(B3E_NETLIST): $(B3E_DESIGN) constraints/berkane_func.sdc tools/synth.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(B3E_SYNTH_DIR)
	LANES=$(B3_LANES) THREADS=$(THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(B3E_SYNTH_DIR) \
		SYNTH_STAGES=$(B3E_SYNTH_DIR)/stages RTL_FILES="$$(ls $(B3E_SRC)/rtl/*.v | sort)" \
		$(SYNTH) tools/synth.tcl > $(B3E_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(B3E_SYNTH_DIR)/synth.log; exit 1)

# LAYOUT
# The GDS and picture come from the release's rules, run on the ECO's folder by a make of its own
# with the derivative's fill options.
b3e_make = $(MAKE) -o $(B3E_FLOW_DIR)/eco.odb FLOW_DIR=$(B3E_FLOW_DIR) FILL_OPTIONS="$(B3_FILL_OPTIONS)" \
	FLOW_VARIANT=$(B3_SETTINGS) LANES=$(B3_LANES) SYNTH_DIR=$(B3E_SYNTH_DIR) NETLIST=$(B3E_NETLIST)

b3e-layout: $(B3E_FLOW_DIR)/berkane_chip.gds $(B3E_FLOW_DIR)/chip.png

# The stage rules of the release's flow are the sub-makes' own, so these stand only at the top.
ifeq ($(FLOW_DIR),build/flow)

$(B3_RELEASE_DB): | $(B3_NETLIST)
	$(b3_make) $(B3_RELEASE_DB)

$(B3_RELEASE_GDS): | $(B3_NETLIST)
	$(MAKE) b3-layout

$(B3E_FLOW_DIR)/eco.v: $(B3E_FLOW_DIR)/eco.odb

$(B3E_FLOW_DIR)/eco.odb: berkane3/cut_frames_eco.tcl flow/settings.tcl $(B3_RELEASE_DB)
	mkdir -p $(B3E_FLOW_DIR)
	FLOW_DIR=$(B3E_FLOW_DIR) ECO_START_DB=$(B3_RELEASE_DB) $(PNR) -exit berkane3/cut_frames_eco.tcl \
		> $(B3E_FLOW_DIR)/eco.log 2>&1 || (tail -20 $(B3E_FLOW_DIR)/eco.log; exit 1)
	grep '^ECO: ' $(B3E_FLOW_DIR)/eco.log | grep -v '^ECO: reroute'

$(B3E_FLOW_DIR)/berkane_chip.gds $(B3E_FLOW_DIR)/chip.png: $(B3E_FLOW_DIR)/eco.odb flow/gds_merge.py flow/fill.py flow/picture.tcl
	rm -f $@
	$(b3e_make) $@
endif

# The edited netlist, spare cells and scan included, against release 2.1's RTL.
.PHONY: b3e-equiv b3e-equiv-bad
b3e-equiv: $(B3E_FLOW_DIR)/eco.odb $(B3E_NETLIST)
	$(b3e_make) -o $(B3E_FLOW_DIR)/eco.v equiv-eco RTL_FILES="$$(ls $(B3E_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# The same netlist against release 2.0's RTL, which it must not equal.
b3e-equiv-bad: $(B3E_FLOW_DIR)/eco.odb $(B3_NETLIST)
	if $(b3e_make) -o $(B3E_FLOW_DIR)/eco.v equiv-eco EQUIV_ECO_DIR=$(B3E_FLOW_DIR)/equiv_bad \
		RTL_FILES="$$(ls $(B3_SRC)/rtl/*.v | sort | tr '\n' ' ')" > $(B3E_FLOW_DIR)/equiv_bad.log 2>&1; then \
		echo "the edited netlist passed as release 2.0's RTL"; exit 1; fi
	grep -i 'verdict' $(B3E_FLOW_DIR)/equiv_bad.log

# SIGN-OFF OF THE FUNCTION
function-berkane3-eco: $(B3E_DESIGN)
	$(SIGNOFF_B3E) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_berkane3_eco

# OWN CHECKS ON THE ECO LAYOUT
# The derivative's checks on the edited database, its sign-off run's current map and the patched
# RTL and testbench. The floorplan check is left out, because the sign-off's frozen check holds
# pads, pins, outline and every placed cell to release 2.0.
B3E_CHECKS = scan-check reset-check ddr-order-check byte-clock-check pad-em-check top-layer-check pad-ring-drc
b3e_check_make = $(b3e_make) -o $(B3E_FLOW_DIR)/place.odb CHECK_DIR=$(B3E_CHECK_DIR) \
	LAYOUT_DB=$(B3E_FLOW_DIR)/eco.odb CLOCK_DB=$(B3E_FLOW_DIR)/eco.odb IR_DIR=$(SIGNOFF_OUT)/berkane3_eco/ir \
	CHECK_DEF=$(B3E_FLOW_DIR)/eco.def CHECK_RTL="$$(ls $(B3E_SRC)/rtl/*.v | sort | tr "\n" " ")" \
	CHECK_BENCH=$(B3E_SRC)/tb/berkane_tb.sv

# The pad ring DRC alone on the level's GDS (checks/checks.mk).
.PHONY: b3e-pad-ring-drc
b3e-pad-ring-drc:
	$(b3e_check_make) pad-ring-drc

b3e-checks: $(B3E_DESIGN) $(B3E_FLOW_DIR)/eco.odb
	$(b3e_check_make) -k $(B3E_CHECKS)

# The faults plant their bug in the copy itself, so this check takes the copy as it stands.
b3e-ddr-order-check:
	$(b3e_check_make) ddr-order-check

# MASK CHANGES
# Every GDS layer and datatype of release 2.0 and 2.1 compared by XOR. Only Metal1 to Metal5 and
# Via1 to Via4 may differ. The bad input moves one Activ shape of a filler cell in release 2.1's GDS.
B3E_MASK_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
B3E_MASK_CHANGES = $(B3E_HANDOFF_DIR)/mask_changes.csv
mask_changes = $(PYTHON_EXE) handoff/mask_changes.py --old $(B3_RELEASE_GDS) --new $(1) --top berkane_chip \
	--allowed $(B3E_MASK_LAYERS) --jobs 4 --output $(2)

b3e-mask-changes: $(B3E_FLOW_DIR)/berkane_chip.gds
	mkdir -p $(B3E_HANDOFF_DIR)
	$(call mask_changes,$(B3E_FLOW_DIR)/berkane_chip.gds,$(B3E_MASK_CHANGES)) > $(B3E_HANDOFF_DIR)/mask_changes.log 2>&1; \
		status=$$?; grep -E '^(FAIL|mask changes)' $(B3E_HANDOFF_DIR)/mask_changes.log; exit $$status

b3e-mask-changes-bad: $(B3E_FLOW_DIR)/berkane_chip.gds
	mkdir -p $(B3E_HANDOFF_DIR)/bad
	$(PYTHON_EXE) handoff/move_shape.py --input $(B3E_FLOW_DIR)/berkane_chip.gds --layer 1/0 --cell sg13g2_fill_8 \
		--output $(B3E_HANDOFF_DIR)/bad/berkane_chip.gds > $(B3E_HANDOFF_DIR)/bad/move_shape.log 2>&1
	if $(call mask_changes,$(B3E_HANDOFF_DIR)/bad/berkane_chip.gds,$(B3E_HANDOFF_DIR)/bad/mask_changes.csv) \
		> $(B3E_HANDOFF_DIR)/bad/mask_changes.log 2>&1; then echo "mask change list passed a moved Activ shape"; exit 1; fi
	grep -E '^FAIL' $(B3E_HANDOFF_DIR)/bad/mask_changes.log
	grep -q -E '^FAIL.*Activ' $(B3E_HANDOFF_DIR)/bad/mask_changes.log

# HAND-OFF
# Release 2.0's views and read-backs on the edited database, a spare list that marks the spares
# taken into use, and the mask change list. Release 2.0's views stay in their own folder.
B3E_SPARE_LIST = $(B3E_HANDOFF_DIR)/spare_cells.csv
b3e_handoff_make = $(b3e_make) -o $(B3E_FLOW_DIR)/berkane_chip.gds HANDOFF_DIR=$(B3E_HANDOFF_DIR)

b3e-handoff: $(B3E_FLOW_DIR)/berkane_chip.gds $(B3E_FLOW_DIR)/eco.odb $(B3_RELEASE_GDS)
	rm -rf $(B3E_HANDOFF_DIR)
	$(b3e_handoff_make) handoff-chip b3e-spare-check
	$(MAKE) b3e-mask-changes

b3e-handoff-check-bad: $(B3E_FLOW_DIR)/berkane_chip.gds $(B3E_FLOW_DIR)/eco.odb $(B3_RELEASE_GDS)
	$(b3e_handoff_make) handoff-check-bad b3e-spare-check-bad
	$(MAKE) b3e-mask-changes-bad

$(B3E_SPARE_LIST): handoff/spare_list.tcl $(B3E_FLOW_DIR)/eco.odb
	mkdir -p $(B3E_HANDOFF_DIR)
	FLOW_DIR=$(B3E_FLOW_DIR) HANDOFF_DIR=$(B3E_HANDOFF_DIR) SPARE_STATE=1 $(PNR) -exit handoff/spare_list.tcl \
		> $(B3E_HANDOFF_DIR)/spare_list.log 2>&1 || (tail -20 $(B3E_HANDOFF_DIR)/spare_list.log; exit 1)
	grep '^spare list' $(B3E_HANDOFF_DIR)/spare_list.log

# The spare targets run in the make of b3e_handoff_make, whose HANDOFF_DIR is release 2.1's.
b3e-spare-check: $(B3E_SPARE_LIST)
	$(call handoff_check,,check_spares,spares); $(call handoff_result,spares,spares)

# The list with the first spare in use marked free.
b3e-spare-check-bad: $(B3E_SPARE_LIST)
	mkdir -p $(HANDOFF_BAD_DIR)
	awk -F, '!freed && $$9 == "taken" { $$9 = "free"; freed = 1 } { print }' OFS=, $(B3E_SPARE_LIST) \
		> $(HANDOFF_BAD_DIR)/spare_cells.csv
	$(call handoff_must_fail,$(call handoff_check,CHECK_SPARES=$(HANDOFF_BAD_DIR)/spare_cells.csv,check_spares,spares_bad),spares,spares_bad,spare_[0-9]+_[a-z_0-9]+ free. the layout.s taken)
