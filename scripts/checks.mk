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

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

.PHONY: layout-targets

# SLVT share, utilization and east zone density of CHECKS_ODB. The limits can
# be set on the command line (TARGETS_SLVT_LIMIT, TARGETS_UTILIZATION and
# TARGETS_UTILIZATION_ALLOWANCE).
layout-targets:
	TARGETS_ODB=$(CHECKS_ODB) openroad -exit -no_splash -threads 2 scripts/layout_targets.tcl

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

# The segment table of doc/bus_plan.rst against a routed database, in the
# settings that flow/flow.mk exports. The database is read as it stands and
# is never rebuilt from here.
BUS_PLAN_ODB   ?= $(BUILD_DIR)/final/$(DESIGN).odb
BUS_PLAN_TABLE ?= doc/bus_plan.rst
BUS_PLAN_SPEF  ?=

.PHONY: bus-plan

bus-plan:
	$(call run_stage,scripts/bus_plan.tcl,bus_plan) \
	    BUS_PLAN_ODB=$(abspath $(BUS_PLAN_ODB)) \
	    BUS_PLAN_TABLE=$(abspath $(BUS_PLAN_TABLE)) \
	    BUS_PLAN_SPEF=$(if $(BUS_PLAN_SPEF),$(abspath $(BUS_PLAN_SPEF))) \
	    BUS_PLAN_OUT=$(abspath $(CHECKS_DIR))/bus_plan

# ----------------------------------------------------------------------------
# Netlist latency
# ----------------------------------------------------------------------------

.PHONY: netlist-latency

# The latency test of the testbench on the netlist of CHECKS_ODB, in
# Verilator, against the planned figure of doc/bus_plan.rst
netlist-latency:
	python3 scripts/netlist_latency.py --odb $(CHECKS_ODB) --out $(CHECKS_DIR)/netlist_latency
