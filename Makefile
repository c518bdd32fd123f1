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

# CONTINUOUS INTEGRATION
ci: model-test cases-check function ddr-order-check place floorplan-check floorplan-check-bad equiv-place early

clean:
	rm -rf build/synth build/flow build/signoff build/cases

# The committed picture of the placed chip, drawn from the placed DEF.
runs/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_WIDTH=800 $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture_runs.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_runs.log; exit 1)
