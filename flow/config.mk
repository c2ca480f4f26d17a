# ============================================================================
# config.mk : flow settings of the flat block
# ============================================================================

export DESIGN_NAME            = kauri_qm
export DESIGN_NICKNAME        = kauri_qm
export PLATFORM               = asap7

export PROJECT_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_BUILD_DIR         = $(PROJECT_DIR)/build/flow
export NUM_CORES              = 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT

export MACRO_NAMES            = fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram_32x46
export ADDITIONAL_LEFS        = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# The macros have one typical view, which both corners read.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(PROJECT_DIR)/rtl/kauri_qm_pkg.sv \
                                $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIER_SEPARATOR   = /
export SDC_FILE               = $(PROJECT_DIR)/constraints/kauri_qm_func.sdc

# Mapped at the slow corner. Adders go through ABC with the rest of the logic,
# and only the flow's own ABC pass runs, with its delay script.
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze: 52% of the synthesized cells, flops
# at the area of their scan twins, and macros, in a 3:1 die on the row and
# site grid. The floorplan check holds the placed block to all of it.
export CORE_UTILIZATION       = 52
export DIE_ASPECT_RATIO       = 3
export CORE_WIDTH             = 429.84
export CORE_HEIGHT            = 140.40
export CORE_MARGIN            = 2.16
export MACRO_HALO             = 1.08
export MACRO_GAP              = 6.0
export PIN_CHANNEL_WIDTH      = 8.0
export MIN_LOGIC_STRIP        = 10.0
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4

# Repair buffers may raise the placed utilization this many points.
export UTILIZATION_GROWTH     = 1

# ----------------------------------------------------------------------------
# Power grid and taps
# ----------------------------------------------------------------------------

export TAP_DISTANCE           = 25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export CELL_PAD_IN_SITES      = 1
export SETUP_SLACK_MARGIN     = 0
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_L

# The routability passes took 24 of the 29 minutes of global placement at
# 127,000 cells, where 0.8% of the routing tiles overflowed before them.
export GPL_ROUTABILITY_DRIVEN = 0

export SCAN_CHAINS            = 8
export SCAN_BAND_HEIGHT       = 5.4
