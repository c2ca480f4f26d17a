# ============================================================================
# checks.mk : scan shift and four-state simulations
# ============================================================================

CHECKS_DIR  ?= build/checks
CHECKS_ODB  ?= build/flow/place/kauri_qm.odb
CHAIN_LIST  ?= build/flow/stitch/scan_chains.txt

.PHONY: scan-shift four-state

# Every chain of the netlist of CHECKS_ODB is flushed in shift mode, with the
# chain lengths that stitching recorded.
scan-shift:
	python3 scripts/scan_shift.py --odb $(CHECKS_ODB) --chains $(CHAIN_LIST) --out $(CHECKS_DIR)/scan_shift

# The RTL and the netlist of CHECKS_ODB, in Icarus
four-state:
	python3 scripts/four_state.py --odb $(CHECKS_ODB) --out $(CHECKS_DIR)/four_state
