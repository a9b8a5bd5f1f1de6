# ============================================================================
# eco.mk: threshold-swap ECO stage between route and final
# ============================================================================

# Levels whose routed database goes through flow/common/eco.tcl before the
# final stage. Each level keeps its settings and thread count in a file of
# its own, so that a change to one level's settings leaves the others' stage
# current.
ECO_LEVELS := bank frontend top
include $(ECO_LEVELS:%=flow/%/eco_settings.mk)

# The ECO reads the routed database that the route stage saved and writes
# its own, so a rerun starts from the same input. The final stage then
# finishes the ECO's database in place of the router's.
inputs_eco = flow/common/eco.tcl flow/eco.mk flow/$(1)/eco_settings.mk flow/$(1)/config.mk flow/$(1)/setup.tcl \
             constraints/$(1)/func.sdc

# Sign-off judges the clock pin slew at TT, so the typical corner is loaded
# beside the two that the flow repairs. Times in ps:
#   ECO_CLOCK_SLEW    drivers of register clock pins over it at typical go
#                     to SLVT (sign-off's bar is 60)
#   ECO_SETUP_MARGIN  setup endpoints within it at slow get SLVT paths
#   ECO_HOLD_MARGIN   hold endpoints within it at ECO_HOLD_SCENES get their
#   ECO_HOLD_SCENES   capture clock buffer in SLVT, in up to
#   ECO_HOLD_ROUNDS   this many rounds
#   ECO_ROUTE_REPORT  the router's last marker report, whose nets are
#                     routed again first
#   ECO_CORNER_SESSIONS  1: every timing judgement with one corner loaded,
#                     parasitics read before the constraints
#   ECO_DATA_SLEW     nets with a pin over it at slow (up to ECO_BUFFER_LOADS
#                     loads) get a buffer halfway, before the route repair;
#   ECO_BUFFER_FAR    1: a net of more loads gets one for its loads over it
#   ECO_PORT_SKEW     port registers later than it past the mean at slow,
#                     behind a repair buffer, get a feed of their own
#   ECO_CLOCK_UPSIZE  drivers of register clock pins over it at typical go
#                     two sizes up, before the reroute, or the pin gets a
#   ECO_CLOCK_REPEAT  repeater halfway where it lies further than this (um),
#   ECO_CLOCK_GROUP   and pins further than this share a buffer (um)
#   ECO_REPAIR        1: repair_design and repair_timing on the routed
#                     extraction before the reroute, to the margins
#                     ECO_REPAIR_SETUP_MARGIN, _HOLD_MARGIN, _SLEW_MARGIN (%)
#   ECO_REROUTE_CLOCKS 1: the reroute reads the constraints, so that clock
#                     nets that the edits make route as clocks
#   ECO_LATE_REPAIR   1: repair_design and hold repair again after the
#                     swaps, with one more reroute where they change a net,
#                     up to ECO_LATE_ROUNDS times, with the halfway buffer
#                     for nets over ECO_LATE_DATA_SLEW (ps)
#   ECO_REPAIR_ESTIMATE 1: the repairs see placement estimates for the nets
#                     that they change, under the extraction of the rest,
#                     with the signal wire resistance and capacitance
#                     scaled by ECO_ESTIMATE_SCALE_R and _C
#   ECO_PORT_NEIGHBOUR a late port register group with an ungated port
#                     register near the mean within this (um) goes onto
#                     that register's clock net
#   ECO_REROUTE_WINDOW the signal nets of every cell within this (um) of a
#                     marker of the router's report lose their wires with
#                     the marker's own nets, in each reroute pass
steps_eco = run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
            NUM_CORES=$(eco_cores_$(1)) \
            CORNERS='slow fast typical' \
            TYPICAL_LIB_FILES='$(eco_typical_$(1))' \
            ECO_INPUT=$(BUILD)/$(1)/routed.odb \
            ECO_OUTPUT=$(BUILD)/$(1)/eco.odb \
            $(eco_settings_$(1))

save_eco = cp $(BUILD)/$(1)/eco.odb $(call results,$(1))/5_route.odb

previous_eco = route
$(foreach level,$(ECO_LEVELS),$(eval previous_$(level)_final := eco))
