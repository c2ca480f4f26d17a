# ============================================================================
# flow.mk : synthesis, floorplan and placement of the flat block
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow
FLOW_HOME   ?= /opt/orfs/flow
DESIGN      := kauri_qm

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 is left out because it has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS        := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
               WORK_HOME=$(BUILD_DIR)/orfs \
               FLOW_BUILD_DIR=$(BUILD_DIR) \
               DONT_USE_CELLS="$(DONT_USE)"

# One OpenROAD session of the project's own, with the ORFS settings exported
run_stage   = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------

# A stage depends on checksum stamps of its inputs, not on the files. A stamp
# is rewritten only when its file's content changes, so a checkout or a touch
# that leaves the content alone redoes nothing.
STAMP_DIR   := $(BUILD_DIR)/inputs
inputs       = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@cd $(PROJECT_DIR) && sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

RTL         := $(call inputs,$(sort $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
SDC         := $(call inputs,constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc)
SETTINGS    := $(call inputs,flow/config.mk flow/load.tcl)

.PHONY: synth floorplan place ci-place check-floorplan clean-flow

synth:      $(BUILD_DIR)/synth/$(DESIGN).v
floorplan:  $(BUILD_DIR)/grid/$(DESIGN).odb
place:      $(BUILD_DIR)/place/$(DESIGN).odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD_DIR)/synth/$(DESIGN).v: $(RTL) $(SDC) $(call inputs,flow/config.mk)
	$(ORFS) synth
	mkdir -p $(@D)
	cp $(BUILD_DIR)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(@D)/

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/synth/$(DESIGN).v $(call inputs,flow/floorplan.tcl) $(SETTINGS)
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/grid/$(DESIGN).odb: $(BUILD_DIR)/floorplan/$(DESIGN).odb $(call inputs,flow/grid.tcl) $(SETTINGS)
	$(call run_stage,flow/grid.tcl,2_2_grid)

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/grid/$(DESIGN).odb $(call inputs,flow/scan_swap.tcl) $(SETTINGS)
	$(call run_stage,flow/scan_swap.tcl,3_1_scan_swap)

$(BUILD_DIR)/global_place/$(DESIGN).odb: $(BUILD_DIR)/scan/$(DESIGN).odb $(call inputs,flow/global_place.tcl) $(SETTINGS)
	$(call run_stage,flow/global_place.tcl,3_2_global_place)

$(BUILD_DIR)/stitch/$(DESIGN).odb: $(BUILD_DIR)/global_place/$(DESIGN).odb $(call inputs,flow/scan_stitch.tcl) $(SETTINGS)
	$(call run_stage,flow/scan_stitch.tcl,3_3_scan_stitch)

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/stitch/$(DESIGN).odb $(call inputs,flow/detail_place.tcl) $(SETTINGS)
	$(call run_stage,flow/detail_place.tcl,3_4_detail_place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The constraints of both modes, the macros, the supplies and the floorplan
# rules are checked on the globally placed design, whose chains are stitched.
# A utilization miss is open, not failed, up to the placed figure that the
# open items list for it.
FLOORPLAN_PENDING ?= $(PROJECT_DIR)/signoff/pending

ci-place: $(BUILD_DIR)/stitch/$(DESIGN).odb
	$(call run_stage,flow/ci_check.tcl,ci_check_func) \
	    CHECK_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc
	$(call run_stage,flow/ci_check.tcl,ci_check_shift) \
	    CHECK_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan_global) \
	    CHECK_ODB=$< CHECK_LEGALIZED=0 CHECK_PENDING=$(abspath $(FLOORPLAN_PENDING))

check-floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan) \
	    CHECK_ODB=$< CHECK_LEGALIZED=1 CHECK_PENDING=$(abspath $(FLOORPLAN_PENDING))

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(BUILD_DIR)/place/$(DESIGN).odb
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD_DIR)/place/boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	klayout -zz -rd source=$(BUILD_DIR)/place/boxes.txt -rd target=runs/kauri_qm_placed.png -r scripts/layout_picture.py

# The routed block, M4 to M7, from the final GDS
picture-routed: $(BUILD_DIR)/final/$(DESIGN).gds
	klayout -zz -rd gds=$< -rd target=runs/kauri_qm_routed.png -r scripts/layout_routed_picture.py

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final views
# ----------------------------------------------------------------------------

