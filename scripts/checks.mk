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
# Verilator, against the planned figure that the testbench holds
netlist-latency:
	python3 scripts/netlist_latency.py --odb $(CHECKS_ODB) --out $(CHECKS_DIR)/netlist_latency

# ----------------------------------------------------------------------------
# Clock targets
# ----------------------------------------------------------------------------

# Skew, insertion delay, clock slew and hold buffers of a routed database
# (the final one unless CHECKS_ODB is given), one corner a session. The slow
# session extracts the parasitics, which the typical and fast sessions read,
# unless CLOCK_TARGETS_SPEF names a file for every corner. The limits can be
# set on the command line (CLOCK_TARGETS_SKEW, CLOCK_TARGETS_INSERTION,
# CLOCK_TARGETS_SLEW and CLOCK_TARGETS_HOLD_BUFFERS). A clock-tree stage
# database, which has no wires, is measured with CLOCK_TARGETS_PARASITICS set
# to placement, and each session then estimates its own parasitics.
CLOCK_TARGETS_ODB         = $(if $(filter command line,$(origin CHECKS_ODB)),$(CHECKS_ODB),$(BUILD_DIR)/final/$(DESIGN).odb)
CLOCK_TARGETS_OUT         = $(abspath $(CHECKS_DIR))/clock_targets
CLOCK_TARGETS_SPEF       ?=
CLOCK_TARGETS_PARASITICS ?= extracted
CLOCK_TARGETS_CORNERS    := slow typical fast

clock_targets_session = $(call run_stage,scripts/clock_targets.tcl,clock_targets_$(1)) \
    CORNERS=$(1) $(TYPICAL_LIBS) NUM_CORES=2 \
    CLOCK_TARGETS_ODB=$(abspath $(CLOCK_TARGETS_ODB)) CLOCK_TARGETS_OUT=$(CLOCK_TARGETS_OUT) \
    CLOCK_TARGETS_SPEF=$(2) CLOCK_TARGETS_PARASITICS=$(CLOCK_TARGETS_PARASITICS)

.PHONY: clock-targets

# Every session runs even when one before it fails. A corner passes only when
# its report ends in a pass, so a session that stops early fails its corner.
clock-targets:
	rm -rf $(CLOCK_TARGETS_OUT)
	mkdir -p $(CLOCK_TARGETS_OUT)
	-$(call clock_targets_session,slow,$(if $(CLOCK_TARGETS_SPEF),$(abspath $(CLOCK_TARGETS_SPEF))))
	-$(call clock_targets_session,typical,$(abspath $(or $(CLOCK_TARGETS_SPEF),$(CLOCK_TARGETS_OUT)/$(DESIGN).spef)))
	-$(call clock_targets_session,fast,$(abspath $(or $(CLOCK_TARGETS_SPEF),$(CLOCK_TARGETS_OUT)/$(DESIGN).spef)))
	@failed=""; \
	for corner in $(CLOCK_TARGETS_CORNERS); do \
	    grep -qx "clock targets $$corner: PASS" $(CLOCK_TARGETS_OUT)/$$corner.rpt 2>/dev/null || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock targets: FAIL at$$failed"; exit 1; fi; \
	echo "clock targets: PASS"
