# SPI HELD-ACCESS ECO (release 1.1)
# The change is a patch to a copy of the RTL and testbench, beside which the release's faults are
# rewritten to plant into the copy. The copy is synthesized for the equivalence check, and the layout is the release's routed database with the netlist edit of
# eco/spi_eco.tcl, routed again where it changed.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/spi_held_access.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/berkane_chip.v
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
RELEASE_DB = $(FLOW_DIR)/eco.odb
SIGNOFF_ECO = signoff run signoff/berkane_eco.toml

.PHONY: eco-src eco-synth eco-layout eco-checks eco-ddr-order-check eco-handoff eco-handoff-check-bad function-eco

# PATCHED SOURCES
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) eco/design_copy.py design.json $(wildcard rtl/*.v) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	python3 eco/design_copy.py design.json $(ECO_SRC) > $@
	mkdir -p $(ECO_DIR)/faults
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(ECO_SRC)/\3/#' $$fault > $(ECO_DIR)/faults/$$(basename $$fault); done

# SYNTHESIS OF THE PATCHED COPY
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) constraints/berkane_func.sdc tools/synth.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(ECO_SYNTH_DIR)
	LANES=$(LANES) THREADS=$(THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SYNTH_DIR) \
		SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort)" \
		$(SYNTH) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# LAYOUT
# The GDS, picture and views come from the same rules as the release's, run on the ECO's folder
# by a make of its own, which must not see these rules.
eco-layout: $(ECO_FLOW_DIR)/berkane_chip.gds $(ECO_FLOW_DIR)/chip.png

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

$(ECO_FLOW_DIR)/eco.odb: eco/spi_eco.tcl flow/settings.tcl $(RELEASE_DB)
	mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DB=$(RELEASE_DB) $(PNR) -exit eco/spi_eco.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 \
		|| (tail -20 $(ECO_FLOW_DIR)/eco.log; exit 1)
	grep '^ECO: ' $(ECO_FLOW_DIR)/eco.log | grep -v '^ECO: reroute'

$(ECO_FLOW_DIR)/berkane_chip.gds $(ECO_FLOW_DIR)/chip.png: $(ECO_FLOW_DIR)/eco.odb flow/gds_merge.py flow/fill.py flow/picture.tcl
	rm -f $@
	$(MAKE) -o $(ECO_FLOW_DIR)/eco.odb FLOW_DIR=$(ECO_FLOW_DIR) $@
endif

# SIGN-OFF OF THE FUNCTION
function-eco: $(ECO_DESIGN)
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_eco

# OWN CHECKS ON THE ECO LAYOUT
# The same checks as the release's, on the ECO's database, its sign-off run's current map and
# the patched RTL and testbench. Their bad inputs are run on the release's layout. The floorplan
# check is left out, because the sign-off's frozen check holds pads, pins, outline and every
# placed cell to the release's layout.
ECO_CHECKS = scan-check reset-check ddr-order-check byte-clock-check pad-em-check top-layer-check pad-ring-drc
eco_make = $(MAKE) -o $(ECO_FLOW_DIR)/eco.odb -o $(ECO_FLOW_DIR)/place.odb FLOW_DIR=$(ECO_FLOW_DIR) \
	CHECK_DIR=$(ECO_CHECK_DIR) LAYOUT_DB=$(ECO_FLOW_DIR)/eco.odb CLOCK_DB=$(ECO_FLOW_DIR)/eco.odb \
	IR_DIR=$(SIGNOFF_OUT)/berkane_eco/ir CHECK_DEF=$(ECO_FLOW_DIR)/eco.def \
	CHECK_RTL="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr "\n" " ")" CHECK_BENCH=$(ECO_SRC)/tb/berkane_tb.sv

# The pad ring DRC alone on the level's GDS (checks/checks.mk).
.PHONY: eco-pad-ring-drc
eco-pad-ring-drc:
	$(eco_make) pad-ring-drc

eco-checks: $(ECO_DESIGN) $(ECO_FLOW_DIR)/eco.odb
	$(eco_make) -k $(ECO_CHECKS)

# The faults of the ECO's sign-off plant their bug in the copy itself, so this check takes the copy
# as it stands.
eco-ddr-order-check:
	$(eco_make) ddr-order-check

# HAND-OFF OF THE ECO CHIP
eco-handoff: $(ECO_FLOW_DIR)/berkane_chip.gds $(ECO_FLOW_DIR)/eco.odb
	$(MAKE) -o $(ECO_FLOW_DIR)/eco.odb -o $(ECO_FLOW_DIR)/berkane_chip.gds FLOW_DIR=$(ECO_FLOW_DIR) \
		HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff-chip

eco-handoff-check-bad: $(ECO_FLOW_DIR)/berkane_chip.gds $(ECO_FLOW_DIR)/eco.odb
	$(MAKE) -o $(ECO_FLOW_DIR)/eco.odb -o $(ECO_FLOW_DIR)/berkane_chip.gds FLOW_DIR=$(ECO_FLOW_DIR) \
		HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff-check-bad
