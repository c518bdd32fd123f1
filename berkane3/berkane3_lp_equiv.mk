# EQUIVALENCE OF LEVEL BERKANE3_LP
B3LP_RTL = $$(ls $(B3LP_SRC)/rtl/*.v | sort | tr '\n' ' ')

.PHONY: b3lp-equiv b3lp-equiv-2-1 b3lp-equiv-2-1-bad
b3lp-equiv: $(B3LP_NETLIST)
	$(MAKE) -o $(B3LP_NETLIST) equiv SYNTH_DIR=$(B3LP_SYNTH_DIR) LANES=$(B3_LANES) \
		EQUIV_DIR=$(B3LP_DIR)/equiv_rtl RTL_FILES="$(B3LP_RTL)"

# AGAINST RELEASE 2.1
# Release 2.1 has no clock gates on these registers, so the gates count as their enables. It also
# loads the SRAM read registers on every clock, where this level loads them only after a read
# (design review finding 42). The macros are compared at their pins, so these registers and the
# read_done flops stay unproven; the first proof holds their gates open. The reference is release
# 2.1's RTL with the frame control's mend (design review finding 47), the one change of function.
B3LP_READ_GATES = *.u_read_gate.u_cell
B3LP_READ_REGISTERS = u_core.u_line_store.g_buffer[*].u_buf.rdata u_core.u_colsum_store.g_bank[*].u_bank.rdata \
	u_core.u_line_store.g_buffer[*].u_buf.read_done u_core.u_colsum_store.g_bank[*].u_bank.read_done
b3lp_equiv_gated = $(MAKE) -o $(B3LP_NETLIST) equiv-gated SYNTH_DIR=$(B3LP_SYNTH_DIR) LANES=$(B3_LANES) \
	EQUIV_OPEN_GATES='$(B3LP_READ_GATES)' EQUIV_OPEN_REGISTERS='$(B3LP_READ_REGISTERS)'

B3LP_REF_2_1 = $(B3LP_DIR)/reference_2_1

b3lp-equiv-2-1: $(B3LP_NETLIST) $(B3E_DESIGN)
	rm -rf $(B3LP_REF_2_1)
	mkdir -p $(B3LP_REF_2_1)
	cp -r $(B3E_SRC)/rtl $(B3LP_REF_2_1)/
	patch -s -d $(B3LP_REF_2_1) -p1 < berkane3/pending_abort.patch
	$(b3lp_equiv_gated) EQUIV_GATED_DIR=$(B3LP_DIR)/equiv_2_1 RTL_FILES="$$(ls $(B3LP_REF_2_1)/rtl/*.v | sort | tr '\n' ' ')"

# The same netlist against release 2.0's RTL, which lacks release 2.1's frame cut. The proof with
# the read gates open has to fail there, so what it leaves lies outside the read registers.
b3lp-equiv-2-1-bad: $(B3LP_NETLIST) $(B3_DESIGN)
	if $(b3lp_equiv_gated) EQUIV_GATED_DIR=$(B3LP_DIR)/equiv_2_0 RTL_FILES="$$(ls $(B3_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
		> $(B3LP_DIR)/equiv_2_0.log 2>&1; then echo "the level's netlist passed as release 2.0's RTL"; exit 1; fi
	grep -E '^(FAIL|proof|  |points)' $(B3LP_DIR)/equiv_2_0/summary.txt | grep -v 'bits* not proven$$'
	grep -q -E '^FAIL  the proof with the gates held open ended with exit [12]$$' $(B3LP_DIR)/equiv_2_0/summary.txt
