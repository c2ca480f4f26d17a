# ============================================================================
# model.mk : Murphi model checks of the queue manager
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16 -pthread
RUMUR         := rumur

# The pipeline models are checked to a depth in cycles from reset, because
# their full state spaces do not finish within five minutes. The link run
# is the pipeline model with three queues and six slots, so that one work
# queue holds three queues and its links are written and read.
RUMUR_FLAGS_kauri_qm_operations     := --threads $(MODEL_THREADS) --deadlock-detection off
RUMUR_FLAGS_kauri_qm_pipeline       := --threads $(MODEL_THREADS) --deadlock-detection off --bound 28
RUMUR_FLAGS_kauri_qm_pipeline_links := --threads $(MODEL_THREADS) --deadlock-detection off --bound 18

MODELS := kauri_qm_operations kauri_qm_pipeline kauri_qm_pipeline_links

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model check $*"
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e "states explored in" -e "liveness constraints" $(MODEL_BUILD)/$*.log | tail -n 16; \
	exit $$status

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $< -o $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS_$*) $< -o $@

$(MODEL_BUILD)/kauri_qm_pipeline_links.c: $(MODEL_SOURCE)/kauri_qm_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  QUEUES        : 2;/  QUEUES        : 3;/' \
	    -e 's/^  SLOTS         : 5;/  SLOTS         : 6;/' $< > $(MODEL_BUILD)/kauri_qm_pipeline_links.m
	grep -q '^  QUEUES        : 3;' $(MODEL_BUILD)/kauri_qm_pipeline_links.m
	grep -q '^  SLOTS         : 6;' $(MODEL_BUILD)/kauri_qm_pipeline_links.m
	$(RUMUR) $(RUMUR_FLAGS_kauri_qm_pipeline_links) $(MODEL_BUILD)/kauri_qm_pipeline_links.m -o $@
