BENCH_DIR := build/tb
BENCH_THREADS ?= 4
BENCH_DESIGN = python3 -c "import json,sys; d=json.load(open('design.json')); print($(1))"
BENCH_RTL := $(shell $(call BENCH_DESIGN,' '.join(d['files'])))
BENCH_FILES := $(shell $(call BENCH_DESIGN,' '.join(d['bench']['files'])))
BENCH_INC := $(addprefix -I,$(shell $(call BENCH_DESIGN,' '.join(d['bench']['inc']))))
BENCH_TOP := $(shell $(call BENCH_DESIGN,d['bench']['top']))
BENCH_PERIOD := $(shell $(call BENCH_DESIGN,d['clocks'][0]['period_ns']))
BENCH_RUNS = $(call BENCH_DESIGN,'\n'.join(d['bench']['plusargs']))

# Macro models, and the kit's clock-gating cell as the scan check models it.
BENCH_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v sim/kit_cells.v checks/scan/seq_cells.v
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
BENCH_DEPENDS = $(BENCH_SOURCES) $(wildcard tb/*.svh) design.json

BENCH_VERILATOR := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-verilator bench-four-state bench-case

# BUILD AND RUNS
bench: bench-verilator bench-four-state

$(BENCH_DIR)/files.f: $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_VERILATOR): $(BENCH_DIR)/files.f
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	    $(BENCH_INC) --Mdir $(BENCH_DIR)/verilator -f $< -o $(BENCH_TOP) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

# One log per run, named after its plusargs. Each run gets +period_ns of the first clock last, as in the
# sign-off, and passes when its last line past the simulator's own report is BENCH PASS.
bench_run_all = echo "$(1):"; $(BENCH_RUNS) | { failed=0; while IFS= read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(BENCH_DIR)/$(1)/$$name.log; mkdir -p $(BENCH_DIR)/$(1); \
	    start=$$(date +%s.%N); $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	    last=$$(grep -v '^- \|^\[' $$log | grep -v '^$$' | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	    printf '%-5s %-26s %6.2f s  %s\n' $$result "$$name" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    done; exit $$failed; }

bench-verilator: $(BENCH_VERILATOR)
	@$(call bench_run_all,verilator,$(BENCH_VERILATOR))

bench-four-state: $(BENCH_DIR)/files.f
	@$(call bench_run_all,poppy,poppy sim -f $(BENCH_DIR)/files.f $(BENCH_INC) --top $(BENCH_TOP) --seed 1 --threads 1 --cache $(BENCH_DIR)/poppy-cache)

# The bench's failing case: +bad_expect flips one bit of the first
# completion before it is compared. The target passes only when that run fails on the completion.
bench-case: BENCH_CASE = bad_expect
bench-case: BENCH_CASE_ARGS = +test=registers +bad_expect
bench-case: BENCH_CASE_MESSAGE = no outcome the specification allows matches the outputs
bench-case: bench-must-fail

# A run that must fail: BENCH_CASE names its log, BENCH_CASE_ARGS gives its plusargs and
# BENCH_CASE_MESSAGE the failure it must end with. It passes only on BENCH FAIL with that message.
.PHONY: bench-must-fail
bench-must-fail: $(BENCH_VERILATOR)
	@log=$(BENCH_DIR)/$(BENCH_CASE).log; \
	$(BENCH_VERILATOR) $(BENCH_CASE_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	failure=$$(grep -m 1 '^BENCH FAIL' $$log); \
	if [ -z "$$failure" ]; then echo "$(BENCH_CASE): FAIL, the run passed ($$log)"; exit 1; fi; \
	echo "$$failure"; \
	case "$$failure" in \
	    *"$(BENCH_CASE_MESSAGE)"*) echo "$(BENCH_CASE): PASS, the run failed with the expected message";; \
	    *) echo "$(BENCH_CASE): FAIL, the run failed for another reason ($$log)"; exit 1;; \
	esac
