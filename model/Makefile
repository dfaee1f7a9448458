BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16 -w
THREADS := 4
LIMIT := 300

MODELS := messages-replies messages-handshake messages-replies-drain messages-handshake-drain \
          pipeline-banks pipeline-serial
FLIPS := flip-compare-bank flip-compare-queue flip-write-back flip-issue-stop flip-issue-stop-attr flip-drain-issue \
         flip-alloc-free flip-entry-seq flip-stray-drop flip-fabric-waits flip-resp-okay flip-order-by-issue \
         flip-hold-none flip-hold-distance-two flip-bypass flip-bypass-queue flip-reread flip-intake-stop \
         flip-seq-keep flip-cores-flush flip-alias-strict flip-arm-after-transfer flip-arm-after-reset \
         flip-error-at-reset flip-quiet-finish flip-quiet-level flip-ahb-overtake flip-pending-hw flip-rearm-error flip-posted-order

.PHONY: all models flips tool clean $(MODELS) $(FLIPS)

# Each verifier runs on $(THREADS) threads, so one at a time.
.NOTPARALLEL:

all: models flips

models: $(MODELS)

flips: $(FLIPS)

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }

# $(1) model file, $(2) run name, $(3) sed script, $(4) error text the run must stop with
define check
	@mkdir -p $(BUILD)
	@sed $(3) $(1).m > $(BUILD)/$(2).m
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@sh run.sh $(BUILD)/$(2) $(LIMIT) "$(4)"
endef

CONFIG2 := -e 's/^  CONFIG: 1;/  CONFIG: 2;/'

# The pipeline model has a clock rule that is always enabled, so its deadlock
# check is the liveness property, not a stuck state. The order-by-issue variant
# runs without it so that the liveness property is the one seen to fail.
DEADLOCK = $(if $(filter pipeline% flip-order-by-issue,$@),off,stuck)

# MODELS

messages-replies: tool
	$(call check,messages,$@,-e '',)

messages-handshake: tool
	$(call check,messages,$@,$(CONFIG2),)

NORESET := -e 's/^  RESETS: 1;/  RESETS: 0;/'

messages-replies-drain: tool
	$(call check,messages,$@,$(NORESET),)

messages-handshake-drain: tool
	$(call check,messages,$@,$(CONFIG2) $(NORESET),)

pipeline-banks: tool
	$(call check,pipeline,$@,-e '',)

pipeline-serial: tool
	$(call check,pipeline,$@,$(CONFIG2),)

# SWITCH FLIPS
# Each removes one mechanism of the design and must make its property fail.

flip-compare-bank: tool
	$(call check,pipeline,pipeline-$@,-e 's/^  COMPARE_FULL: 1;/  COMPARE_FULL: 0;/',bank word differs from acceptance order)

flip-compare-queue: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  COMPARE_FULL: 1;/  COMPARE_FULL: 0;/',queue row differs from acceptance order)

flip-write-back: tool
	$(call check,pipeline,pipeline-$@,-e 's/^  WRITE_BACK: 1;/  WRITE_BACK: 0;/',tables match the reference)

flip-issue-stop: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  ISSUE_STOP: 1;/  ISSUE_STOP: 0;/',request issued with a stale descriptor)

# With descriptor writes taken out, the attribute port is what breaks.
flip-issue-stop-attr: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  ISSUE_STOP: 1;/  ISSUE_STOP: 0;/' -e 's/table_allowed(AHB_DESC_WRITE)/false/',attribute macro read and written)

flip-drain-issue: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  DRAIN_PAST_ISSUE: 1;/  DRAIN_PAST_ISSUE: 0;/',pipeline drains)

flip-alloc-free: tool
	$(call check,messages,$@,-e 's/^  ALLOC_FREE: 1;/  ALLOC_FREE: 0;/',one owner per tracker entry)

