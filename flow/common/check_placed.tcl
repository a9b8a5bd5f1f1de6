# ============================================================================
# check_placed.tcl: constraint, placement and supply checks on a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# ------------------------------------------------------------ constraints ---
# The level's own SDC is read, not the copy that the flow writes back, so a
# pattern that matches nothing is still seen. The reader reports each such
# pattern as a warning.
# The flow's own setting that leaves scan_en free is dropped, so the
# constraints are checked as the functional mode has them.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING} $sdc_log]
puts "check_placed: $unmatched warnings while reading [file tail $::env(CHECK_SDC)]"
if {$unmatched} {
  lappend failures "sdc warnings"
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks
set setup_report [string trim [utl::teeStringEnd]]
if {$setup_report ne ""} {
  lappend failures "check_setup"
} else {
  puts "check_placed: check_setup is clean"
}

# ------------------------------------------------------------- placement ---
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement"
} else {
  puts "check_placed: check_placement is clean"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    puts "check_placed: macro [$inst getName] is not fixed"
    lappend failures "macro [$inst getName]"
  }
}

# --------------------------------------------------------------- supplies ---
# A level without supply pins (the top, fed later at points on M7) is
# judged for connectivity alone.
set grid_args {}
set supply_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  }
}
if {!$supply_pins} {
  puts "check_placed: no supply pins, grids judged without terminals"
  set grid_args -dont_require_terminals
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    puts $message
    lappend failures "grid $net"
  } else {
    puts "check_placed: $net grid is connected"
  }
}

# ----------------------------------------------------------------- result ---
if {[llength $failures]} {
  puts "check_placed: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_placed: PASS"
