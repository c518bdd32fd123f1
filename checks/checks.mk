CHECK_DIR ?= build/checks
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RTL ?= $(sort $(wildcard rtl/*.v))
CHECK_BENCH ?= tb/berkane_tb.sv

# The scan and pad checks take the flow's latest layout (placed, then routed), the clock check the
# latest one with a clock tree.
LAYOUT_DB ?= $(or $(lastword $(wildcard $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.odb)),$(FLOW_DIR)/place.odb)
LAYOUT_DEF ?= $(LAYOUT_DB:.odb=.def)
CLOCK_DB ?= $(lastword $(wildcard $(FLOW_DIR)/cts.odb $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.odb))
IR_DIR ?= $(SIGNOFF_OUT)/berkane/ir

.PHONY: checks checks-bad scan-check scan-check-bad reset-check reset-check-bad byte-clock-check byte-clock-check-bad \
	pad-em-check pad-em-check-bad ddr-order-check top-layer-check top-layer-check-bad pad-ring-drc pad-ring-drc-bad

checks: floorplan-check scan-check reset-check ddr-order-check byte-clock-check pad-em-check top-layer-check \
	pad-ring-drc

# Each check on a bad input, which it must fail.
checks-bad: floorplan-check-bad scan-check-bad reset-check-bad byte-clock-check-bad pad-em-check-bad \
	top-layer-check-bad pad-ring-drc-bad

# SCAN SHIFT
write_netlist = mkdir -p $(CHECK_DIR) && CHECK_DB=$(LAYOUT_DB) CHECK_NETLIST=$(1) $(PNR) -exit checks/write_netlist.tcl \
	> $(CHECK_DIR)/write_netlist.log 2>&1 || (tail -20 $(CHECK_DIR)/write_netlist.log; exit 1)
scan_shift = $(SIM) $(SIM_OPTIONS) $(SIM_TOP) scan_shift_tb -f checks/models.f views/bondpad/berkane_bondpad_70.v $(1) \
	checks/scan_shift_tb.sv -f $(2) > $(3) 2>&1

scan-check: $(LAYOUT_DB)
	$(call write_netlist,$(CHECK_DIR)/scan_netlist.v)
	python3 checks/scan_chains.py $(CHECK_DIR)/scan_netlist.v $(CHECK_DIR)/scan_chains.args
	$(call scan_shift,$(CHECK_DIR)/scan_netlist.v,$(CHECK_DIR)/scan_chains.args,$(CHECK_DIR)/scan_shift.log); \
		status=$$?; grep -E '^chain [0-9]|^scan shift' $(CHECK_DIR)/scan_shift.log; \
		if [ $$status -ne 0 ] || ! grep -q '^scan shift: passed' $(CHECK_DIR)/scan_shift.log; then \
		echo "scan shift failed, see $(CHECK_DIR)/scan_shift.log"; exit 1; fi

# One chain link cut: the first chained scan flop of the netlist takes its scan input from a
# constant. Tracing must refuse the copy, and the shift run with the intact lengths must find the
# break. Where the layout has spare flops, tracing must also refuse a copy whose first spare flop
# has its scan enable tied high.
scan-check-bad: $(LAYOUT_DB)
	$(call write_netlist,$(CHECK_DIR)/scan_netlist.v)
	python3 checks/scan_chains.py $(CHECK_DIR)/scan_netlist.v $(CHECK_DIR)/scan_chains.args
	awk '/^ sg13g2_/ { inst = $$2 } !cut && inst !~ /^spare_/ && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut = 1 } { print }' \
		$(CHECK_DIR)/scan_netlist.v > $(CHECK_DIR)/scan_netlist_cut.v
	if grep -q '^ sg13g2_sdf[a-z]*_[0-9] spare_' $(CHECK_DIR)/scan_netlist.v; then \
		awk '/^ sg13g2_/ { inst = $$2 } !done && inst ~ /^spare_/ && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b1)"); done = 1; spare = inst } \
			{ print } END { print spare > "$(CHECK_DIR)/scan_netlist_spare.v.inst" }' \
			$(CHECK_DIR)/scan_netlist.v > $(CHECK_DIR)/scan_netlist_spare.v; \
		if python3 checks/scan_chains.py $(CHECK_DIR)/scan_netlist_spare.v $(CHECK_DIR)/scan_chains_spare.args \
			> $(CHECK_DIR)/scan_chains_spare.log; then echo "chain tracing passed a spare flop on scan enable"; exit 1; fi; \
		grep '^FAIL' $(CHECK_DIR)/scan_chains_spare.log; \
		grep -q -F "FAIL  spare flop $$(cat $(CHECK_DIR)/scan_netlist_spare.v.inst): SCE is not tied low" \
			$(CHECK_DIR)/scan_chains_spare.log || exit 1; fi
	if python3 checks/scan_chains.py $(CHECK_DIR)/scan_netlist_cut.v $(CHECK_DIR)/scan_chains_cut.args; then \
		echo "chain tracing passed a cut chain"; exit 1; fi
	if $(call scan_shift,$(CHECK_DIR)/scan_netlist_cut.v,$(CHECK_DIR)/scan_chains.args,$(CHECK_DIR)/scan_shift_bad.log); then \
		echo "scan shift passed a cut chain"; exit 1; fi
	grep -E '^chain [0-9]: length .* [1-9][0-9]* wrong' $(CHECK_DIR)/scan_shift_bad.log

# RESET
reset_sim = $(SIM) $(SIM_OPTIONS) $(SIM_TOP) reset_x_tb -f checks/models.f $(CHECK_RTL) \
	checks/reset_x_tb.sv $(1) > $(2) 2>&1

reset-check:
	mkdir -p $(CHECK_DIR)
	$(call reset_sim,,$(CHECK_DIR)/reset_x.log); \
		status=$$?; grep -E '^(pass|FAIL)|^reset check' $(CHECK_DIR)/reset_x.log; \
		if [ $$status -ne 0 ] || ! grep -q '^pass' $(CHECK_DIR)/reset_x.log; then \
		echo "reset check failed, see $(CHECK_DIR)/reset_x.log"; exit 1; fi

# The bench variant that never asserts rst_n must leave control outputs unknown.
reset-check-bad:
	mkdir -p $(CHECK_DIR)
	if $(call reset_sim,+no_reset,$(CHECK_DIR)/reset_x_bad.log); then \
		echo "reset check passed without a reset"; exit 1; fi
	grep -E '^FAIL .* unknown' $(CHECK_DIR)/reset_x_bad.log

# DDR OUTPUT CELLS
# The testbench runs with a checker bound into every DDR cell: twelve data pins, vid_fval,
# vid_lval and the forwarded clock. The sign-off bench may not look inside the design, so this
# runs apart from it. Its bad inputs are faults of the sign-off configuration.
DDR_CELLS = 15
DDR_ORDER_TESTS = borders reset_out
ddr_order = $(SIM) $(SIM_BENCH_OPTIONS) $(SIM_TOP) berkane_tb -f checks/models.f $(CHECK_RTL) \
	$(CHECK_BENCH) checks/ddr_order.sv +test=$(1) > $(2) 2>&1

ddr-order-check:
	mkdir -p $(CHECK_DIR)
	for test in $(DDR_ORDER_TESTS); do \
		log=$(CHECK_DIR)/ddr_order_$$test.log; \
		$(call ddr_order,$$test,$$log); status=$$?; \
		grep -E '^BENCH|changed while clk was' $$log; \
		watched=$$(grep -c -E '^ddr order: .* watched [1-9][0-9]* clock cycles' $$log); \
		echo "ddr order, test=$$test: $$watched of $(DDR_CELLS) cells watched"; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || [ $$watched -ne $(DDR_CELLS) ]; then \
			echo "ddr order check failed, see $$log"; exit 1; fi; \
	done

# BYTE CLOCK
BYTE_CLOCK_LIMIT ?= 2.7
byte_clock = mkdir -p $(CHECK_DIR) && CHECK_DB=$(CLOCK_DB) CHECK_DIR=$(CHECK_DIR) BYTE_CLOCK_LIMIT=$(1) \
	$(PNR) -exit checks/byte_clock_check.tcl > $(2) 2>&1

byte-clock-check:
	$(call byte_clock,$(BYTE_CLOCK_LIMIT),$(CHECK_DIR)/byte_clock_check.log); \
		status=$$?; grep -E '^(pass|FAIL)|^Error' $(CHECK_DIR)/byte_clock_check.log; exit $$status

byte-clock-check-bad:
	if $(call byte_clock,0.5,$(CHECK_DIR)/byte_clock_check_bad.log); then \
		echo "byte-clock check passed a limit of 0.5 ns"; exit 1; fi
	grep -E '^(pass|FAIL)|^Error' $(CHECK_DIR)/byte_clock_check_bad.log
	grep -q -E '^FAIL .*limit 0.50 ns' $(CHECK_DIR)/byte_clock_check_bad.log

# SUPPLY PADS
pad_em = mkdir -p $(CHECK_DIR) && python3 checks/pad_em_check.py --def $(LAYOUT_DEF) --map-dir $(IR_DIR) \
	--tech-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	--lef views/bondpad/berkane_bondpad_70.lef $(1) > $(2) 2>&1

pad-em-check:
	$(call pad_em,,$(CHECK_DIR)/pad_em.log); status=$$?; cat $(CHECK_DIR)/pad_em.log; exit $$status

pad-em-check-bad:
	if $(call pad_em,--limit-ma 1,$(CHECK_DIR)/pad_em_bad.log); then \
		echo "pad EM check passed a limit of 1 mA"; exit 1; fi
	grep -E '^FAIL' $(CHECK_DIR)/pad_em_bad.log
	grep -q -E '^FAIL .*over its limit' $(CHECK_DIR)/pad_em_bad.log

# TOP LAYER
# Signal and clock nets are routed on Metal1 to Metal5. A pad net's port is the bond pad's TopMetal2
# plate, so a port shape passes where a berkane_bondpad_70 plate covers it. The supply grid is not judged.
TOP_LAYER_DEF ?= $(FLOW_DIR)/eco.def
FLOW_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
top_layer = mkdir -p $(CHECK_DIR) && python3 checks/top_layer_check.py --def $(1) --tech-lef $(FLOW_TECH_LEF) \
	--lef views/bondpad/berkane_bondpad_70.lef > $(2) 2>&1

top-layer-check:
	$(call top_layer,$(TOP_LAYER_DEF),$(CHECK_DIR)/top_layer.log); \
		status=$$?; cat $(CHECK_DIR)/top_layer.log; exit $$status

# A copy of the DEF with one more path on the first routed signal net, at its first point (@x @y).
# The net's name goes to FILE.net.
add_path = mkdir -p $(CHECK_DIR) && awk -v path='$(1)' -v netfile=$(2).net ' \
	/^    - / { net = $$2; use = "" } \
	{ for (i = 1; i < NF; i++) if ($$i == "USE") use = $$(i + 1) } \
	!done && use == "SIGNAL" && /^ *\+ ROUTED / && !/;$$/ { \
		for (i = 1; $$i != "("; i++); \
		gsub(/@x2/, $$(i + 1) + 10000, path); gsub(/@x/, $$(i + 1), path); gsub(/@y/, $$(i + 2), path); \
		print; print "      " path; print net > netfile; done = 1; next } \
	{ print } \
	END { if (!done) exit 1 }' $(TOP_LAYER_DEF) > $(2)

# A copy of the DEF whose first placed pin port is moved 100 um east, off its bond pad. The pin's
# name goes to FILE.pin.
move_port = mkdir -p $(CHECK_DIR) && awk -v pinfile=$(1).pin ' \
	/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	pins && /^    - / { pin = $$2 } \
	pins && !done && /^ *\+ (FIXED|PLACED) \( / { \
		for (i = 1; $$i != "("; i++); $$(i + 1) += 100000; $$0 = "        " $$0; \
		print pin > pinfile; done = 1 } \
	{ print } \
	END { if (!done) exit 1 }' $(TOP_LAYER_DEF) > $(1)

# Four bad copies: a TopMetal1 wire, a TopVia1 via, a pin port off its bond pad, and a via that no
# LEF defines. The check must fail on each and name the net or pin, or the via it cannot read.
top-layer-check-bad:
	$(call add_path,NEW TopMetal1 ( @x @y ) ( @x2 @y ),$(CHECK_DIR)/top_layer_wire.def)
	$(call add_path,NEW Metal5 ( @x @y ) TopVia1EWNS,$(CHECK_DIR)/top_layer_via.def)
	$(call move_port,$(CHECK_DIR)/top_layer_port.def)
	$(call add_path,NEW Metal2 ( @x @y ) Via9_XX,$(CHECK_DIR)/top_layer_unknown.def)
	for bad in wire via port unknown; do \
		if $(call top_layer,$(CHECK_DIR)/top_layer_$$bad.def,$(CHECK_DIR)/top_layer_$$bad.log); then \
			echo "top layer check passed the added $$bad"; exit 1; fi; \
		grep -E '^FAIL|^top layer check' $(CHECK_DIR)/top_layer_$$bad.log; \
	done
	net=$$(cat $(CHECK_DIR)/top_layer_wire.def.net); \
		grep -q -F "FAIL  net $$net (SIGNAL) TopMetal1 wire" $(CHECK_DIR)/top_layer_wire.log && \
		grep -q -F "FAIL  net $$net (SIGNAL) TopVia1 via TopVia1EWNS" $(CHECK_DIR)/top_layer_via.log && \
		grep -q -F "FAIL  pin $$(cat $(CHECK_DIR)/top_layer_port.def.pin) TopMetal2 port" $(CHECK_DIR)/top_layer_port.log && \
		grep -q -F "net $$net: statement at line" $(CHECK_DIR)/top_layer_unknown.log && \
		grep -q -F "unknown via Via9_XX" $(CHECK_DIR)/top_layer_unknown.log
	rm -f $(foreach bad,wire via port unknown,$(CHECK_DIR)/top_layer_$(bad).def)

# PAD RING DRC
# The kit's two DRC decks, the main and the extra rules, on the band from the die edge to the core
# (seal ring, bond pads, pad cells, supply ring and its joints to the pads), window by window, and
# the kit's top-via, top-metal and seal ring rules on the whole die (checks/pad_ring_drc.py). It
# reads the level's GDS as it stands.
PAD_DRC_GDS ?= $(FLOW_DIR)/berkane_chip.gds
PAD_DRC_JOBS ?= 8
PAD_DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
pad_ring_drc = mkdir -p $(2) && $(PAD_DRC_PYTHON) checks/pad_ring_drc.py --gds $(1) --out $(2) --jobs $(PAD_DRC_JOBS) $(3) \
	> $(2).log 2>&1
pad_ring_result = grep -E '^(pass|FAIL|note|markers|pad ring DRC)' $(1) || tail -20 $(1)

pad-ring-drc:
	$(call pad_ring_drc,$(PAD_DRC_GDS),$(CHECK_DIR)/pad_ring_drc); status=$$?; \
		$(call pad_ring_result,$(CHECK_DIR)/pad_ring_drc.log); \
		[ $$status -eq 0 ] && grep -q '^pad ring DRC: passed$$' $(CHECK_DIR)/pad_ring_drc.log

# A copy of the GDS with one more TopVia2 cut, 0.5 um beside a cut of the first sg13g2_IOPadVdd
# cell: the window that holds it must fail on TV2.a or TV2.b.
pad-ring-drc-bad:
	mkdir -p $(CHECK_DIR)
	$(PAD_DRC_PYTHON) checks/pad_ring_bad.py $(PAD_DRC_GDS) $(CHECK_DIR)/pad_ring_bad.gds > $(CHECK_DIR)/pad_ring_bad_gds.log
	at=$$(sed -n 's/^added at //p' $(CHECK_DIR)/pad_ring_bad_gds.log); echo "extra TopVia2 cut at $$at um"; \
		if $(call pad_ring_drc,$(CHECK_DIR)/pad_ring_bad.gds,$(CHECK_DIR)/pad_ring_drc_bad,--at $$at); then \
		echo "pad ring DRC passed a GDS with an overlapping TopVia2 cut"; exit 1; fi; \
		$(call pad_ring_result,$(CHECK_DIR)/pad_ring_drc_bad.log); \
		grep -q -E '^FAIL .*TV2\.(a|b) ' $(CHECK_DIR)/pad_ring_drc_bad.log
	rm -f $(CHECK_DIR)/pad_ring_bad.gds
