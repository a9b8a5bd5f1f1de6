# ============================================================================
# eco.tcl: threshold swaps on a routed partition
# ============================================================================

# The stage takes the routed database and swaps cells between the LVT and
# SLVT flavour, which share their layout apart from the implant, so no cell
# moves and no wire changes:
#   - the driver of a register clock pin whose slew at typical exceeds
#     ECO_CLOCK_SLEW goes to SLVT;
#   - the cells on the worst path to each setup endpoint within
#     ECO_SETUP_MARGIN at slow go to SLVT;
#   - a hold endpoint within ECO_HOLD_MARGIN at ECO_HOLD_SCENES gets its
#     capture clock earlier: the clock buffer that drives its register goes
#     to SLVT, or the first LVT buffer above it, in up to ECO_HOLD_ROUNDS
#     rounds, since each round moves other paths too.
# No hold buffer is added, because it needs new wires. On the routed bank the
# detailed router took 24 minutes for its first pass over 34 new nets and
# left 789 markers (bank-eco-11), about what a full route costs.
#
# The timer crashes when paths are traced after a cell is replaced, and the
# extraction drops the router's patches from the database that it runs on.
# Each of these therefore runs in an OpenROAD session of its own, started on
# this script with ECO_PART set: the extraction, the choice of each round of
# swaps, and the timing of the result. Times are in ps.

source $::env(SCRIPTS_DIR)/util.tcl
set eco_script [file normalize [info script]]
foreach {name default} {ECO_PART edit ECO_HOLD_SCENES fast ECO_ROUTE_REPORT ""} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set part $::env(ECO_PART)
set slew_limit $::env(ECO_CLOCK_SLEW)

# ---------------------------------------------------------- shared procs ---
# file is the SPEF that the part reads or writes, or the database that the
# reroute part writes
proc run_part {part odb file} {
  exec env ECO_PART=$part ECO_DB=$odb ECO_FILE=$file \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
}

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
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc report_state {label limit} {
  set over [slow_clock_pins $limit]
  set hold {}
  foreach scene $::env(ECO_HOLD_SCENES) {
    lappend hold "[worst_slack min $scene] ps at $scene"
  }
  puts "eco: $label, setup [worst_slack max slow] ps at slow, hold [join $hold {, }],\
    [llength $over] clock pins over $limit ps at typical"
  foreach pin $over {
    puts "eco:   clock pin over the limit: $pin"
  }
}

# Cells on the worst path to an endpoint, read from the path report, since
# the timer crashes on the points of some paths
proc path_cells {endpoint side scene} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $scene -to $endpoint -format full -digits 1
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set names {}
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
    lappend names [$inst getName]
  }
  return $names
}

# The buffer that drives a net, or NULL for a port, gate or other cell
proc buffer_driving {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc swap_to_slvt {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set other [regsub {_75t_L$} $master _75t_SL]
    if {$other ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $other]
      incr count
    }
  }
  return $count
}

