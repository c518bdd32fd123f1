FLOW_DIR ?= build/flow
NETLIST ?= build/synth/berkane_chip.v
DPHY_LEF ?= views/dphy_rx/dphy_rx.lef
DPHY_LIB ?= views/dphy_rx/dphy_rx_slow_1p08V_125C.lib
DPHY_FAST_LIB ?= views/dphy_rx/dphy_rx_fast_1p32V_m40C.lib
SDC ?= constraints/berkane_func.sdc
FLOW_HOOKS ?=
OPENROAD ?= openroad
export FLOW_DIR NETLIST DPHY_LEF DPHY_LIB DPHY_FAST_LIB SDC FLOW_HOOKS

FLOW_VARIANT ?=
export FLOW_VARIANT
FLOW_SETTINGS = flow/settings.tcl $(FLOW_VARIANT)

.PHONY: window-report floorplan macros scan_swap pdn global_place scan_stitch place cts route eco gds picture chip-picture floorplan-check floorplan-check-bad

floorplan: $(FLOW_DIR)/floorplan.odb
macros: $(FLOW_DIR)/macros.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb

# STAGES
# Each stage reads the database of the one before and writes its own, so a run restarts from
# the stage whose script changed.
define stage
	mkdir -p $(FLOW_DIR)
	$(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl $(FLOW_SETTINGS) $(NETLIST) $(DPHY_LEF) $(DPHY_LIB)
	$(call stage,floorplan)

$(FLOW_DIR)/macros.odb: flow/macros.tcl $(FLOW_DIR)/floorplan.odb
	$(call stage,macros)

$(FLOW_DIR)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/macros.odb
	$(call stage,scan_swap)

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl $(FLOW_DIR)/scan_swap.odb
	$(call stage,pdn)

$(FLOW_DIR)/global_place.odb: flow/global_place.tcl flow/spare_cells.tcl $(FLOW_DIR)/pdn.odb
	$(call stage,global_place)

$(FLOW_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/global_place.odb
	$(call stage,scan_stitch)

$(FLOW_DIR)/place.odb: flow/place.tcl $(FLOW_DIR)/scan_stitch.odb $(SDC)
	$(call stage,place)

$(FLOW_DIR)/cts.odb: flow/cts.tcl $(FLOW_DIR)/place.odb $(SDC) $(DPHY_FAST_LIB)
	$(call stage,cts)

$(FLOW_DIR)/route.odb: flow/route.tcl $(FLOW_DIR)/cts.odb
	$(call stage,route)

$(FLOW_DIR)/eco.odb: flow/eco.tcl flow/pad_vias.tcl $(FLOW_DIR)/route.odb
	$(call stage,eco)

# CHIP GDS
# The routed DEF is merged with the kit's cell, pad and SRAM layouts and the project's bond pad, then
# the kit's own scripts add the seal ring and the TopMetal fill. The rest of the fill comes from
# flow/fill.py: the kit's Activ and poly fill does not end on a die of this size, and its metal fill
# leaves Metal2 under the global minimum once the PHY is kept free. The seal ring cell takes its
# width along y, so the die's height goes in as its width.
KLAYOUT ?= klayout
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
BONDPAD_VIEWS = views/bondpad/berkane_bondpad_70.lef views/bondpad/berkane_bondpad_70.gds
# Options of flow/fill.py for a variant's layout; the releases use none.
FILL_OPTIONS ?=
die_size = $(shell awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit }' $(1))

gds: $(FLOW_DIR)/berkane_chip.gds
$(FLOW_DIR)/berkane_chip.gds: flow/gds_merge.py flow/fill.py $(BONDPAD_VIEWS) $(FLOW_DIR)/eco.odb
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/eco.def -rd output=$(FLOW_DIR)/merged.gds \
		> $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$(word 2,$(call die_size,$(FLOW_DIR)/eco.def)) -rd height=$(word 1,$(call die_size,$(FLOW_DIR)/eco.def)) \
		-rd input=$(FLOW_DIR)/merged.gds -rd output=$(FLOW_DIR)/sealed.gds >> $(FLOW_DIR)/gds.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(FLOW_DIR)/topmetal_filled.gds \
		$(FLOW_DIR)/sealed.gds >> $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	$(KLAYOUT) -zz -r flow/fill.py -rd input=$(FLOW_DIR)/topmetal_filled.gds -rd output=$@ $(FILL_OPTIONS) \
		>> $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	rm -f $(FLOW_DIR)/merged.gds $(FLOW_DIR)/sealed.gds $(FLOW_DIR)/topmetal_filled.gds

# The routed chip's picture is drawn from the final DEF like the placed one.
chip-picture: $(FLOW_DIR)/chip.png
$(FLOW_DIR)/chip.png: flow/picture.tcl $(FLOW_DIR)/eco.odb
	PICTURE_DEF=$(FLOW_DIR)/eco.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/chip_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/chip_picture.log; exit 1)

# The picture is drawn by OpenROAD from the DEF, because it cannot read the router's database.
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: flow/picture.tcl $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# CHECKS
floorplan-check: $(FLOW_DIR)/place.odb
	$(OPENROAD) -no_init -exit checks/floorplan_check.tcl > $(FLOW_DIR)/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL)|^floorplan check|^Error' $(FLOW_DIR)/floorplan_check.log; exit $$status

