LANES ?= 2
THREADS ?= 4
export LANES THREADS

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include berkane3/berkane3.mk
include berkane3/berkane3_eco.mk
include berkane3/berkane3_lp.mk
include berkane3/berkane3_lp_equiv.mk

SIGNOFF = signoff run signoff/berkane.toml
SIGNOFF_OUT = build/signoff
# --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_OPTIONS ?=

.PHONY: all ci cases cases-check model-test function early signoff handoff handoff-chip handoff-views handoff-check handoff-check-bad clean

all: place picture

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 tests/gen_cases.py

# The committed cases must be what the generator writes now.
cases-check:
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# SIGN-OFF
# Function needs only the sources: lock, design.json, every bench run, coverage and the mutants.
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/place.def
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early

# The whole sign-off of the three levels: release 1.0's layout from a clean checkout to GDS, the
# ECO of release 1.1 on that routed database and the derivative's own layout, the flows side by
# side, then the sign-off command on each level, then the project's own checks on each layout,
# whose pad check reads its level's current map. Every check runs even where an earlier one
# fails; the target fails if any did. The levels' runs go one after the other, because a run holds
# about 27 GB while its DRC starts. With --record each run renews its own level's rows of
# runs/signoff.csv. SIGNOFF_LEVELS narrows it to some levels, with only their layouts and checks:
# the three levels take longer than a working session (README, Use).
SIGNOFF_LEVELS = berkane3_lp berkane3_eco berkane3 berkane_eco berkane
signoff_command = $(if $(filter berkane,$(1)),$(SIGNOFF),$(if $(filter berkane_eco,$(1)),$(SIGNOFF_ECO),$(if $(filter berkane3_eco,$(1)),$(SIGNOFF_B3E),$(if $(filter berkane3_lp,$(1)),$(SIGNOFF_B3LP),$(SIGNOFF_B3)))))
signoff_level = $(call signoff_command,$(1)) -j 12 $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/$(1) \
	> $(SIGNOFF_OUT)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).exit
signoff_layouts = $(if $(filter berkane berkane_eco,$(SIGNOFF_LEVELS)),release-layouts) \
	$(if $(filter berkane3_eco,$(SIGNOFF_LEVELS)),b3e-layout $(B3E_NETLIST),$(if $(filter berkane3,$(SIGNOFF_LEVELS)),b3-layout)) \
	$(if $(filter berkane3_lp,$(SIGNOFF_LEVELS)),b3lp-layout)

.PHONY: layouts release-layouts
layouts:
	$(MAKE) -j 2 release-layouts b3-layout

release-layouts: $(FLOW_DIR)/berkane_chip.gds $(FLOW_DIR)/chip.png $(SYNTH_NETLIST) $(ECO_NETLIST) eco-layout

signoff:
	[ -n "$(strip $(SIGNOFF_LEVELS))" ] || { echo "no sign-off level given"; exit 1; }
	for level in $(SIGNOFF_LEVELS); do case $$level in berkane|berkane_eco|berkane3|berkane3_eco|berkane3_lp) ;; \
		*) echo "no sign-off level $$level"; exit 1;; esac; done
	$(MAKE) -j 2 $(signoff_layouts)
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_LEVELS:%=$(SIGNOFF_OUT)/%.exit) $(SIGNOFF_LEVELS:%=$(SIGNOFF_OUT)/%_checks.exit)
	for level in $(SIGNOFF_LEVELS); do \
		case $$level in \
			berkane) $(call signoff_level,berkane);; \
			berkane_eco) $(call signoff_level,berkane_eco);; \
			berkane3) $(call signoff_level,berkane3);; \
			berkane3_eco) $(call signoff_level,berkane3_eco);; \
			berkane3_lp) $(call signoff_level,berkane3_lp);; \
		esac; \
		grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_OUT)/$$level.log; done
	for level in $(SIGNOFF_LEVELS); do \
		case $$level in \
			berkane) $(MAKE) -k checks checks-bad;; \
			berkane_eco) $(MAKE) -k eco-checks;; \
			berkane3) $(MAKE) -k b3-checks b3-checks-bad;; \
			berkane3_eco) $(MAKE) -k b3e-checks;; \
			berkane3_lp) $(MAKE) -k b3lp-checks b3lp-checks-bad b3lp-abort-check;; \
		esac; echo $$? > $(SIGNOFF_OUT)/$${level}_checks.exit; done
	for level in $(SIGNOFF_LEVELS); do \
		for result in $$level $${level}_checks; do [ "$$(cat $(SIGNOFF_OUT)/$$result.exit)" = 0 ] || exit 1; done; done

