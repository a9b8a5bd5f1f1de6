# ============================================================================
# setup.tcl: bank settings loaded with the design at every stage
# ============================================================================

# ------------------------------------------------------------- parasitics ---
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is estimated on M5 (19 ohm/um), because the platform's clock
# estimate of 51 ohm/um belongs to the lowest layers the tree never uses.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------- common procs ---
source [file join [file dirname [info script]] .. common setup.tcl]

# ------------------------------------------------------- routing capacity ---
# Only M6 runs east-west over the key macros, and every net between the
# middle of the bank and the outer channels crosses one of them. M5 and M6
# carry no cell pins, so they keep no reserve. M2 to M4 keep 20% for pin
# access, a little below the platform's 25%.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0