flip-entry-seq: tool
	$(call check,messages,$@,-e 's/^  ENTRY_SEQ: 1;/  ENTRY_SEQ: 0;/',live request matches its entry)

flip-stray-drop: tool
	$(call check,messages,$@,$(NORESET) -e 's/^  STRAY_DROP: 1;/  STRAY_DROP: 0;/',deadlock)

flip-fabric-waits: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  FABRIC_WAITS: 1;/  FABRIC_WAITS: 0;/',OKAY for a transfer not performed)

flip-resp-okay: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  RESP_OKAY: 1;/  RESP_OKAY: 0;/',ERROR for a transfer that the core did not refuse)

flip-order-by-issue: tool
	$(call check,messages,$@,$(CONFIG2) $(NORESET) -e 's/^  ORDER_BY_ISSUE: 1;/  ORDER_BY_ISSUE: 0;/',traffic drains)

flip-hold-none: tool
	$(call check,pipeline,pipeline-$@,-e 's/^  HOLD_DISTANCE: 1;/  HOLD_DISTANCE: 0;/',bank read and written at one edge)

# The one-cycle hold check is taken out so that the R2 check is the one seen to fail.
flip-hold-distance-two: tool
	$(call check,pipeline,pipeline-$@,-e 's/^  HOLD_DISTANCE: 1;/  HOLD_DISTANCE: 2;/' -e '/hold for more than one cycle/d',after a write to another macro was held)

flip-bypass: tool
	$(call check,pipeline,pipeline-$@,-e 's/^  BYPASS: 1;/  BYPASS: 0;/',bank read and written at one edge)

flip-bypass-queue: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  BYPASS: 1;/  BYPASS: 0;/',queue macro read and written at one edge)

flip-reread: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  REREAD: 1;/  REREAD: 0;/',request issued with a stale descriptor)

flip-intake-stop: tool
	$(call check,pipeline,pipeline-$@,$(CONFIG2) -e 's/^  INTAKE_STOP: 1;/  INTAKE_STOP: 0;/',descriptor macro used twice at one edge)

flip-seq-keep: tool
	$(call check,messages,$@,-e 's/^  SEQ_KEEP: 1;/  SEQ_KEEP: 0;/',before the sequence number wrapped)

flip-cores-flush: tool
	$(call check,messages,$@,-e 's/^  CORES_FLUSH: 1;/  CORES_FLUSH: 0;/',before the sequence number wrapped)

flip-alias-strict: tool
	$(call check,messages,$@,-e 's/^  ALIAS_STRICT: 0;/  ALIAS_STRICT: 1;/',stale reply matched a tracker entry)

flip-arm-after-transfer: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  ARM_AFTER_TRANSFER: 1;/  ARM_AFTER_TRANSFER: 0;/',AHB transfer performed twice)

flip-arm-after-reset: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  ARM_AFTER_RESET: 1;/  ARM_AFTER_RESET: 0;/',performed after a core reset)

flip-error-at-reset: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  ERROR_AT_RESET: 1;/  ERROR_AT_RESET: 0;/',performed after a core reset)

flip-quiet-finish: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  QUIET_FINISH: 1;/  QUIET_FINISH: 0;/',OKAY for a transfer not performed)

flip-quiet-level: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  QUIET_FINISH: 1;/  QUIET_FINISH: 2;/',OKAY for a transfer not performed)

flip-ahb-overtake: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  AHB_OVERTAKE: 1;/  AHB_OVERTAKE: 0;/',deadlock)

flip-pending-hw: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  PENDING_HW: 1;/  PENDING_HW: 0;/',suppressed doorbell stays pending)

flip-rearm-error: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  REARM_ERROR: 1;/  REARM_ERROR: 0;/',AHB transfer completes)

flip-posted-order: tool
	$(call check,messages,$@,$(CONFIG2) -e 's/^  POSTED_ORDER: 1;/  POSTED_ORDER: 0;/',posted order)

clean:
	rm -rf $(BUILD)