# HAND-OFF
# The views of the routed chip for its users, each written from the flow's final database and read
# back by the tool that takes it.
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
CHIP = $(HANDOFF_DIR)/berkane_chip
HANDOFF_LAYOUT_VIEWS = $(CHIP).lef $(CHIP).v $(CHIP)_physical.v $(HANDOFF_CORNERS:%=$(CHIP)_%.spef)
HANDOFF_VIEWS = $(CHIP).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CORNERS:%=$(CHIP)_%.lib) $(HANDOFF_MODES:%=$(CHIP)_%.sdc) \
	$(HANDOFF_DIR)/pads.csv
handoff_script = mkdir -p $(HANDOFF_DIR) && HANDOFF_DIR=$(HANDOFF_DIR) $(1) $(PNR) -exit handoff/$(2).tcl \
	> $(HANDOFF_DIR)/$(3).log 2>&1 || (tail -20 $(HANDOFF_DIR)/$(3).log; exit 1)

# make handoff writes every view of release 1.1's chip and reads each back; handoff-chip does the
# same for the layout in FLOW_DIR, release 1.0's by default.
handoff: eco-handoff

handoff-chip: handoff-check

handoff-views: $(HANDOFF_VIEWS)

$(CHIP).gds: $(FLOW_DIR)/berkane_chip.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_LAYOUT_VIEWS) &: handoff/layout_views.tcl handoff/common.tcl $(FLOW_DIR)/eco.odb
	$(call handoff_script,,layout_views,layout_views)

# Each corner's model is written in a session of its own. With several corners loaded the fast
# model took the slow corner's minimum periods (7.83 ns for 3.25 ns on clk_core).
$(CHIP)_%.lib: handoff/timing_model.tcl handoff/common.tcl $(CHIP)_%.spef $(SDC)
	$(call handoff_script,HANDOFF_CORNER=$*,timing_model,timing_model_$*)

$(CHIP)_%.sdc: handoff/mode_sdc.tcl handoff/common.tcl $(FLOW_DIR)/eco.odb constraints/berkane_%.sdc
	$(call handoff_script,HANDOFF_MODE=$*,mode_sdc,mode_sdc_$*)

$(HANDOFF_DIR)/pads.csv: handoff/pad_list.tcl $(FLOW_DIR)/eco.odb
	$(call handoff_script,,pad_list,pad_list)

# Each read-back prints its pass and FAIL lines, and only its closing "passed" line passes it.
handoff_check = mkdir -p $(HANDOFF_CHECK_DIR) && HANDOFF_DIR=$(HANDOFF_DIR) $(1) $(PNR) -exit handoff/$(2).tcl \
	> $(HANDOFF_CHECK_DIR)/$(3).log 2>&1
handoff_result = status=$$?; grep -E '^(pass|FAIL|      )|^[A-Za-z]+ check|^Error|^(slow|typ|fast): ' $(HANDOFF_CHECK_DIR)/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^$(2) check: passed' $(HANDOFF_CHECK_DIR)/$(1).log
gds_check = mkdir -p $(HANDOFF_CHECK_DIR) && $(KLAYOUT) -zz -r handoff/check_gds.py -rd gds=$(1) -rd def_file=$(FLOW_DIR)/eco.def \
	> $(HANDOFF_CHECK_DIR)/$(2).log 2>&1

handoff-check: handoff-views
	$(call handoff_check,,check_lef,lef); $(call handoff_result,lef,LEF)
	$(call handoff_check,,check_netlist,netlist_physical); $(call handoff_result,netlist_physical,netlist)
	$(call handoff_check,CHECK_NETLIST=$(CHIP).v CHECK_PHYSICAL=0,check_netlist,netlist); $(call handoff_result,netlist,netlist)
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_check,HANDOFF_CORNER=$$corner,check_timing,timing_$$corner); \
		$(call handoff_result,timing_$$corner,timing) || exit 1; done
	$(call handoff_check,,check_model,model); $(call handoff_result,model,model)
	$(call gds_check,$(CHIP).gds,gds); $(call handoff_result,gds,GDS)

# Each read-back must fail on a bad copy of its view: the LEF without the irq pin, the netlist
# without one fill cell, the slow SPEF cut after half its nets, the typical model without the
# arcs into irq and the slow model in place of the fast one, and the GDS without one SRAM.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/bad
handoff_must_fail = if $(1); then echo "$(2) check passed a bad input"; exit 1; fi; \
	grep -E '^FAIL' $(HANDOFF_CHECK_DIR)/$(3).log; grep -q -E '$(4)' $(HANDOFF_CHECK_DIR)/$(3).log

