# Murphi models of the hold-and-release protocol, checked with rumur

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := protocol pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: model model-deps $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model-deps:
	apt-get update
	apt-get install -y rumur

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error. Its summary must also say that no error was found,
# so a verifier cut off by the time limit fails as well.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking, log in $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A 2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -m 1 -E 'failed|Deadlock|deadlock|liveness' $(MODEL_BUILD)/$*.log; \
	    echo "model $*: FAILED (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $*: no error found"
