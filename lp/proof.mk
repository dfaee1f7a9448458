# CLOCK ENABLES OF THE LOW-POWER REVISION
# Each gated SRAM and register-file wrapper asserts, under FORMAL, that its select implies the enable of
# its clock gate: 8 banks, 4 queue macros, 2 attribute macros and both ports of 4 register files, 22
# assertions. The units add 16 more, that no enable is high without an access (8 banks, 4 queue macros,
# 2 attribute macros) or on an empty FIFO (both read ports), so that an enable stuck high is caught too.
# SymbiYosys proves all 38 by k-induction on the whole top, read from build/lp/design.json, with the
# macros and the kit's clock-gate cell as black boxes (lp/proof.py writes the .sby file and judges the
# run). An error, a time-out, an undecided proof, a missing file or another count of assertions fails.
LP_PROOF := build/lp/proof
LP_FAULTS := build/lp/faults
LP_PROOF_ASSERTIONS := 38
LP_PROOF_TIMEOUT := 600

# $(call lp_proof_run,NAME,COPY,WORK): writes WORK/enables.sby for the sources in COPY and runs it in
# WORK/run, with its log in WORK/sby.log and its exit status in WORK/sby.rc.
define lp_proof_run
	@rm -rf $(3) && mkdir -p $(3)
	@python3 lp/proof.py sby --name $(1) --design build/lp/design.json --source $(LP_COPY) --copy $(2) \
	    --expect $(LP_PROOF_ASSERTIONS) --timeout $(LP_PROOF_TIMEOUT) --out $(3)/enables.sby
	@echo "$(1): proving $(2), log in $(3)/sby.log"
	@timeout -k 10 $$(($(LP_PROOF_TIMEOUT) + 60)) sby -f -d $(3)/run $(3)/enables.sby > $(3)/sby.log 2>&1; \
	    echo $$? > $(3)/sby.rc
endef

LP_PROOF_COPY = $(LP_COPY)
LP_PROOF_WORK = $(LP_PROOF)
LP_PROOF_NAME = lp-proof

.PHONY: lp-proof lp-proof-check lp-proof-cases lp-fault-cases

lp-proof: lp-src
	@$(MAKE) --no-print-directory lp-proof-check

# The proof of the sources in LP_PROOF_COPY, which must pass.
lp-proof-check:
	$(call lp_proof_run,$(LP_PROOF_NAME),$(LP_PROOF_COPY),$(LP_PROOF_WORK))
	@python3 lp/proof.py result --name $(LP_PROOF_NAME) --work $(LP_PROOF_WORK) --expect $(LP_PROOF_ASSERTIONS)

# FAULT CASES
# Each tests/cases/lp_CASE.patch narrows one enable below its select. Its proof, in a copy of the
# revision's sources in build/lp/faults/CASE/src, must fail with a counterexample on the assertion of
# LP_FAULT_UNIT_CASE that reads LP_FAULT_ASSERT_CASE. The bench run LP_FAULT_RUN_CASE, in a copy of its
# own in build/lp/faults/CASE/bench, must fail on the scoreboard.
# - bank: the bank's write term takes the read select, so a write-back after a bypass is lost.
# - queue: the queue macro's write term counts doorbells only, so firmware's queue-row writes are lost.
# - attr: the writable mask's enable leaves out writes of the row's upper half.
# - fifo_read: the outbound read clock leaves out the read beside a taken message (held at 2).
# - fifo_write: the inbound write clock stops while a read is pending, so those replies are lost.
LP_FAULT_CASES := bank queue attr fifo_read fifo_write
LP_FAULT_UNIT_bank := u_shadow.u_bank[*].u_sram
LP_FAULT_UNIT_queue := u_doorbell.u_queue[*].u_sram
LP_FAULT_UNIT_attr := u_shadow.u_attr_wr
LP_FAULT_UNIT_fifo_read := u_mailbox.u_mbox_out[*].u_rf
LP_FAULT_UNIT_fifo_write := u_mailbox.u_mbox_in[*].u_rf
LP_FAULT_ASSERT_bank := assert (clock_enable)
LP_FAULT_ASSERT_queue := assert (clock_enable)
LP_FAULT_ASSERT_attr := assert (clock_enable)
LP_FAULT_ASSERT_fifo_read := assert (read_clock_enable)
LP_FAULT_ASSERT_fifo_write := assert (write_clock_enable)
LP_FAULT_RUN_bank := +test=hazards
LP_FAULT_RUN_queue := +test=registers
LP_FAULT_RUN_attr := +test=ahb_tables
LP_FAULT_RUN_fifo_read := +test=backpressure
LP_FAULT_RUN_fifo_write := +test=forwarding
LP_FAULT_MESSAGE := no outcome the specification allows matches the outputs

