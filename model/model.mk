# ==========================================================================
# model.mk : Murphi protocol models, run outside CI
# ==========================================================================

MODEL_SRC    := model/murphi
MODEL_OUT    := build/murphi
MODEL_LIMIT  := 300
MODEL_CC     := cc -std=c11 -O2 -mcx16
RUMUR_FLAGS  := --threads 4 --colour off
MODEL_RUNS   := roc_messages roc_pipeline roc_pipeline-wide roc_pipeline-stream roc_pipeline-evict \
                roc_pipeline-queue roc_pipeline-slots
MODEL_FAULTS := $(addprefix fault-,$(basename $(notdir $(wildcard $(MODEL_SRC)/faults/*.sed))))

.PHONY: model model-faults model-rumur

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)

# --------------------------------------------------------------------------
# Model sources, size variants and faults
# --------------------------------------------------------------------------

$(MODEL_OUT)/roc_messages.m: $(MODEL_SRC)/roc_messages.m | model-rumur
	cp $< $@

$(MODEL_OUT)/roc_pipeline.m: $(MODEL_SRC)/roc_pipeline.m | model-rumur
	cp $< $@

# Size variants and faults are sed patches of a model. A patch that no
# longer applies must fail rather than run the model unchanged.
$(MODEL_OUT)/roc_pipeline-%.m: $(MODEL_SRC)/roc_pipeline.m $(MODEL_SRC)/roc_pipeline-%.sed | model-rumur
	sed -f $(MODEL_SRC)/roc_pipeline-$*.sed $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault-%.m: $(MODEL_SRC)/faults/%.sed $(MODEL_SRC)/roc_messages.m $(MODEL_SRC)/roc_pipeline.m | model-rumur
	sed -f $< $(MODEL_SRC)/$(firstword $(subst -, ,$*)).m > $@
	! cmp -s $(MODEL_SRC)/$(firstword $(subst -, ,$*)).m $@

# --------------------------------------------------------------------------
# Checkers
# --------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Every model must finish inside the limit with no error.
model: model-rumur $(addprefix $(MODEL_OUT)/,$(addsuffix .bin,$(MODEL_RUNS)))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run.bin > $(MODEL_OUT)/$$run.log 2>&1; rc=$$?; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_OUT)/$$run.log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$$run.log; then \
	    echo "PASS $$run:$$states"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "FAIL $$run: no result within $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "FAIL $$run: see $(MODEL_OUT)/$$run.log"; \
	    grep -m1 -E 'failed|Deadlock|liveness' $(MODEL_OUT)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Every fault must make the checker report an error inside the limit.
model-faults: model-rumur $(addprefix $(MODEL_OUT)/,$(addsuffix .bin,$(MODEL_FAULTS)))
	@status=0; \
	for run in $(MODEL_FAULTS); do \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run.bin > $(MODEL_OUT)/$$run.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q 'error(s) found' $(MODEL_OUT)/$$run.log; then \
	    echo "PASS $$run: $$(grep -m1 -E 'failed|Deadlock|liveness' $(MODEL_OUT)/$$run.log | sed 's/^[[:space:]]*//; s/^.*roc_[a-z0-9_-]*\.m:[0-9.-]*: //')"; \
	  else \
	    echo "FAIL $$run: the fault was not found (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

.SECONDARY:
