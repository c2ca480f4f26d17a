# ============================================================================
# model.mk : Murphi model checks of the queue manager
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16 -pthread
RUMUR         := rumur

# The pipeline model is checked to a depth of 30 cycles from reset, because
# its full state space does not finish within five minutes.
RUMUR_FLAGS_kauri_qm_operations := --threads $(MODEL_THREADS) --deadlock-detection off
RUMUR_FLAGS_kauri_qm_pipeline   := --threads $(MODEL_THREADS) --deadlock-detection off --bound 30

MODELS := kauri_qm_operations kauri_qm_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model check $*"
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e "states explored in" -e "liveness constraints" $(MODEL_BUILD)/$*.log | tail -n 8; \
	exit $$status

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $< -o $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS_$*) $< -o $@
