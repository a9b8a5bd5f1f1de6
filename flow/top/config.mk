# ============================================================================
# config.mk: ORFS settings for the flow-steering table top level
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LEVEL_DIR := $(ROOT)/flow/top

export DESIGN_NAME     = batzen_fst
export DESIGN_NICKNAME = top
export PLATFORM        = asap7

# ----------------------------------------------------------- libraries ---
# LVT comes first, so flops and clock buffers are LVT. SLVT serves the
# critical paths only.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
# The partitions' Liberty views, one corner each, time their ports from the
# synthesis on, where the flow loads them into its first database. They are
# taken from the build folder that holds this level's own.
PARTITIONS := $(abspath $(WORK_HOME)/..)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PARTITIONS)/bank/batzen_bank_slow.lib \
                        $(PARTITIONS)/frontend/batzen_frontend_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PARTITIONS)/bank/batzen_bank_fast.lib \
                        $(PARTITIONS)/frontend/batzen_frontend_fast.lib

# The partitions enter as the abstracts of their views.
export ADDITIONAL_LEFS = $(PARTITIONS)/bank/batzen_bank.lef \
                         $(PARTITIONS)/frontend/batzen_frontend.lef

# The partitions' RTL is read only for their ports, but it names the SRAM
# macros, so their views are loaded for the reader as well.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# ----------------------------------------------------------- synthesis ---
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(ROOT)/rtl/common/batzen_pkg.sv \
                            $(filter-out %/batzen_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
                            $(sort $(wildcard $(ROOT)/rtl/bank/*.sv)) \
                            $(sort $(wildcard $(ROOT)/rtl/frontend/*.sv)) \
                            $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES       = batzen_bank batzen_frontend
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/blackboxes.tcl
export SDC_FILE               = $(ROOT)/constraints/top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------- floorplan ---
export DIE_AREA  = 0 0 644.382 141.480
export CORE_AREA = 1.080 1.080 643.302 140.400

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/post_floorplan.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

# The macros are placed by floorplan.tcl. The macro placer still runs and
# would reject a fixed macro whose halo leaves the core, so it gets none.
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.0

# Rows are cut in whole rows, to the halo rounded down (1.0 um kept rows to
# 0.81 um of a partition), while the core grid's M5 stripes stop 1.0 um
# short of it (pdn.tcl). The top rail of the last row under the frontend
# then met no stripe and dropped 24% (top-trial-9). Five rows (1.35 um) keep
# every rail at least 0.08 um inside the stripes' reach.
export MACRO_ROWS_HALO_Y = 1.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# --------------------------------------------------------------- place ---
export SLEW_MARGIN           = 20
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/post_detail_place.tcl
export FLOW_SCAN_ENABLE_FREE = 1

# ---------------------------------------------------------- clock tree ---
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/clock.tcl
export BLOCK_SDC              = $(SDC_FILE)
# Hold is repaired to 30 ps: the partitions' inputs lost 40 ps of hold
# from the tree's estimate to the global route's wires.
export HOLD_SLACK_MARGIN      = 30
# Setup is repaired to 30 ps. Without a margin, the lookup port's enable
# net (136 loads) missed by 44 ps at sign-off (top-route-5).
export SETUP_SLACK_MARGIN     = 30

# ------------------------------------------------------------- routing ---
export MIN_CLK_ROUTING_LAYER = M4

# CUGR. On the partitions' final views it ended with 19 of wire overflow,
# and the flow goes on. FastRoute left two gcells over by one track at the
# frontend's south-east corner, and the flow's incremental global route
# after it stops on that (GRT-0116). On the placed views (top-trial-8)
# FastRoute had ended without overflow and CUGR with 208.
export PRE_GLOBAL_ROUTE_TCL    = $(LEVEL_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS       = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 24
