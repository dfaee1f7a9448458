# CLOCK GATE CHECK
# Each gated SRAM clock pin of the final layout is driven through its own gate and channel buffer, with
# the gate on a row beside the buffer and clear of the macros' halos, and the descriptor's pin reaches
# core_clk through buffers alone. The check reads the layout as it stands and builds nothing.
LP_GATES_DEF ?= $(LP_BUILD)/6_final.def
lp_gates = python3 lp/gate_check.py --lef-dir $(PLATFORM_DIR)/lef --def $(1)

.PHONY: lp-check-gates lp-check-gates-case
lp-check-gates:
	$(call lp_gates,$(LP_GATES_DEF))

# The same check on a copy of the final layout with bank 3's clock pin taken off its own buffer and put on
# the descriptor's clock net, which must fail for that pin.
lp-check-gates-case:
	@test -f $(LP_GATES_DEF) || { echo "lp-check-gates-case: $(LP_GATES_DEF) is missing"; exit 1; }
	@mkdir -p build/cases
	@sed -e 's/ *( u_shadow\.u_bank\\\[3\\\]\.u_sram\.u_macro clk )//' \
	    -e 's/( u_classifier\.u_desc\.u_macro clk )/& ( u_shadow.u_bank\\[3\\].u_sram.u_macro clk )/' \
	    $(LP_GATES_DEF) > build/cases/lp_gates.def
	@grep -q '( u_classifier\.u_desc\.u_macro clk ) ( u_shadow\.u_bank\\\[3\\\]\.u_sram\.u_macro clk )' build/cases/lp_gates.def \
	    || { echo "lp-check-gates-case: the pin was not moved"; exit 1; }
	@if $(call lp_gates,build/cases/lp_gates.def) > build/cases/lp_gates.txt; then \
	    echo "lp-check-gates-case: FAIL, the check passed a macro pin moved round its gate"; exit 1; fi
	@grep -q '^MISS gates: u_shadow\.u_bank\[3\]\.u_sram\.u_macro/clk net [^ ]* also loads u_classifier\.u_desc\.u_macro/clk' \
	    build/cases/lp_gates.txt || { cat build/cases/lp_gates.txt; echo "lp-check-gates-case: FAIL, the moved pin was not found"; exit 1; }
	@grep '^MISS gates: u_shadow\.u_bank\[3\]\.' build/cases/lp_gates.txt
	@echo "lp-check-gates-case: PASS, the moved pin was found"