.PHONY: cts route eco final

cts:        $(BUILD_DIR)/cts/$(DESIGN).odb
route:      $(BUILD_DIR)/route/$(DESIGN).odb
eco:        $(BUILD_DIR)/eco/$(DESIGN).odb
final:      $(BUILD_DIR)/final/$(DESIGN).gds

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/place/$(DESIGN).odb $(call inputs,flow/cts.tcl flow/clock_tree.tcl flow/scan_reorder.tcl) $(SETTINGS)
	$(call run_stage,flow/cts.tcl,4_1_cts)

$(BUILD_DIR)/global_route/$(DESIGN).odb: $(BUILD_DIR)/cts/$(DESIGN).odb $(call inputs,flow/global_route.tcl) $(SETTINGS)
	$(call run_stage,flow/global_route.tcl,5_1_global_route)

# Detailed routing is most of the run time and scales with threads, and
# nothing else of the flow runs beside it, so it and the ECO routes take more
# threads than the other stages.
ROUTE_CORES ?= 12

$(BUILD_DIR)/route/$(DESIGN).odb: $(BUILD_DIR)/global_route/$(DESIGN).odb $(call inputs,flow/detail_route.tcl) $(SETTINGS)
	$(call run_stage,flow/detail_route.tcl,5_2_detail_route) NUM_CORES=$(ROUTE_CORES)

# The ECO stage reads the routed database with the route stage's extracted
# parasitics, mends what is left of setup, hold, slew and load, and routes
# the changed nets while every other net keeps its wires (flow/eco_route.tcl). Up to
# three more rounds repair and route again when the round before still shows
# a miss in its own extraction, and do nothing otherwise. With nothing to mend, or with
# ECO_REPAIR=0, the stage passes the routed database on as a file copy, so
# the final views always come from its output.
ECO_REPAIR  ?= 1

# A route session that stops on DRT-1231 lists the nets that the message
# names and exits, and the next attempt, a new session, opens them as well.
ECO_ATTEMPTS := 1 2 3 4

eco_route = for attempt in $(ECO_ATTEMPTS); do \
	        $(call run_stage,flow/eco_route.tcl,$(2)_$$attempt) ECO_ROUND=$(1) ECO_ATTEMPT=$$attempt \
	            NUM_CORES=$(ROUTE_CORES) && exit 0; \
	        test -s $(BUILD_DIR)/eco/round$(1)/reopen_$$attempt.txt || exit 1; \
	    done; exit 1

$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/route/$(DESIGN).odb $(call inputs,flow/eco.tcl flow/eco_route.tcl flow/eco_areas.tcl) $(SETTINGS)
	$(call run_stage,flow/eco.tcl,5_3_eco) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=1
	($(call eco_route,1,5_4_eco_route))
	$(call run_stage,flow/eco.tcl,5_5_eco_second) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=2
	($(call eco_route,2,5_6_eco_route_second))
	$(call run_stage,flow/eco.tcl,5_7_eco_third) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=3
	($(call eco_route,3,5_8_eco_route_third))
	$(call run_stage,flow/eco.tcl,5_9_eco_fourth) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=4
	($(call eco_route,4,5_10_eco_route_fourth))

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/eco/$(DESIGN).odb $(call inputs,flow/finish.tcl flow/reroute.tcl) $(SETTINGS)
	$(call run_stage,flow/finish.tcl,6_1_finish)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-check

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
FINAL_GDS       := $(BUILD_DIR)/final/$(DESIGN).gds
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIB     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner)_early.lib)
HANDOFF         := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef _func.sdc _shift.sdc) \
                   $(HANDOFF_SPEF) $(HANDOFF_LIB)

# The platform names no typical corner, so its libraries are given here.
TYPICAL_LIBS    := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

handoff:    $(HANDOFF)

# The finish stage writes the final database, DEF and netlist with the GDS,
# so the GDS target stands for all of them.
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final/$(DESIGN).v $@

# The constraints of both modes as signed off. They source the sign-off
# command's port budget procedures.
$(HANDOFF_DIR)/$(DESIGN)_func.sdc:  $(call inputs,constraints/$(DESIGN)_func.sdc)
$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(call inputs,constraints/$(DESIGN)_shift.sdc)
$(HANDOFF_DIR)/$(DESIGN)_%.sdc:
	mkdir -p $(@D)
	cp $(PROJECT_DIR)/constraints/$(DESIGN)_$*.sdc $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_GDS) $(call inputs,flow/handoff.tcl) $(SETTINGS)
	$(call run_stage,flow/handoff.tcl,7_1_handoff_abstract) HANDOFF_VIEW=abstract CORNERS=slow

