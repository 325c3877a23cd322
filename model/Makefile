RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --quiet --deadlock-detection stuck --counterexample-trace full
MODEL_CFLAGS := -O2 -mcx16

.PHONY: all tools models variants
all: models variants

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found" >&2; exit 1; }
	@mkdir -p $(BUILD)

# models that must pass
define passing
.PHONY: $(1)
models: $(1)
$(1): tools
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $(BUILD)/$(1).c $(1).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): FAILED (status $$$$status), see $(BUILD)/$(1).log" >&2; \
	  grep -A3 -E 'error trace for|not hit' $(BUILD)/$(1).log >&2; \
	  exit 1; \
	fi; \
	echo "$(1): no error, $$$$(grep -m1 -E '[0-9]+ states, ' $(BUILD)/$(1).log | grep -o -E '[0-9]+ states'), $$$$(( $$$$(date +%s) - start )) s"
endef

# variants that must fail with the given message: name, model, constant set false, message
define failing
.PHONY: $(1)
variants: $(1)
$(1): tools
	sed 's/^  $(3) : true;/  $(3) : false;/' $(2).m > $(BUILD)/$(1).m
	@! cmp -s $(2).m $(BUILD)/$(1).m || { echo "$(1): $(3) not found in $(2).m" >&2; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	if grep -q '$(4)' $(BUILD)/$(1).log; then \
	  echo "$(1): counterexample as expected ($(4)), trace in $(BUILD)/$(1).log"; \
	else \
	  echo "$(1): FAILED, expected a counterexample with \"$(4)\"" >&2; \
	  exit 1; \
	fi
endef

$(eval $(call passing,rpe_pipeline))
$(eval $(call passing,rpe_config))

$(eval $(call failing,pipeline_no_history1,rpe_pipeline,FORWARD_HISTORY1,hit differs from sequential processing))
$(eval $(call failing,pipeline_no_history2,rpe_pipeline,FORWARD_HISTORY2,undefined read data in the set view))
$(eval $(call failing,config_stale_request_arm,rpe_config,STALE_REQUEST_DROPS_ARM,an arm is applied after a core reset cancelled it))
$(eval $(call failing,config_short_core_reset,rpe_config,CORE_RESET_SETTLES,an arm is applied after a core reset cancelled it))
$(eval $(call failing,config_no_hold_off,rpe_config,HOLD_OFF_AFTER_HRESETN,request rises while the core is busy))
$(eval $(call failing,config_resend_flag,rpe_config,RESEND_WHILE_UNCONFIGURED,an idle crossing leaves the core configured))
$(eval $(call failing,config_count_ack_reset,rpe_config,COUNT_ACK_FOLLOWS_TOGGLE_IN_RESET,the counter copy mixes two snapshots))
$(eval $(call failing,config_snapshot_reset,rpe_config,SNAPSHOT_KEPT_IN_RESET,the counter copy mixes two snapshots))
