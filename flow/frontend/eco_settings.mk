# ============================================================================
# eco_settings.mk: ECO stage settings of the frontend
# ============================================================================

# Fixed, so that the stage repeats exactly. frontend-eco-1 ran at 8.
eco_cores_frontend := 8

# The frontend is built as frontend-eco-1 was, its best routed database:
# threshold swaps, hold at FF and one reroute of the router's marker nets,
# which cleared all 18 that frontend-route-8 left after its 20 passes.
# The repairs before the reroute (frontend-eco-3 to 11), with the placement
# blockage, clock buffer padding and window reroute tried beside them, never
# reached a routed database without markers.
eco_typical_frontend  = $$$$(TC_NLDM_LIB_FILES)
eco_settings_frontend = ECO_CLOCK_SLEW=59 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 \
                        ECO_HOLD_SCENES=fast ECO_HOLD_ROUNDS=4 \
                        ECO_ROUTE_REPORT=$(BUILD)/frontend/reports/asap7/frontend/base/5_route_drc.rpt
