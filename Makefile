# ============================================================================
# Makefile : build, check and hand-off targets of Kauri-QM
# ============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/kauri_qm.toml

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: ci bench mutants early test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks on the RTL, then the flow through global placement with
# the early constraint and tap checks on the placed database.
ci: bench-ci ci-place early

bench-ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: $(BUILD_DIR)/stitch/$(DESIGN).odb
	$(SIGNOFF) --early $<
