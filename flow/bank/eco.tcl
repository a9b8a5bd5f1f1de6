# ============================================================================
# eco.tcl: threshold swaps on the routed bank
# ============================================================================

# Every change is a swap between the LVT and SLVT flavour of one cell. The
# flavours share their layout apart from the implant, so no cell moves and
# no wire changes, and the final stage only extracts and streams again.
# The timer crashes when paths are traced after a cell is replaced, so the
# swaps are chosen first, then made, and the result is timed in a session
# of its own.

source $::env(SCRIPTS_DIR)/util.tcl

set spef         $::env(OBJECTS_DIR)/eco_input.spef
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_limit   $::env(ECO_CLOCK_SLEW)

# ---------------------------------------------------------- shared procs ---
set procs {
  proc load_timing {odb spef} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $::env(BLOCK_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }

  proc worst_slack {side scene} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
      return inf
    }
    return [format %.2f [get_property [lindex $ends 0] slack]]
  }

  # Register clock pins whose slew at typical exceeds the limit
  proc slow_clock_pins {limit} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      sta::redirect_string_begin
      report_slews -scenes typical $pin
      set text [sta::redirect_string_end]
      set worst 0.0
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
      }
      if {$worst > $limit} {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc report_state {label limit} {
    puts "eco: $label, setup [worst_slack max slow] ps at slow, hold [worst_slack min fast] ps at fast,\
      [llength [slow_clock_pins $limit]] clock pins over $limit ps at typical"
  }
}
eval $procs

# ------------------------------------------------------- routed parasitics ---
# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it runs on.
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << "
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_INPUT)
  source $::env(SET_RC_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
" >@ stdout 2>@ stderr

load_timing $::env(ECO_INPUT) $spef
report_state before $slew_limit

# ------------------------------------------------------------ candidates ---
# {instance flavour}: clock leaves over the slew limit and setup paths get
# SLVT, hold paths get LVT on cells whose setup slack stays above twice the
# margin.
set swaps {}
foreach pin [slow_clock_pins $slew_limit] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict set swaps [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] SL
}

# Output pins of the cells on the worst path to an endpoint, read from the
# path report, since the timer crashes on the points of some paths.
proc path_cells {endpoint side scene} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $scene -to $endpoint -format full -digits 1
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {\s(\S+)/(\S+) \((\S+)\)$} $line -> name pin_name cell_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    lappend pins [list $inst $name/$pin_name]
  }
  return $pins
}

# A later search frees the paths of the one before, so each list of
# endpoints is read at once.
set setup_pins [lmap end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                            -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_property $end endpoint]
}]
set hold_pins [lmap end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                           -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_property $end endpoint]
}]
puts "eco: [llength $setup_pins] setup and [llength $hold_pins] hold endpoints within the margins"

foreach endpoint $setup_pins {
  foreach entry [path_cells $endpoint max slow] {
    dict set swaps [[lindex $entry 0] getName] SL
  }
}
foreach endpoint $hold_pins {
  foreach entry [path_cells $endpoint min fast] {
    lassign $entry inst pin
    if {[get_property [get_pins $pin] slack_max] > 2 * $setup_margin && ![dict exists $swaps [$inst getName]]} {
      dict set swaps [$inst getName] L
    }
  }
}

# ----------------------------------------------------------------- swaps ---
set block [ord::get_db_block]
set counts {L 0 SL 0}
dict for {name flavour} $swaps {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set other [regsub {_75t_(SL|L)$} $master "_75t_$flavour"]
  if {$other eq $master} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $other]
  dict incr counts $flavour
}
puts "eco: [dict get $counts SL] cells to SLVT, [dict get $counts L] cells to LVT"
write_db $::env(ECO_OUTPUT)

# ----------------------------------------------------------------- after ---
# The wires are unchanged, so the extraction still holds.
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) << "
  source $::env(SCRIPTS_DIR)/util.tcl
  $procs
  load_timing $::env(ECO_OUTPUT) $spef
  report_state after $slew_limit
" >@ stdout 2>@ stderr
