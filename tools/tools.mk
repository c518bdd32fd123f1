THREADS ?= 4
FLOW_DIR ?= build/flow
LANES ?= 2

# SYNTHESIS
SYNTH = gatesyn
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/berkane_chip.v
SYNTH_ENV = LANES=$(LANES) THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -threads $(THREADS)

# Options of the layout tool beyond OpenROAD's, read by the flow's stages.
FLOW_HOOKS = tools/flow_hooks.tcl
export FLOW_HOOKS

# SIMULATION
SIM = poppy sim
SIM_OPTIONS = -nospecify --threads $(THREADS)
# With -nospecify the chip testbench finds spi_miso unknown at its first SPI access, so the
# testbench keeps the cells' specify blocks.
SIM_BENCH_OPTIONS = --threads $(THREADS)
SIM_TOP = --top

# EQUIVALENCE
EQUIV = eqcheck

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/*.v) constraints/berkane_func.sdc tools/synth.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# SYNTHESIS BY UNIT
# The same synthesis with every module kept, for the cells and flops of each instance (units.tsv).
# The flat run drops no constraint, so a dropped one here (SDC-002) fails the run, since the
# paths it excepts would then be timed.
UNITS_DIR ?= build/size
UNITS_RTL ?= $(sort $(wildcard rtl/*.v))

.PHONY: synth-units
synth-units: $(UNITS_DIR)/units.tsv

$(UNITS_DIR)/units.tsv: $(UNITS_RTL) constraints/berkane_func.sdc tools/synth.tcl tools/synth_units.tcl \
		views/dphy_rx/dphy_rx_slow_1p08V_125C.lib views/dphy_rx/dphy_rx.lef
	mkdir -p $(UNITS_DIR)
	SYNTH_HIERARCHY=kept LANES=$(LANES) THREADS=$(THREADS) SYNTH_NETLIST=$(UNITS_DIR)/berkane_chip.v \
		SYNTH_REPORTS=$(UNITS_DIR) SYNTH_STAGES=$(UNITS_DIR)/stages RTL_FILES="$(UNITS_RTL)" \
		$(SYNTH) tools/synth.tcl > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; exit 1)
	@if grep -m 5 'SDC-002' $(UNITS_DIR)/synth.log; then rm -f $@; echo "a constraint was dropped"; exit 1; fi

# The checker runs in the real folder behind the build link, with its inputs one level below.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
equiv: $(SYNTH_NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(SYNTH_ENV) EQUIV_DIR=$(EQUIV_DIR) $(SYNTH) tools/equiv.tcl > $(EQUIV_DIR)/job.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/job.log; exit 1)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml

# A netlist against an RTL that lacks some of its clock gates, which the checker takes as enables.
# The first proof holds the gates of EQUIV_OPEN_GATES open, so that their registers load on every
# clock as in the RTL, and has to pass. The second takes the netlist as it is; it runs only after
# the first has passed, and ends unproven where the open gates' registers differ at a macro's pins.
# equiv_points.py lists what differs or stays undecided and passes only if all of it lies in
# EQUIV_OPEN_REGISTERS.
.PHONY: equiv-gated
EQUIV_GATED_DIR ?= $(SYNTH_DIR)/equiv_gated
EQUIV_OPEN_BUDGET ?= 300
EQUIV_AS_BUILT_BUDGET ?= 300
equiv_gated_job = mkdir -p $(EQUIV_GATED_DIR)/$(1) && $(SYNTH_ENV) EQUIV_DIR=$(EQUIV_GATED_DIR)/$(1) \
	EQUIV_GATES_AS_ENABLES=1 EQUIV_OPEN_GATES='$(2)' EQUIV_BUDGET=$(3) $(SYNTH) tools/equiv.tcl \
	> $(EQUIV_GATED_DIR)/$(1)/job.log 2>&1 || (tail -20 $(EQUIV_GATED_DIR)/$(1)/job.log; exit 1)
equiv_gated_run = cd "$$(realpath $(EQUIV_GATED_DIR)/$(1))" && start=$$(date +%s) && \
	{ $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? $$(($$(date +%s) - start)) > exit.txt; }

equiv-gated: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_GATED_DIR)
	$(call equiv_gated_job,open,$(EQUIV_OPEN_GATES),$(EQUIV_OPEN_BUDGET))
	($(call equiv_gated_run,open))
	if [ "$$(cut -d' ' -f1 $(EQUIV_GATED_DIR)/open/exit.txt)" = 0 ]; then \
		$(call equiv_gated_job,as_built,,$(EQUIV_AS_BUILT_BUDGET)) && ($(call equiv_gated_run,as_built)); fi
	python3 tools/equiv_points.py --open $(EQUIV_GATED_DIR)/open --as-built $(EQUIV_GATED_DIR)/as_built \
		--registers $(foreach register,$(EQUIV_OPEN_REGISTERS),'$(register)') \
		--points $(EQUIV_GATED_DIR)/points.txt --summary $(EQUIV_GATED_DIR)/summary.txt

# The placed netlist of the layout flow, scan included, against the RTL.
.PHONY: equiv-place
equiv-place: $(FLOW_DIR)/place.odb
	$(SYNTH_ENV) EQUIV_NETLIST=$(FLOW_DIR)/place.v EQUIV_DIR=$(FLOW_DIR)/equiv $(SYNTH) tools/equiv.tcl \
		> $(FLOW_DIR)/equiv_job.log 2>&1 || (tail -20 $(FLOW_DIR)/equiv_job.log; exit 1)
	cd "$$(realpath $(FLOW_DIR)/equiv)" && $(EQUIV) --config job.yaml

# The netlist of a change made on a routed database, written by its ECO stage.
.PHONY: equiv-eco
EQUIV_ECO_DIR ?= $(FLOW_DIR)/equiv
equiv-eco: $(FLOW_DIR)/eco.v
	mkdir -p $(EQUIV_ECO_DIR)
	$(SYNTH_ENV) EQUIV_NETLIST=$(FLOW_DIR)/eco.v EQUIV_DIR=$(EQUIV_ECO_DIR) $(SYNTH) tools/equiv.tcl \
		> $(EQUIV_ECO_DIR)/job.log 2>&1 || (tail -20 $(EQUIV_ECO_DIR)/job.log; exit 1)
	cd "$$(realpath $(EQUIV_ECO_DIR))" && $(EQUIV) --config job.yaml

# A missing tool stops the run here rather than half way.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(firstword $(SIM)) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "required tool $$tool is not installed"; exit 1; }; done