handoff-check-bad: handoff-views
	mkdir -p $(HANDOFF_BAD_DIR)
	awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(CHIP).lef > $(HANDOFF_BAD_DIR)/berkane_chip.lef
	$(call handoff_must_fail,$(call handoff_check,CHECK_LEF=$(HANDOFF_BAD_DIR)/berkane_chip.lef,check_lef,lef_bad),LEF,lef_bad,^FAIL  pins differ.*missing irq)
	awk '!cut && /^ sg13g2_fill_8 / { cut = 1; next } { print }' $(CHIP)_physical.v > $(HANDOFF_BAD_DIR)/berkane_chip_physical.v
	$(call handoff_must_fail,$(call handoff_check,CHECK_NETLIST=$(HANDOFF_BAD_DIR)/berkane_chip_physical.v,check_netlist,netlist_bad),netlist,netlist_bad,sg13g2_fill_8 [0-9]+ of)
	awk -v nets=$$(grep -c '^\*D_NET' $(CHIP)_slow.spef) '/^\*D_NET/ && ++count > nets / 2 { exit } { print }' \
		$(CHIP)_slow.spef > $(HANDOFF_BAD_DIR)/berkane_chip_slow.spef
	$(call handoff_must_fail,$(call handoff_check,HANDOFF_CORNER=slow CHECK_SPEF=$(HANDOFF_BAD_DIR)/berkane_chip_slow.spef,check_timing,timing_bad),timing,timing_bad,loaded nets without parasitics)
	cp $(CHIP)_slow.lib $(HANDOFF_BAD_DIR)/berkane_chip_slow.lib
	awk '/^    pin\("irq"\)/ { in_pin = 1 } in_pin && /^      timing\(\)/ { skip = 1; depth = 0 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
		in_pin && /^    \}/ { in_pin = 0 } { print }' $(CHIP)_typ.lib > $(HANDOFF_BAD_DIR)/berkane_chip_typ.lib
	sed 's/berkane_chip_slow/berkane_chip_fast/' $(CHIP)_slow.lib > $(HANDOFF_BAD_DIR)/berkane_chip_fast.lib
	$(call handoff_must_fail,$(call handoff_check,CHECK_MODEL_DIR=$(HANDOFF_BAD_DIR),check_model,model_bad),model,model_bad,typ model: no arc into irq)
	grep -q 'out of order' $(HANDOFF_CHECK_DIR)/model_bad.log
	$(KLAYOUT) -zz -r handoff/drop_instance.py -rd gds=$(CHIP).gds -rd cell=RM_IHPSG13_1P_512x64_c2_bm_bist \
		-rd output=$(HANDOFF_BAD_DIR)/berkane_chip.gds
	$(call handoff_must_fail,$(call gds_check,$(HANDOFF_BAD_DIR)/berkane_chip.gds,gds_bad),GDS,gds_bad,RM_IHPSG13_1P_512x64_c2_bm_bist 11 of 12)

# CONTINUOUS INTEGRATION
# The levels run side by side, each in a make of its own that takes its steps in order.
.PHONY: ci-release ci-eco ci-b3 ci-b3e ci-b3lp
CI_RELEASE = model-test cases-check function ddr-order-check place floorplan-check floorplan-check-bad equiv-place early
CI_B3 = function-berkane3 b3-early b3-equiv-place
CI_B3LP = function-berkane3-lp b3lp-early b3lp-equiv-place

ci:
	$(MAKE) -j 5 --output-sync=target ci-release ci-eco ci-b3 ci-b3e ci-b3lp

ci-release:
	$(MAKE) -j 1 $(CI_RELEASE)

ci-eco:
	$(MAKE) function-eco

ci-b3:
	$(MAKE) -j 1 $(CI_B3)

# Release 2.1's function. Its layout starts from release 2.0's routed database, which CI does not
# build, so the edited netlist is proved by sign-off's equiv and by make b3e-equiv (README).
ci-b3e:
	$(MAKE) function-berkane3-eco

# Release 2.3's function, its flow to placement, the placed netlist's equivalence and the early check.
ci-b3lp:
	$(MAKE) -j 1 $(CI_B3LP)

clean:
	rm -rf build/synth build/flow build/signoff build/cases

# The committed picture of the placed chip, drawn from the placed DEF.
runs/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture_runs.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_runs.log; exit 1)
