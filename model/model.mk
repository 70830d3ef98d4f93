# =============================================================================
# model.mk: protocol model checks and reference model self-test
# =============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
PYTHON3       ?= python3

MURPHI_MODELS := dlx_link dlx_writeback

.PHONY: model model-test
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MURPHI_MODELS)))

model-test:
	$(PYTHON3) $(MODEL_DIR)/test_model.py

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -pthread -o $@ $<

# A verifier that runs out of time fails, like one that finds an error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { echo "$*: no verdict in $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@
