# =====================================================================
# config.mk
# Engine partition layout settings
# =====================================================================

export DESIGN_NAME     = sge_engine
export DESIGN_NICKNAME = sge_engine
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..
PROJECT  := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT)/sdc/sge_engine.func.sdc
export LEVEL_SDC     = $(SDC_FILE)

# ---------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform bars the thin cells; the flops without a scan twin go too.
# The HB delay cells are freed for hold repair after the tree.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export HOLD_CELLS     = HB1xp67* HB2xp67* HB3xp67* HB4xp67*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# 91.8 x 127.44 um for 58% placed utilization at STAGE_DEPTH 3. The
# width and with it the spine-edge pins stay as they were at depth 4.
export DIE_AREA  = 0 0 91.8 127.44
export CORE_AREA = 1.08 1.08 90.72 126.36

# Pins are placed once, in the floorplan. The flow's later stages keep
# seeing FOOTPRINT_TCL only with KEEP_VARS, and otherwise place them anew.
export FOOTPRINT_TCL      = $(FLOW_DIR)/sge_engine/pins.tcl
export KEEP_VARS          = 1
export PDN_TCL            = $(FLOW_DIR)/sge_engine/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M3

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY         = 0.64
export DONT_BUFFER_PORTS     = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS           = 8
# Tiles of 6 um keep the enable's leaf nets within the slew limit once
# routed (8 um tiles gave 0.343 ns at the SE pins against 0.32)
export SCAN_EN_TILE          = 6

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export TEST_REPAIR_ARGS       = -slew_margin 10 -cap_margin 15
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