# One extraction writes the parasitics of every corner.
$(HANDOFF_SPEF) &: $(FINAL_GDS) $(call inputs,flow/handoff.tcl) $(SETTINGS)
	$(call run_stage,flow/handoff.tcl,7_2_handoff_parasitics) HANDOFF_VIEW=parasitics CORNERS=slow

# Each corner's late and early views are written in a session that loads
# that corner alone.
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%_early.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(call inputs,flow/handoff.tcl) $(SDC) $(SETTINGS)
	$(call run_stage,flow/handoff.tcl,7_3_handoff_$*) HANDOFF_VIEW=model CORNERS=$* $(TYPICAL_LIBS)

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------

.PHONY: handoff-check-abstract handoff-check-netlist handoff-check-gds handoff-timing handoff-pins

# Each view is read by the tool that the top reads it with. The views are
# read as they stand in HANDOFF_CHECK_DIR and never rebuilt from here.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(BUILD_DIR)/handoff_check
HANDOFF_ODB       ?= $(BUILD_DIR)/final/$(DESIGN).odb
HANDOFF_VIEWS      = $(abspath $(HANDOFF_CHECK_DIR))/$(DESIGN)
KIT_LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETLIST_LIBS      := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_*VT_SS_nldm_*)) \
                     $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram_32x46,$(KIT_LIB_DIR)/$(macro).lib)

# Every part runs even when an earlier one fails, so that one pass gives the
# verdict of each view.
HANDOFF_PARTS     := handoff-check-abstract handoff-check-netlist handoff-check-gds handoff-timing

handoff-check:
	@failed=""; \
	for part in $(HANDOFF_PARTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff check: FAIL in$$failed"; exit 1; fi; \
	echo "handoff check: PASS"

handoff-check-abstract:
	$(call run_stage,scripts/handoff_readback.tcl,handoff_readback) HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR))

handoff-check-netlist:
	python3 $(PROJECT_DIR)/scripts/handoff_netlist.py --netlist $(HANDOFF_VIEWS).v --lef $(HANDOFF_VIEWS).lef \
	    --liberty $(NETLIST_LIBS) --out $(abspath $(HANDOFF_CHECK_OUT))/netlist

handoff-check-gds:
	klayout -zz -rd gds=$(HANDOFF_VIEWS).gds -rd lef=$(HANDOFF_VIEWS).lef \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r $(PROJECT_DIR)/scripts/handoff_gds.py

# The port times of the model against those of the final database with its
# parasitics, one corner per session, within the limits of doc/integration.rst
handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_CORNERS))
	python3 $(PROJECT_DIR)/scripts/handoff_compare.py --times $(abspath $(HANDOFF_CHECK_OUT))/timing \
	    --corners $(HANDOFF_CORNERS) --limits $(PROJECT_DIR)/doc/integration.rst

handoff-timing-%:
	$(call run_stage,scripts/handoff_timing.tcl,handoff_timing_block_$*) TIMING_SIDE=block CORNERS=$* $(TYPICAL_LIBS) \
	    HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) TIMING_ODB=$(abspath $(HANDOFF_ODB)) \
	    TIMING_OUT=$(abspath $(HANDOFF_CHECK_OUT))/timing
	$(call run_stage,scripts/handoff_timing.tcl,handoff_timing_model_$*) TIMING_SIDE=model CORNERS=$* $(TYPICAL_LIBS) \
	    HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) TIMING_OUT=$(abspath $(HANDOFF_CHECK_OUT))/timing

# Pin and strap tables of doc/integration.rst from the final database, with
# the name of its run (PINS_RUN=r08)
handoff-pins:
	$(if $(PINS_RUN),,$(error PINS_RUN must name the run of the final database))
	$(call run_stage,scripts/handoff_pins.tcl,handoff_pins) PINS_ODB=$(abspath $(HANDOFF_ODB)) \
	    PINS_TABLE=$(PROJECT_DIR)/doc/integration_pins.rst PINS_RUN=$(PINS_RUN)
