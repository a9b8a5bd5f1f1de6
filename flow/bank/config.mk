# ============================================================================
# config.mk: ORFS settings for the bank partition
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_DIR := $(ROOT)/flow/bank

export DESIGN_NAME     = batzen_bank
export DESIGN_NICKNAME = bank
export PLATFORM        = asap7

# ----------------------------------------------------------- libraries ---
# LVT comes first, so flops and clock buffers are LVT. SLVT serves the
# critical paths only.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# ----------------------------------------------------------- synthesis ---
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(ROOT)/rtl/common/batzen_pkg.sv \
                            $(filter-out %/batzen_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(ROOT)/rtl/bank/*.sv))
export SDC_FILE               = $(ROOT)/constraints/bank/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------- floorplan ---
# Outline for 56% to 60% after the tree and hold repair. The core is
# 6.7 um taller than the key macros, which leaves the ports a band to
# spread over, and the three macro channels take the width that the target
# leaves: 17.88 um each.
export DIE_AREA  = 0 0 156.114 92.880
export CORE_AREA = 1.080 1.080 155.034 91.800

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/post_floorplan.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

# The macros are placed by floorplan.tcl. The macro placer still runs and
# would reject a fixed macro whose halo leaves the core, so it gets none.
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# --------------------------------------------------------------- place ---
# Slew repaired with 30% to spare, because routed nets came out slower than
# estimated: 64 pins broke the 320 ps limit at SS with no spare
# (bank-route-2), and 3 pins reached 338 ps with 20% (bank-eco-13).
export SLEW_MARGIN           = 30
# Close above the utilization, so that the middle area spreads evenly. At
# 0.66 the cells crowded above the timestamp macro and at the top of key
# macro 2, and the detailed router kept 48 markers there from its ninth
# pass on (bank-route-5).
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/post_detail_place.tcl
export FLOW_SCAN_ENABLE_FREE = 1
# The decision's output registers are repaired to 100 ps beyond the rest,
# so that about 100 ps remain after routing. The revision's eviction pick
# adds up to 81 ps on them from the request stage (the decision synthesized
# alone at SS, make eco-measure), and 20 ps must stay spare.
export FLOW_DECISION_MARGIN  = 100

# ---------------------------------------------------------- clock tree ---
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters at most 20 um across. The stash's gated field registers are
# spread over the middle area, and a leaf of 7 of them over 52 um gave
# 73 ps of clock slew at TT against sign-off's 60 (bank-route-2).
export CTS_CLUSTER_DIAMETER   = 20
# and at most 20 registers. One BUFx8 leaf of 30 registers over 14.5 x
# 11.6 um left 9 clock pins at 63.5 ps at TT (bank-eco-16); the tree
# builder's own limit gave 126 leaves, 33 of them with 30 or 31 sinks.
export CTS_CLUSTER_SIZE       = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock.tcl
export BLOCK_SDC              = $(SDC_FILE)
# Hold is repaired to 15 ps: flat timing across the hierarchy reads hold
# inside a partition a few ps worse than the partition alone, and the
# routed shift paths came out up to 14 ps worse than the tree step's
# estimate at a margin of 10 ps (bank-eco-13).
export HOLD_SLACK_MARGIN      = 15
# Setup is repaired to 50 ps, because sign-off read the routed decision
# paths 55 ps worse than the global route did (bank-route-3).
export SETUP_SLACK_MARGIN     = 50

# ------------------------------------------------------------- routing ---
export MIN_CLK_ROUTING_LAYER = M4
# The router stops after 20 passes, and the ECO stage routes the nets of
# any marker left again.
export DETAILED_ROUTE_END_ITERATION = 20
