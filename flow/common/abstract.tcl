# ============================================================================
# abstract.tcl: abstract LEF of a placed partition
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