# -------------------------------------------------------------- sessions ---
switch $part {
  extract {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ECO_DB)
    source $::env(SET_RC_TCL)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_FILE)
    exit
  }
  reroute {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set report [open $::env(ECO_ROUTE_REPORT)]
    set names {}
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          dict set names $name 1
        }
      }
    }
    close $report
    set destroyed 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the router's report is not in the database"
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: wires of $destroyed nets in the router's report removed"
    remove_fillers
    global_route {*}[lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -use_cugr] -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![design_is_routed]} {
      error "eco: nets are left unrouted"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(ECO_FILE)
    exit
  }
  choose {
    load_timing $::env(ECO_DB) $::env(ECO_FILE)
    set setup_margin $::env(ECO_SETUP_MARGIN)
    # A later search frees the paths of the one before, so each list of
    # endpoints is read at once.
    set setup_pins [lmap end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                                -group_path_count 1000 -endpoint_path_count 1] {
      get_full_name [get_property $end endpoint]
    }]
    puts "eco: [llength $setup_pins] setup endpoints within $setup_margin ps at slow"
    set swaps {}
    foreach endpoint $setup_pins {
      foreach name [path_cells $endpoint max slow] {
        if {[lsearch -exact $swaps $name] < 0} {
          lappend swaps $name
        }
      }
    }
    set out [open $::env(ECO_TARGETS) w]
    puts $out [list set swaps $swaps]
    close $out
    exit
  }
  hold {
    load_timing $::env(ECO_DB) $::env(ECO_FILE)
    set hold_pins {}
    foreach scene $::env(ECO_HOLD_SCENES) {
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(ECO_HOLD_MARGIN) \
                     -group_path_count 1000 -endpoint_path_count 1] {
        lappend hold_pins [get_full_name [get_property $end endpoint]]
      }
    }
    set buffers {}
    foreach pin [lsort -unique $hold_pins] {
      set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "is_clock==1"]
      set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
      set driver [buffer_driving $net]
      while {$driver ne "NULL" && [string match *_75t_SL [[$driver getMaster] getName]]} {
        set driver [buffer_driving [[$driver findITerm A] getNet]]
      }
      if {$driver eq "NULL"} {
        puts "eco:   hold endpoint $pin has no LVT clock buffer above it"
        continue
      }
      puts "eco:   hold endpoint $pin, clock buffer [$driver getName]"
      if {[lsearch -exact $buffers [$driver getName]] < 0} {
        lappend buffers [$driver getName]
      }
    }
    set out [open $::env(ECO_TARGETS) w]
    puts $out [list set swaps $buffers]
    close $out
    exit
  }
  after {
    load_timing $::env(ECO_DB) $::env(ECO_FILE)
    report_state after $slew_limit
    exit
  }
}

# ---------------------------------------------------------- route repair ---
# The nets named in the router's last report, where it ended with markers,
# lose their wires and are routed again. The detailed router then passes
# over the whole die as in a first route.
set_thread_count $::env(NUM_CORES)
set input $::env(ECO_INPUT)
if {$::env(ECO_ROUTE_REPORT) ne "" && [file size $::env(ECO_ROUTE_REPORT)] > 0} {
  set input $::env(OBJECTS_DIR)/eco_rerouted.odb
  run_part reroute $::env(ECO_INPUT) $input
}

# ------------------------------------------------------- routed parasitics ---
set spef      $::env(OBJECTS_DIR)/eco_input.spef
set clock_odb $::env(OBJECTS_DIR)/eco_clock.odb
set ::env(ECO_TARGETS) $::env(OBJECTS_DIR)/eco_targets.tcl
run_part extract $input $spef
load_timing $input $spef
report_state before $slew_limit

# ------------------------------------------------------------- clock slew ---
set block [ord::get_db_block]
set drivers {}
foreach pin [slow_clock_pins $slew_limit] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: clock net [$net getName] has no driving cell"
  }
  dict set drivers [[$driver getInst] getName] $pin
}
set swapped [swap_to_slvt [dict keys $drivers]]
puts "eco: $swapped clock drivers to SLVT for [dict size $drivers] pins over $slew_limit ps"
write_db $clock_odb

# ---------------------------------------------------------- setup swaps ---
# Chosen on the database with the new clock drivers.
run_part choose $clock_odb $spef
source $::env(ECO_TARGETS)
puts "eco: [swap_to_slvt $swaps] cells to SLVT on the setup paths"
write_db $::env(ECO_OUTPUT)

# ------------------------------------------------------------ hold rounds ---
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  run_part hold $::env(ECO_OUTPUT) $spef
  source $::env(ECO_TARGETS)
  if {![llength $swaps]} {
    break
  }
  puts "eco: hold round $round, [swap_to_slvt $swaps] clock buffers to SLVT"
  write_db $::env(ECO_OUTPUT)
}

# ---------------------------------------------------------------- outcome ---
# The wires are unchanged, so the input's extraction still holds.
run_part after $::env(ECO_OUTPUT) $spef
