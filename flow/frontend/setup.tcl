# ============================================================================
# setup.tcl: frontend settings loaded with the design at every stage
# ============================================================================

# ------------------------------------------------------------- parasitics ---
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is estimated on M5 (19 ohm/um), because the platform's clock
# estimate of 51 ohm/um belongs to the lowest layers the tree never uses.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------- common procs ---
source [file join [file dirname [info script]] .. common setup.tcl]

# ------------------------------------------------------- routing capacity ---
# The lookup and insert inputs and their hold buffers crowd the south-west
# corner, where global routing overflowed on every layer. M5 and M6 carry
# no cell pins, so their reserve is cut from the platform's 25% to 10%.
set_global_routing_layer_adjustment M5-M6 0.10
