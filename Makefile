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
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: $(BUILD_DIR)/stitch/$(DESIGN).odb
	$(SIGNOFF) --early $<

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sources are built to GDS and the hand-off views, then the sign-off
# command and the project's own checks run on the result. Every step runs
# even when one before it fails, and build/signoff/summary.txt lists each.
# The whole run writes its main figures to runs/signoff.csv (--record), the
# file that a later run's record check compares with; commit it with the
# run's record. RECORD= leaves the file as it is, and the check then compares.
SUMMARY     := build/signoff/summary.txt
PLACED_ODB  := $(BUILD_DIR)/place/$(DESIGN).odb
FINAL_ODB   := $(BUILD_DIR)/final/$(DESIGN).odb
RECORD      ?= --record
OWN_CHECKS  := scan-shift four-state layout-targets-placed layout-targets bus-plan clock-targets netlist-latency handoff-check

.PHONY: signoff own-checks

signoff: final handoff
	@mkdir -p build/signoff
	@: > $(SUMMARY)
	@$(MAKE) --no-print-directory own-checks & \
	    $(SIGNOFF) $(RECORD) > build/signoff/signoff.log 2>&1; status=$$?; wait; \
	    printf "%-21s exit %s  %s\n" signoff $$status "$$(tail -n 1 build/signoff/signoff.log)" >> $(SUMMARY)
	@cat $(SUMMARY)
	@! grep -qv "exit 0" $(SUMMARY)

own-checks:
	@mkdir -p build/signoff
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECKS_ODB=$(FINAL_ODB) > build/signoff/$$check.log 2>&1; \
	    printf "%-21s exit %s  %s\n" $$check $$? "$$(grep -v '^make' build/signoff/$$check.log | tail -n 1)" >> $(SUMMARY); \
	done

# The cell mix and utilization of the placed database too
layout-targets-placed:
	$(MAKE) --no-print-directory layout-targets CHECKS_ODB=$(PLACED_ODB)
