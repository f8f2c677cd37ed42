# ============================================================================
# model.mk : protocol model checks, run by make model
# ============================================================================

MODEL_DIR   := build/protocol
MODEL_SRC   := protocol
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300
RUMUR       := rumur --threads 4 --quiet

# ----------------------------------------------------------------------------
# Models and variants
# ----------------------------------------------------------------------------

# Each broken variant is the model with one constant (NAME-VALUE) changed,
# and must fail.
PIPELINE_BROKEN := HISTORY_DEPTH-1 READ_SET_DELAY-0 FLUSH_WAITS-false
MESSAGES_BROKEN := IDLE_NEEDS_HOLD-false POWER_DRAIN_ON_IDLE-false CANDIDATE_LATCHED-false

DEADLOCK_wcb_pipeline := off
DEADLOCK_wcb_messages := stuck

MODEL_GOOD := $(MODEL_DIR)/wcb_pipeline.pass $(MODEL_DIR)/wcb_messages.pass
MODEL_BAD  := $(foreach v,$(PIPELINE_BROKEN),$(MODEL_DIR)/wcb_pipeline.$(v).fail) \
              $(foreach v,$(MESSAGES_BROKEN),$(MODEL_DIR)/wcb_messages.$(v).fail)

.PHONY: model
model: $(MODEL_GOOD) $(MODEL_BAD)
	@echo "MODEL PASS"

# ----------------------------------------------------------------------------
# Good models
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.pass: $(MODEL_SRC)/%.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@/usr/bin/time -f "run time %e s" -o $(MODEL_DIR)/$*.time \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|states," $(MODEL_DIR)/$*.log; cat $(MODEL_DIR)/$*.time; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    echo "FAIL $* (exit $$status, see $(MODEL_DIR)/$*.log)"; exit 1; \
	  fi
	@touch $@

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------

# A variant passes this check only when the checker reports an error trace.
# A timeout or a build failure is not an error trace, so it fails here too.
define broken_variant
$(MODEL_DIR)/$(1).$(2).fail: $(MODEL_SRC)/$(1).m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_DIR)
	@grep -q "^  $(word 1,$(subst -, ,$(2))) *:" $$< || { echo "FAIL $(1): no constant $(2)"; exit 1; }
	sed "s/^  \($(word 1,$(subst -, ,$(2)))\) *:.*;/  \1 : $(word 2,$(subst -, ,$(2)));/" $$< > $(MODEL_DIR)/$(1).$(2).m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$(1)) --output $(MODEL_DIR)/$(1).$(2).c $(MODEL_DIR)/$(1).$(2).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1).$(2) $(MODEL_DIR)/$(1).$(2).c -lpthread
	@timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1).$(2) > $(MODEL_DIR)/$(1).$(2).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 1 ] || ! grep -q "error trace for the error" $(MODEL_DIR)/$(1).$(2).log; then \
	    echo "FAIL $(1) with $(2) found no error (exit $$$$status)"; exit 1; \
	  fi; \
	  echo "$(1) with $(2): expected error:"; \
	  grep -A2 "error trace for the error" $(MODEL_DIR)/$(1).$(2).log | tail -1
	@touch $$@
endef

$(foreach v,$(PIPELINE_BROKEN),$(eval $(call broken_variant,wcb_pipeline,$(v))))
$(foreach v,$(MESSAGES_BROKEN),$(eval $(call broken_variant,wcb_messages,$(v))))
