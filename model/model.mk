# ============================================================================
# model.mk: Murphi models of the migration exchange and bank pipeline
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := migration bank_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

RUMUR ?= rumur
CC    ?= gcc

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_NAMES)))
	@cat $^

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --value-type int32_t --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A model that errs, is cut off by the time limit or prints no verdict fails.
.SECONDARY:

$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  states=$$(grep -m1 -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "MODEL PASS $* $$states" > $@; \
	  else \
	    echo "MODEL FAIL $* (exit $$status) $$states"; \
	    grep -m1 -A2 'error trace for' $(MODEL_BUILD)/$*.log; \
	    exit 1; \
	  fi
