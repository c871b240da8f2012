# Murphi models of the reference cache (run outside CI)

MODEL_DIR := build/cache/murphi
MODEL_LIMIT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-messages model-pipeline model-no-halt-rule model-pending-victim model-no-bypass

model: model-messages model-pipeline model-no-halt-rule model-pending-victim model-no-bypass
	@echo "MODEL PASS"

$(MODEL_DIR):
	mkdir -p $@

# Build and run one model, which must report no error
define run_model
	command -v rumur
	rumur $(RUMUR_FLAGS) $(1) --output $(MODEL_DIR)/$(2).c
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || \
	  { tail -40 $(MODEL_DIR)/$(2).log; echo "MODEL FAIL $(2)"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$(2).log
	grep "states, " $(MODEL_DIR)/$(2).log
endef

# Build and run a configuration that must fail with the given message
define expect_failure
	command -v rumur
	rumur $(RUMUR_FLAGS) $(1) --output $(MODEL_DIR)/$(2).c
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$(3)" $(MODEL_DIR)/$(2).log; then \
	    tail -20 $(MODEL_DIR)/$(2).log; echo "MODEL FAIL $(2) did not find: $(3)"; exit 1; \
	  fi
	@echo "$(2) fails as expected: $(3)"
endef

model-messages: | $(MODEL_DIR)
	$(call run_model,murphi/cache_messages.m,cache_messages)

model-pipeline: | $(MODEL_DIR)
	$(call run_model,murphi/cache_pipeline.m,cache_pipeline)

# Core reset at any time instead of only while halted
model-no-halt-rule: | $(MODEL_DIR)
	sed 's/^  HALT_RULE: true;/  HALT_RULE: false;/' murphi/cache_messages.m > $(MODEL_DIR)/cache_no_halt_rule.m
	grep -q "^  HALT_RULE: false;" $(MODEL_DIR)/cache_no_halt_rule.m
	$(call expect_failure,$(MODEL_DIR)/cache_no_halt_rule.m,cache_no_halt_rule,stale beat taken as fill data)

# Victim chosen by the pointer alone, pending or not
model-pending-victim: | $(MODEL_DIR)
	sed 's/if !chosen & !seen\[(base + n) % NWAYS\]\.pending then/if !chosen then/' \
	  murphi/cache_pipeline.m > $(MODEL_DIR)/cache_pending_victim.m
	! cmp -s murphi/cache_pipeline.m $(MODEL_DIR)/cache_pending_victim.m
	$(call expect_failure,$(MODEL_DIR)/cache_pending_victim.m,cache_pending_victim,a pending line is never a victim)

# Lookup blind to the allocation of the cycle before
model-no-bypass: | $(MODEL_DIR)
	sed 's/^  ALLOCATION_BYPASS: true;/  ALLOCATION_BYPASS: false;/' murphi/cache_pipeline.m > $(MODEL_DIR)/cache_no_bypass.m
	grep -q "^  ALLOCATION_BYPASS: false;" $(MODEL_DIR)/cache_no_bypass.m
	$(call expect_failure,$(MODEL_DIR)/cache_no_bypass.m,cache_no_bypass,a pending line is never a victim)
