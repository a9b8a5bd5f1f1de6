# ============================================================================
# floorplan_bad_settings.mk: bank settings routing above M6
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
