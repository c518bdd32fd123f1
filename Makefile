LANES ?= 2
THREADS ?= 4
export LANES THREADS

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

SIGNOFF = signoff run signoff/berkane.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci cases cases-check model-test function early signoff handoff clean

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

# The whole sign-off: the layout from a clean checkout to GDS, the sign-off command, then the
# project's own checks, whose pad check reads the sign-off run's current map. Every check runs even
# where an earlier one fails; the target fails if any did.
signoff: $(FLOW_DIR)/berkane_chip.gds $(FLOW_DIR)/chip.png
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) -j 12 --out $(SIGNOFF_OUT)/berkane; echo $$? > $(SIGNOFF_OUT)/berkane.exit
	$(MAKE) -k checks checks-bad
	exit $$(cat $(SIGNOFF_OUT)/berkane.exit)

# HAND-OFF
# The views of the routed chip for its users, each written from the flow's final database.
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
CHIP = $(HANDOFF_DIR)/berkane_chip
HANDOFF_LAYOUT_VIEWS = $(CHIP).lef $(CHIP).v $(CHIP)_physical.v $(HANDOFF_CORNERS:%=$(CHIP)_%.spef)
HANDOFF_VIEWS = $(CHIP).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CORNERS:%=$(CHIP)_%.lib) $(HANDOFF_MODES:%=$(CHIP)_%.sdc) \
	$(HANDOFF_DIR)/pads.csv
handoff_script = mkdir -p $(HANDOFF_DIR) && HANDOFF_DIR=$(HANDOFF_DIR) $(1) $(PNR) -exit handoff/$(2).tcl \
	> $(HANDOFF_DIR)/$(3).log 2>&1 || (tail -20 $(HANDOFF_DIR)/$(3).log; exit 1)

handoff: $(HANDOFF_VIEWS)

$(CHIP).gds: $(FLOW_DIR)/berkane_chip.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_LAYOUT_VIEWS) &: handoff/layout_views.tcl handoff/common.tcl $(FLOW_DIR)/eco.odb
	$(call handoff_script,,layout_views,layout_views)

# Each corner's model is written in a session of its own, because with several corners loaded
# every model gets the slow corner's delays.
$(CHIP)_%.lib: handoff/timing_model.tcl handoff/common.tcl $(CHIP)_%.spef $(SDC)
	$(call handoff_script,HANDOFF_CORNER=$*,timing_model,timing_model_$*)

$(CHIP)_%.sdc: handoff/mode_sdc.tcl handoff/common.tcl $(FLOW_DIR)/eco.odb constraints/berkane_%.sdc
	$(call handoff_script,HANDOFF_MODE=$*,mode_sdc,mode_sdc_$*)

$(HANDOFF_DIR)/pads.csv: handoff/pad_list.tcl $(FLOW_DIR)/eco.odb
	$(call handoff_script,,pad_list,pad_list)

# CONTINUOUS INTEGRATION
ci: model-test cases-check function ddr-order-check place floorplan-check floorplan-check-bad equiv-place early

clean:
	rm -rf build/synth build/flow build/signoff build/cases

# The committed picture of the placed chip, drawn from the placed DEF.
runs/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture_runs.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_runs.log; exit 1)