# The check must fail, and name the strip, on a layout whose first SRAM is moved 60 um east, and
# name both pads on one whose irq and scan_out[0] pads have changed places across two edges.
floorplan-check-bad: $(FLOW_DIR)/place.odb
	awk '!moved && /RM_IHPSG13_1P_512x64/ && /\( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " x + 60000 " "); moved = 1 } { print }' \
		$(FLOW_DIR)/place.def > $(FLOW_DIR)/place_moved_sram.def
	if CHECK_DEF=$(FLOW_DIR)/place_moved_sram.def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
		> $(FLOW_DIR)/floorplan_check_bad.log 2>&1; then \
		echo "floorplan check passed a moved SRAM"; exit 1; fi
	grep -E '^FAIL.*(sram|row [1-4])' $(FLOW_DIR)/floorplan_check_bad.log
	awk 'NR == FNR { if ($$2 == "u_pad_irq" || $$2 == "u_pad_scan_out_0") place[$$2] = substr($$0, index($$0, "(")); next } \
		$$2 == "u_pad_irq" { sub(/\(.*/, place["u_pad_scan_out_0"]) } \
		$$2 == "u_pad_scan_out_0" { sub(/\(.*/, place["u_pad_irq"]) } { print }' \
		$(FLOW_DIR)/place.def $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_swapped_pads.def
	if CHECK_DEF=$(FLOW_DIR)/place_swapped_pads.def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
		> $(FLOW_DIR)/floorplan_check_pads_bad.log 2>&1; then \
		echo "floorplan check passed swapped pads"; exit 1; fi
	grep -E '^FAIL.*edge pad' $(FLOW_DIR)/floorplan_check_pads_bad.log
	grep -q -E '^FAIL  north edge pad 11 is scan_out\[0\]' $(FLOW_DIR)/floorplan_check_pads_bad.log
	grep -q -E '^FAIL  west edge pad 12 is irq' $(FLOW_DIR)/floorplan_check_pads_bad.log

# The video pins' output window at one corner on the final layout, with the paths behind it.
WINDOW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
window-report: $(FLOW_DIR)/eco.odb
	for corner in $(WINDOW_CORNERS); do \
		CORNER=$$corner $(PNR) -exit flow/window_report.tcl > $(FLOW_DIR)/window_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/window_$$corner.log; exit 1; }; \
		grep '^window ' $(FLOW_DIR)/window_$$corner.log; done

# Every clock gate's enable, setup at the slow corner and hold at the fast one, with the registers
# behind each gate. The fast session runs first, and the slow one adds its hold slacks to the table.
# GATE_SPEF_DIR may name a folder of SPEF files named by corner, in place of the flow's own.
GATE_REPORT_DIR ?= $(FLOW_DIR)
GATE_SPEF_DIR ?=
gate_report_session = CORNER=$(1) GATE_REPORT_DIR=$(GATE_REPORT_DIR) GATE_SPEF_DIR=$(GATE_SPEF_DIR) \
	$(PNR) -exit flow/gate_report.tcl > $(GATE_REPORT_DIR)/gate_report_$(2).log 2>&1

.PHONY: gate-report
gate-report: $(FLOW_DIR)/eco.odb
	mkdir -p $(GATE_REPORT_DIR)
	rm -f $(GATE_REPORT_DIR)/gate_report_fast.tsv $(GATE_REPORT_DIR)/gate_report.txt
	$(call gate_report_session,fast_1p32V_m40C,fast) || { tail -20 $(GATE_REPORT_DIR)/gate_report_fast.log; exit 1; }
	$(call gate_report_session,slow_1p08V_125C,slow); status=$$?; \
		cat $(GATE_REPORT_DIR)/gate_report.txt 2> /dev/null || tail -20 $(GATE_REPORT_DIR)/gate_report_slow.log; \
		[ $$status -eq 0 ] && grep -q '^gate report: passed$$' $(GATE_REPORT_DIR)/gate_report.txt
