# =====================================================================
# config.mk
# Block top layout settings
# =====================================================================

export DESIGN_NAME     = alee_sge
export DESIGN_NICKNAME = alee_sge
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..
PROJECT  := $(abspath $(FLOW_DIR)/..)

export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# ---------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT)/sdc/alee_sge.func.sdc
export LEVEL_SDC     = $(SDC_FILE)
export SHIFT_SDC     = $(PROJECT)/sdc/alee_sge.shift.sdc

# ---------------------------------------------------------------------
# Libraries, memories and the partition
# ---------------------------------------------------------------------
# The partition's views come from its own placed database
MEMORIES        = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
PARTITION_VIEWS ?= $(PROJECT)/build/sge_engine

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_VIEWS)/sge_engine.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/sge_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/sge_engine_fast.lib
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/sge_engine_slow.lib
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export HOLD_CELLS     = HB1xp67* HB2xp67* HB3xp67* HB4xp67*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# West band of 93 um, four columns of 91.8 um partitions with 12 um
# channels, two rows of 127.44 um around a 39.96 um spine, 3.24 um from
# the north and south edges (1.65:1). The spine and channels are set by
# the top's routed utilization and the spine's horizontal tracks. A
# 46.44 um spine left the utilization at 46.9%, and a 34.56 um spine at
# 54.3% (layout L11). With the fence tracker the 36.72 um spine of L24
# left detailed routing at over 1,000 violations beside column 2's east
# end, most of them on M2, M4 and M6.
export DIE_AREA  = 0 0 498.42 301.32
export CORE_AREA = 1.08 1.08 497.34 300.24

export PRE_FLOORPLAN_TCL  = $(PROJECT)/tools/layout_parts.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/alee_sge/floorplan.tcl
export KEEP_VARS          = 1
export PDN_TCL            = $(FLOW_DIR)/alee_sge/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/alee_sge/pdn_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/alee_sge/post_floorplan.tcl

export MACRO_PLACE_HALO  = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(FLOW_DIR)/alee_sge/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/alee_sge/pre_global_route.tcl

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY                = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/alee_sge/pre_place.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL        = $(FLOW_DIR)/alee_sge/post_detail_place.tcl
export SCAN_CHAINS                  = 64
export SCAN_EN_TILE                 = 8

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The tree's own skew is bounded well below the specification's 100 ps
# across the hierarchy, because the partitions' own 31 ps, the early and
# late derates and the routing come on top of it. At 60 ps the
# partitions farthest from the root came 122 ps after the earliest top
# register; at 25 ps the spread is 95.7 ps at 528 ps of insertion.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/alee_sge/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Test inputs and resets run 400 um from the east pins to the west
# partitions and the band. The repair after the tree cuts such wires,
# which the later repairs would leave whole once routed. Slew margins
# there stayed with the repair on the global route and made it buffer
# 124,756 nets.
export TEST_REPAIR_ARGS = -max_wire_length 100

# ---------------------------------------------------------------------
# Routing repair
# ---------------------------------------------------------------------
# Setup repair after the tree aims 20 ps beyond zero for the wires and
# couplings that detailed routing adds: one broadcast end missed by
# 25 ps after a flow with no margin. The repair on the global route
# runs with the same margins. The last slew, load, setup and hold misses
# are repaired on the routed database with extracted parasitics.
export SETUP_SLACK_MARGIN    = 20
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/tools/post_route_repair.tcl

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
