# ============================================================================
# setup.tcl: top-level settings loaded with the design at every stage
# ============================================================================

# ------------------------------------------------------------- parasitics ---
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is estimated on M5 (19 ohm/um), because the platform's clock
# estimate of 51 ohm/um belongs to the lowest layers the tree never uses.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------- common procs ---
source [file join [file dirname [info script]] .. common setup.tcl]

# ------------------------------------------------------- routing capacity ---
# Over the partitions only M7 is free, so every sideways net runs in the
# gap above the bank row or in the side strips. M5 to M7 carry no cell pins
# and keep no reserve there.
set_global_routing_layer_adjustment M5-M7 0.0
