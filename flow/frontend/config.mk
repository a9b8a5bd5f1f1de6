# ============================================================================
# config.mk: ORFS settings for the frontend partition
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_DIR := $(ROOT)/flow/frontend

export DESIGN_NAME     = batzen_frontend
export DESIGN_NICKNAME = frontend
export PLATFORM        = asap7

# ----------------------------------------------------------- libraries ---
# LVT comes first, so flops and clock buffers are LVT. SLVT serves the
# critical paths only.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# ----------------------------------------------------------- synthesis ---
export SYNTH_HDL_FRONTEND = slang
# Read unpacked arrays as plain registers. As memories, their entries are
# folded into wide words that reuse the names [0] and [1], and the RTL
# compare then pairs them with the wrong entries.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export VERILOG_FILES      = $(ROOT)/rtl/common/batzen_pkg.sv \
                            $(filter-out %/batzen_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(ROOT)/rtl/frontend/*.sv))
export SDC_FILE               = $(ROOT)/constraints/frontend/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------- floorplan ---
# Outline for 62% to 66% after the tree and hold repair, wide enough for
# the four bank-bus groups of floorplan.tcl: 94 rows by 4,617 sites.
export DIE_AREA  = 0 0 251.478 27.540
export CORE_AREA = 1.080 1.080 250.398 26.460

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/post_floorplan.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# --------------------------------------------------------------- place ---
# Close above the utilization, so that the cells spread evenly over the
# thin core, where global routing is tight east-west (frontend-route-5).
export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/post_detail_place.tcl
export FLOW_SCAN_ENABLE_FREE = 1

# ---------------------------------------------------------- clock tree ---
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/clock.tcl
export BLOCK_SDC              = $(SDC_FILE)
# Hold is repaired to 10 ps: flat timing across the hierarchy reads hold
# inside a partition a few ps worse than the partition alone, and the
# flow's parasitics differ a little from sign-off's extraction.
export HOLD_SLACK_MARGIN      = 10
# Setup is repaired to 30 ps, because sign-off read the routed request
# key paths 16 ps worse than the global route did (frontend-route-3).
export SETUP_SLACK_MARGIN     = 30

# ------------------------------------------------------------- routing ---
export MIN_CLK_ROUTING_LAYER = M4
# The router stops after 20 passes, and the ECO stage routes the nets of
# any marker left again (frontend-route-7 kept one marker from pass 30 to 64).
export DETAILED_ROUTE_END_ITERATION = 20
