# ============================================================================
# eco_settings.mk: ECO stage settings of the frontend
# ============================================================================

# Fixed, so that the stage repeats exactly
eco_cores_frontend := 6

# The frontend's router kept one M3 spacing marker from its 30th pass to
# its 64th on the thin outline (frontend-route-7): it stops after 20 passes
# and the ECO stage routes the nets of any marker left again. Swaps alone
# left it 35.8 ps short of setup at SS, with 44 data pins over 320 ps of
# slew, and a shift path 20.2 ps short of hold at FF after the reroute
# (frontend-eco-1). On the routed extraction the worst path loses 105 ps on
# one branch of a 52-load net (slew 318 ps at its far load), which the
# placement estimate put at 17 ps. The repair before the reroute needs
# parasitics for the nets that it changes: without them, repair_design's
# buffer load_slew6487 drove 40 loads across the thin core and took 252 ps
# once routed (frontend-eco-3, setup -120.7 ps). With ECO_REPAIR_ESTIMATE
# those nets get placement estimates under the extraction, and the setup
# repair keeps 30 ps for the estimate's optimism (the flow's own margin).
# Each timing judgement is made one corner a session, as sign-off makes it,
# and hold is repaired at FF, TT and SS to 5 ps, the few ps that flat timing
# reads worse inside a partition. The routed frontend holds +3.42 ps at FF
# before the stage, with 31 endpoints under 5 ps and 191 under 10 ps; a
# repair to 10 ps added 190 hold buffers, and the reroute then stood at 76
# markers from its 6th pass to its 8th, 20 minutes a pass (frontend-eco-4).
# Hold moves with the reroute's clock wires, so the late repair after the
# swaps is the one that counts. Each reroute stops after six passes of the
# router if markers are left, and routes their nets again on their own, up
# to five times (flow/common/eco.tcl, reroute): frontend-eco-6 fell from
# 196 to 49 markers in two such passes and was stopped in its third.
# Routed again on their own, between neighbours that keep their wires, a
# window's marker nets did not settle: frontend-eco-8's passes ended at 10,
# 24 and 31 markers, all around the pending buffer. Taking also the wires
# of the signal nets of every cell within 1 um of a marker
# (ECO_REROUTE_WINDOW=1.0) did worse on the same route (frontend-eco-10:
# 126 markers after its first pass) and did not settle on
# frontend-route-11 either (frontend-eco-11: 3, then 8), so the window is
# not used.
eco_typical_frontend  = $$$$(TC_NLDM_LIB_FILES)
eco_settings_frontend = ECO_CLOCK_SLEW=59 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 \
                        ECO_HOLD_SCENES='fast typical slow' ECO_HOLD_ROUNDS=4 \
                        ECO_CORNER_SESSIONS=1 ECO_REPAIR=1 ECO_REPAIR_ESTIMATE=1 \
                        ECO_REPAIR_SETUP_MARGIN=30 ECO_REPAIR_HOLD_MARGIN=5 \
                        ECO_REPAIR_SLEW_MARGIN=10 ECO_LATE_REPAIR=1 \
                        ECO_ESTIMATE_SCALE_R=2.0 ECO_ESTIMATE_SCALE_C=1.5 \
                        ECO_REROUTE_PASSES=5 ECO_REROUTE_ITER=6 \
                        ECO_ROUTE_REPORT=$(BUILD)/frontend/reports/asap7/frontend/base/5_route_drc.rpt
