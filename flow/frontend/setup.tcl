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
