# ============================================================================
# setup.tcl: common procs for every level and stage
# ============================================================================

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] scan.tcl]
