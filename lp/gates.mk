# CLOCK GATE CHECK
# Each gated SRAM clock pin of the final layout is driven through its own gate and channel buffer, with
# the gate on a row beside the buffer and clear of the macros' halos, and the descriptor's pin reaches
# core_clk through buffers alone. A pin at the closed end of its channel may have a closed-end driver
# (a fixed BUFx12f on a row within 5 um of the pin) between it and the channel buffer, which must drive
# that pin alone. The check reads the layout as it stands and builds nothing.
LP_GATES_DEF ?= $(LP_BUILD)/6_final.def
lp_gates = python3 lp/gate_check.py --lef-dir $(PLATFORM_DIR)/lef --def $(1)

.PHONY: lp-check-gates lp-check-gates-case lp-check-gates-driver-case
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

# The same check on a copy of the final layout with bank 3's clock pin taken off its own closed-end driver
# and put on bank 2's driver's output net, so that one driver serves two gated pins and must be found
# shared from bank 3's pin.
lp-check-gates-driver-case:
	@test -f $(LP_GATES_DEF) || { echo "lp-check-gates-driver-case: $(LP_GATES_DEF) is missing"; exit 1; }
	@mkdir -p build/cases
	@sed -e 's/ *( u_shadow\.u_bank\\\[3\\\]\.u_sram\.u_macro clk )//' \
	    -e 's/( u_shadow\.u_bank\\\[2\\\]\.u_sram\.u_macro clk )/& ( u_shadow.u_bank\\[3\\].u_sram.u_macro clk )/' \
	    $(LP_GATES_DEF) > build/cases/lp_gates_driver.def
	@grep -q '( sram_clock_driver_[0-9]* Y ) ( u_shadow\.u_bank\\\[2\\\]\.u_sram\.u_macro clk ) ( u_shadow\.u_bank\\\[3\\\]\.u_sram\.u_macro clk )' \
	    build/cases/lp_gates_driver.def || { echo "lp-check-gates-driver-case: the pin was not moved onto a closed-end driver"; exit 1; }
	@if $(call lp_gates,build/cases/lp_gates_driver.def) > build/cases/lp_gates_driver.txt; then \
	    echo "lp-check-gates-driver-case: FAIL, the check passed a closed-end driver shared by two gated pins"; exit 1; fi
	@grep -q '^MISS gates: u_shadow\.u_bank\[3\]\.u_sram\.u_macro/clk closed-end driver sram_clock_driver_[0-9]* is shared: its net [^ ]* loads .*u_shadow\.u_bank\[2\]\.u_sram\.u_macro/clk' \
	    build/cases/lp_gates_driver.txt || { cat build/cases/lp_gates_driver.txt; echo "lp-check-gates-driver-case: FAIL, the shared driver was not found"; exit 1; }
	@grep '^MISS gates: \(u_shadow\.u_bank\[3\]\.\|gate \|closed-end driver \)' build/cases/lp_gates_driver.txt
	@echo "lp-check-gates-driver-case: PASS, the shared driver was found"
