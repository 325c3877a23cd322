RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --quiet --deadlock-detection stuck --counterexample-trace full
MODEL_CFLAGS := -O2 -mcx16

.PHONY: all tools models variants

# the models run one after another on THREADS threads each, then the variants on one thread
# each, THREADS of them at a time; make before 4.4 has no .WAIT and runs everything in turn
ifeq ($(firstword $(sort $(MAKE_VERSION) 4.4)),4.4)
MAKEFLAGS += -j$(THREADS) --output-sync=target --no-print-directory
.NOTPARALLEL: models
all: models .WAIT variants
else
all: models variants
endif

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

# the configuration model, once per crossing: name, constants set false
define config_passing
.PHONY: $(1)
models: $(1)
$(1): tools
	sed $(foreach constant,$(2),-e 's/^  $(constant) : true;/  $(constant) : false;/') rpe_config.m > $(BUILD)/$(1).m
	@for constant in $(2); do grep -q "^  $$$$constant : false;" $(BUILD)/$(1).m || { echo "$(1): $$$$constant not found in rpe_config.m" >&2; exit 1; }; done
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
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

# configuration variants that must fail: name, constants set false, message
define config_failing
.PHONY: $(1)
variants: $(1)
$(1): tools
	sed $(foreach constant,$(2),-e 's/^  $(constant) : true;/  $(constant) : false;/') rpe_config.m > $(BUILD)/$(1).m
	@for constant in $(2); do grep -q "^  $$$$constant : false;" $(BUILD)/$(1).m || { echo "$(1): $$$$constant not found in rpe_config.m" >&2; exit 1; }; done
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	if grep -q '$(3)' $(BUILD)/$(1).log; then \
	  echo "$(1): counterexample as expected ($(3)), trace in $(BUILD)/$(1).log"; \
	else \
	  echo "$(1): FAILED, expected a counterexample with \"$(3)\"" >&2; \
	  exit 1; \
	fi
endef

$(eval $(call passing,rpe_pipeline))
$(eval $(call passing,rpe_pipeline3))
$(eval $(call config_passing,config_transfer,COUNTER_CROSSING))
$(eval $(call config_passing,config_counters,TRANSFER_CROSSING))

$(eval $(call failing,pipeline_no_history1,rpe_pipeline,FORWARD_HISTORY1,hit differs from sequential processing))
$(eval $(call failing,pipeline_no_history2,rpe_pipeline,FORWARD_HISTORY2,undefined read data in the set view))

# one per spacing from one to six, then the way choice
$(eval $(call failing,pipeline3_no_loop_forward,rpe_pipeline3,FORWARD_LOOP,hit differs from sequential processing))
$(eval $(call failing,pipeline3_no_update_forward,rpe_pipeline3,FORWARD_UPDATE,hit differs from sequential processing))
$(eval $(call failing,pipeline3_no_write_back_forward,rpe_pipeline3,FORWARD_WRITE_BACK,hit differs from sequential processing))
$(eval $(call failing,pipeline3_no_history1,rpe_pipeline3,FORWARD_HISTORY1,hit differs from sequential processing))
$(eval $(call failing,pipeline3_no_history2,rpe_pipeline3,FORWARD_HISTORY2,undefined read data in the set view))
$(eval $(call failing,pipeline3_late_write,rpe_pipeline3,WRITE_AT_EDGE_9,undefined read data in the set view))
$(eval $(call failing,pipeline3_rival_of_three,rpe_pipeline3,PAIR_PER_WRITTEN_WAY,a miss breaks a tie toward the higher-numbered way))
$(eval $(call failing,pipeline3_pair_tie,rpe_pipeline3,PAIR_TIE_TO_LOWER,a miss breaks a tie toward the higher-numbered way))
$(eval $(call failing,pipeline3_least_tie,rpe_pipeline3,LEAST_TIE_TO_LOWER,a miss breaks a tie toward the higher-numbered way))
$(eval $(call failing,pipeline3_written_tie,rpe_pipeline3,WRITTEN_TIE_TO_LOWER,a miss breaks a tie toward the higher-numbered way))

# longest first, so that the parallel variants end together
$(eval $(call config_failing,config_no_withdrawn,COUNTER_CROSSING WITHDRAWN_RULE,an idle crossing leaves the core with the last committed set))
$(eval $(call config_failing,config_hclk_stop,COUNTER_CROSSING HCLK_RUNS_IN_CORE_RESET,an arm is applied after a core reset cancelled it))
$(eval $(call config_failing,config_no_seen_low,COUNTER_CROSSING HCLK_RUNS_IN_CORE_RESET SEEN_LOW_RULE,the core took a transfer that it had taken before or that a core reset abandoned))
$(eval $(call config_failing,config_short_core_reset,COUNTER_CROSSING SIXTEEN_EDGE_CORE_RESET,an arm is applied after a core reset cancelled it))
$(eval $(call config_failing,config_hclk_stop_counters,TRANSFER_CROSSING HCLK_RUNS_IN_CORE_RESET,the counter copy mixes two snapshots))
$(eval $(call config_failing,config_copy_ack_reset,TRANSFER_CROSSING COPY_ACK_WITHOUT_RESET,the counter copy mixes two snapshots))
$(eval $(call config_failing,config_snapshot_reset,TRANSFER_CROSSING SNAPSHOT_WITHOUT_RESET,the counter copy mixes two snapshots))
$(eval $(call config_failing,config_no_copy_settle,TRANSFER_CROSSING COPY_SETTLE,the counter copy takes a snapshot register that no capture wrote))