# $(call lp_fault_copy,NAME,CASE,COPY): COPY, the revision's sources with the case's patch applied.
define lp_fault_copy
	@test -f tests/cases/lp_$(2).patch || { echo "$(1): tests/cases/lp_$(2).patch is missing"; exit 1; }
	@mkdir -p $(3)
	@rsync -rc --delete --exclude /build $(LP_COPY)/ $(3)/
	@patch -p1 -s -d $(3) < tests/cases/lp_$(2).patch || { echo "$(1): the patch does not apply"; exit 1; }
endef

# - stuck_read: the inbound read clock's enable is held high, which the bench cannot see; only the
#   proof's empty-FIFO assertion catches it.
LP_IDLE_CASES := stuck_read
LP_FAULT_UNIT_stuck_read := u_mailbox
LP_FAULT_ASSERT_stuck_read := assert (!in_read_clock_enable)

lp-proof-cases: lp-proof-case-missing lp-proof-case-timeout $(addprefix lp-proof-case-,$(LP_FAULT_CASES) $(LP_IDLE_CASES))

lp-proof-case-%: lp-src
	$(call lp_fault_copy,lp-proof-case-$*,$*,$(LP_FAULTS)/$*/src)
	$(call lp_proof_run,lp-proof-case-$*,$(LP_FAULTS)/$*/src,$(LP_FAULTS)/$*/proof)
	@python3 lp/proof.py case --name lp-proof-case-$* --work $(LP_FAULTS)/$*/proof --expect $(LP_PROOF_ASSERTIONS) \
	    --unit '$(LP_FAULT_UNIT_$*)' --statement '$(LP_FAULT_ASSERT_$*)'

lp-fault-cases: $(addprefix lp-fault-,$(LP_FAULT_CASES))

lp-fault-%: lp-src
	$(call lp_fault_copy,lp-fault-$*,$*,$(LP_FAULTS)/$*/bench)
	@$(MAKE) --no-print-directory -C $(LP_FAULTS)/$*/bench bench-must-fail BENCH_CASE=lp_$* \
	    BENCH_CASE_ARGS="$(LP_FAULT_RUN_$*)" BENCH_CASE_MESSAGE="$(LP_FAULT_MESSAGE)"

# CASES OF A PROOF THAT CANNOT RUN
# $(call lp_proof_must_fail,CASE,SETTINGS,MESSAGE): lp-proof-check with the make settings must fail with
# the message, a pattern of grep (a comma, which would split the call, is matched by a dot).
define lp_proof_must_fail
	@mkdir -p $(LP_FAULTS)/$(1)
	@if $(MAKE) --no-print-directory lp-proof-check LP_PROOF_NAME=lp-proof-case-$(1) LP_PROOF_WORK=$(LP_FAULTS)/$(1)/proof \
	    $(2) > $(LP_FAULTS)/$(1)/check.log 2>&1; then echo "lp-proof-case-$(1): FAIL, the proof passed"; exit 1; fi
	@grep -q '$(3)' $(LP_FAULTS)/$(1)/check.log \
	    || { cat $(LP_FAULTS)/$(1)/check.log; echo "lp-proof-case-$(1): FAIL, the proof failed for another reason"; exit 1; }
	@grep -m 1 ': FAIL' $(LP_FAULTS)/$(1)/check.log
	@echo "lp-proof-case-$(1): PASS, the proof failed as it must"
endef

# A copy of the sources without one wrapper.
lp-proof-case-missing: lp-src
	@mkdir -p $(LP_FAULTS)/missing/src
	@rsync -rc --delete --exclude /build $(LP_COPY)/ $(LP_FAULTS)/missing/src/
	@rm $(LP_FAULTS)/missing/src/rtl/vfe_rf_64x64.sv
	$(call lp_proof_must_fail,missing,LP_PROOF_COPY=$(LP_FAULTS)/missing/src,FAIL. missing file .*rtl/vfe_rf_64x64.sv)

# The released sources with a time-out of one second.
lp-proof-case-timeout: lp-src
	$(call lp_proof_must_fail,timeout,LP_PROOF_TIMEOUT=1,FAIL. the proof did not pass (sby exit [1-9][0-9]*. TIMEOUT))
