# ============================================================================
# eco.tcl: edits and threshold swaps on a routed level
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
# The swaps add no wire. A new cell does, and its reroute costs about what a
# first detailed route pass costs (24 minutes on the bank, bank-eco-11).
# Where a level routes again anyway, or a swap can't close it, the stage
# first edits the routed database on its own extraction, before that route:
#   - ECO_DATA_SLEW: a net with a pin whose slew at slow exceeds it gets a
#     buffer (ECO_BUFFER_CELL) halfway between its driver and its loads;
#   - ECO_PORT_SKEW: a group of port registers on one clock buffer that lies
#     later than this past the mean arrival, behind a repair buffer of the
#     flow, gets a copy of the tree buffer above that repair buffer as its
#     own feed, and a group that lies earlier than this before the mean gets
#     a buffer ahead of its clock buffer;
#   - ECO_CLOCK_UPSIZE: the driver of a register clock pin whose slew at
#     typical exceeds it goes two sizes up the clock buffer list, since a
#     threshold swap alone left 9 pins over sign-off's 60 ps (bank-eco-16),
#     or, with the pin over ECO_CLOCK_REPEAT um from it, the pin gets a
#     clock buffer halfway (a reset synchroniser of the top lay 135 um from
#     its leaf at 138.6 ps, top-trial-9), and pins over ECO_CLOCK_GROUP um
#     from it share a buffer at their centre;
#   - ECO_REPAIR = 1: repair_design, then repair_timing for setup
#     (ECO_REPAIR_SETUP_MARGIN) and hold (ECO_REPAIR_HOLD_MARGIN) on the
#     routed extraction with every corner loaded. The swaps alone left the
#     frontend 35.8 ps short of setup and 20.2 ps of hold on one shift path
#     at FF (frontend-eco-1), where a buffer is needed. ECO_LATE_REPAIR = 1
#     repeats the design and hold repair after the swaps (see there).
#     With ECO_REPAIR_ESTIMATE = 1 the nets that the repair changes are
#     estimated from placement, under the extraction of the others.
# Only the new and resized cells are legalized; the nets whose pins changed
# or moved lose their wires and are routed with the router's marker nets.
#
# With ECO_CORNER_SESSIONS = 1 every timing judgement (setup, hold, port
# skew, the summaries) is made as sign-off makes it: with one corner loaded,
# and with the parasitics read before the constraints (see load_timing). The
# port budgets count from the mean clock arrival, which a session with
# several corners mixes; at the top the joint session read hold +2.5 ps at
# SS where sign-off read -10.7 ps (top-route-9). The bank keeps the joint
# session and the old order with which its signed-off database
# (bank-eco-12) was made.
#
# The timer crashes when paths are traced after a cell is replaced, and the
# extraction drops the router's patches from the database that it runs on.
# Each of these therefore runs in an OpenROAD session of its own, started on
# this script with ECO_PART set: the extraction, the choice of each round of
# swaps, and the timing of the result. Times are in ps.

source $::env(SCRIPTS_DIR)/util.tcl
set eco_script [file normalize [info script]]
foreach {name default} {ECO_PART main ECO_HOLD_SCENES fast ECO_ROUTE_REPORT ""
                        ECO_CORNER_SESSIONS 0 ECO_DATA_SLEW 0 ECO_PORT_SKEW 0
                        ECO_BUFFER_CELL BUFx4_ASAP7_75t_L ECO_BUFFER_LOADS 4
                        ECO_REROUTE "" ECO_ACCESS_NETS "" ECO_LABEL after
                        ECO_CLOCK_UPSIZE 0 ECO_REPAIR 0 ECO_REPAIR_SETUP_MARGIN 0
                        ECO_REPAIR_HOLD_MARGIN 0 ECO_REPAIR_SLEW_MARGIN 0 ECO_LATE_REPAIR 0
                        ECO_CLOCK_REPEAT 0 ECO_REROUTE_CLOCKS 0 ECO_REPAIR_ESTIMATE 0
                        ECO_ESTIMATE_SCALE_R 1 ECO_ESTIMATE_SCALE_C 1 ECO_ESTIMATE_NETS ""
                        ECO_PORT_NEIGHBOUR 0 ECO_REROUTE_PASSES 1 ECO_REROUTE_ITER 0
                        ECO_DRT_END_ITER 0 ECO_CLOCK_GROUP 0 ECO_LATE_ROUNDS 1
                        ECO_LATE_DATA_SLEW 0 ECO_BUFFER_FAR 0 ECO_REROUTE_WINDOW 0} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set part $::env(ECO_PART)
set slew_limit $::env(ECO_CLOCK_SLEW)

# ---------------------------------------------------------- shared procs ---
# file is the SPEF that the part reads or writes, or the database that the
# reroute part writes
# corners, if given, are the only ones that the part loads.
proc run_part {part odb file {corners ""}} {
  set settings [list ECO_PART=$part ECO_DB=$odb ECO_FILE=$file]
  if {$corners ne ""} {
    lappend settings CORNERS=$corners
  }
  exec env {*}$settings \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
}

# The corners that a judgement at scene is made with
proc judged_with {scene} {
  if {$::env(ECO_CORNER_SESSIONS)} {
    return $scene
  }
  return ""
}

# The constraints' port budgets count from the register nearest the mean
# clock arrival when they are read, so with corner sessions the parasitics
# come first, as sign-off reads them. Read before the parasitics, the top's
# budgets counted from another register, 7.5 ps later on the early path at
# SS, and the stage read hold at SS +2.2 ps on an insert port input where
# sign-off read -5.3 ps (top-eco-10).
proc load_timing {odb spef} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set ::clock_tree_built 1
  if {$::env(ECO_CORNER_SESSIONS)} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    read_sdc $::env(BLOCK_SDC)
    set_propagated_clock [all_clocks]
    return
  }
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The worst of every path group's worst path
proc worst_slack {side scene} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $ends]} {
    return inf
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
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
  if {"typical" in $::env(CORNERS)} {
    set over [slow_clock_pins $limit]
  }
  set figures {}
  if {"slow" in $::env(CORNERS)} {
    lappend figures "setup [worst_slack max slow] ps at slow"
  }
  set hold {}
  foreach scene $::env(ECO_HOLD_SCENES) {
    if {$scene in $::env(CORNERS)} {
      lappend hold "[worst_slack min $scene] ps at $scene"
    }
  }
  if {[llength $hold]} {
    lappend figures "hold [join $hold {, }]"
  }
  if {[info exists over]} {
    lappend figures "[llength $over] clock pins over $limit ps at typical"
  }
  puts "eco: $label, [join $figures {, }]"
  if {[info exists over]} {
    foreach pin $over {
      puts "eco:   clock pin over the limit: $pin"
    }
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

# Nets with a pin whose slew at slow exceeds limit ps, clock nets aside
proc slow_data_nets {limit} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Pin location in database units
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A buffer halfway between the driver of each net and the centre of its
# loads, which takes every load, for nets of up to ECO_BUFFER_LOADS loads;
# with ECO_BUFFER_FAR, a net of more loads gets one for its loads over the
# limit, if it has loads under it too.
# Returns the nets whose wires must go.
proc buffer_slow_nets {names cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {$driver eq "NULL" || ![llength $loads] || [llength [$net getBTerms]]} {
      puts "eco:   slew net $name has no driving cell or drives a port; left as it is"
      continue
    }
    set taken all
    if {[llength $loads] > $::env(ECO_BUFFER_LOADS)} {
      # With ECO_BUFFER_FAR, the buffer takes only the loads over the limit,
      # halfway between the driver and their centre: bank-eco-20 left 9 key
      # compare pins at up to 371.9 ps, the far group of two repair nets of
      # 15 and 11 loads whose near loads read 118 to 213 ps.
      set far {}
      if {$::env(ECO_BUFFER_FAR)} {
        foreach iterm $loads {
          set pin [get_pins -quiet [$iterm getName]]
          set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
          if {$slew ne "" && $slew > $::env(ECO_DATA_SLEW)} {
            lappend far $iterm
          }
        }
      }
      if {![llength $far] || [llength $far] == [llength $loads]} {
        puts "eco:   slew net $name has [llength $loads] loads, over $::env(ECO_BUFFER_LOADS); left as it is"
        continue
      }
      set loads $far
      set taken far
    }
    lassign [pin_xy $driver] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      lassign [pin_xy $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {($driver_x + $x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $y / [llength $loads]) / 2.0 / $dbu}]
    set load_pins {}
    if {$taken eq "far"} {
      set load_pins [list -load_pins [lmap iterm $loads {get_pins [$iterm getName]}]]
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count {*}$load_pins
    puts [format "eco:   slew net %s: buffer eco_slew_%d at (%.1f, %.1f) for %d loads (%s)" \
      $name $count $x $y [llength $loads] [expr {$taken eq "far" ? "those over the limit" : "all"}]]
    lappend changed $name
    incr count
  }
  return $changed
}

# Pins of every net as {instance pin footprint x y}, so that a net whose
# pins changed, or whose cells were resized or moved, can be found after
# edits
# The cell's layout: the flavours share it, so a threshold swap changes no
# wire.
proc footprint {master} {
  return [regsub {_75t_(L|SL|R)$} $master {}]
}

proc net_pins {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Two sizes up the clock buffer list for the drivers of register clock pins
# over limit ps at typical
proc upsize_clock_drivers {limit} {
  if {"typical" ni $::env(CORNERS)} {
    error "eco: clock upsizing needs the typical corner loaded"
  }
  set sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  set cells {}
  set far {}
  set far_nets {}
  set repeats 0
  foreach pin [slow_clock_pins $limit] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [buffer_driving [sta::sta_to_db_net $net]]
    if {$driver eq "NULL"} {
      puts "eco:   clock pin $pin has no buffer driving it; left as it is"
      continue
    }

    # A register far from its leaf gets a repeater halfway instead, since
    # the leaf's wire, not its drive, sets that pin's slew.
    lassign [pin_xy [$driver findITerm Y]] driver_x driver_y
    lassign [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] pin_x pin_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    if {$::env(ECO_CLOCK_REPEAT) > 0 && $distance > $::env(ECO_CLOCK_REPEAT)} {
      set location [list [expr {($pin_x + $driver_x) / 2.0 / $dbu}] [expr {($pin_y + $driver_y) / 2.0 / $dbu}]]
      insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell BUFx8_ASAP7_75t_L \
        -location $location -buffer_name eco_clock_repeat_$repeats -net_name eco_clock_repeat_net_$repeats
      [[sta::sta_to_db_pin [get_pins $pin]] getNet] setSigType CLOCK
      puts [format "eco:   clock pin %s, %.1f um from %s: repeater eco_clock_repeat_%d" \
        $pin $distance [$driver getName] $repeats]
      incr repeats
      continue
    }
    set name [$driver getName]
    if {$::env(ECO_CLOCK_GROUP) > 0 && $distance > $::env(ECO_CLOCK_GROUP)} {
      dict lappend far $name [list $pin $pin_x $pin_y]
      dict set far_nets $name $net
      continue
    }
    dict lappend drivers $name $pin
    dict set cells $name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  }

  # Pins further than ECO_CLOCK_GROUP um from their driver go, in groups of
  # pins within that distance of the group's first, onto a buffer of their
  # own at the group's centre. On top-eco-19 five east port registers 25 to
  # 28 um from clkbuf_leaf_89_clk_regs, whose net also ran 84 um west to a
  # repeater, stayed at 65 to 73 ps at TT through two upsizings of that
  # leaf (BUFx24 at the end): the leaf's wire, not its drive, set their slew.
  set groups 0
  dict for {name entries} $far {
    set net [dict get $far_nets $name]
    while {[llength $entries]} {
      lassign [lindex $entries 0] first first_x first_y
      set members {}
      set rest {}
      foreach entry $entries {
        lassign $entry pin pin_x pin_y
        if {(abs($pin_x - $first_x) + abs($pin_y - $first_y)) / double($dbu) <= $::env(ECO_CLOCK_GROUP)} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
      set pins [lmap entry $members {lindex $entry 0}]
      insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell BUFx8_ASAP7_75t_L \
        -location $location -buffer_name eco_clock_group_$groups -net_name eco_clock_group_net_$groups
      [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] setSigType CLOCK
      puts [format "eco:   %d clock pins over %.0f um from %s: buffer eco_clock_group_%d at (%.1f, %.1f)" \
        [llength $pins] $::env(ECO_CLOCK_GROUP) $name $groups {*}$location]
      incr groups
    }
  }
  dict for {name pins} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size flavour]} {
      puts "eco:   clock driver $name is a $master; left as it is"
      continue
    }
    set index [lsearch -exact $sizes $size]
    set bigger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
    if {$index < 0 || $bigger eq $size} {
      puts "eco:   clock driver $name is a $master, the largest size taken; left as it is"
      continue
    }
    replace_cell [dict get $cells $name] $bigger$flavour
    puts "eco:   clock driver $name: $master to $bigger$flavour for [llength $pins] pins"
  }
  return [dict size $drivers]
}

# {pin offset} of the port registers of clock as a dict
proc offset_dict {clock} {
  set result {}
  foreach entry [port_register_offsets $clock] {
    dict set result {*}$entry
  }
  return $result
}

# The buffers above a clock buffer, nearest first, up to the first that is
# not a repair buffer of the flow (wire*, max_length*)
proc clock_feed_chain {inst} {
  set chain {}
  while {1} {
    set net [buffer_input_net $inst]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      return $chain
    }
  }
}

# 1 if no cell but a buffer or an inverter stands between net and the clock
# source
proc clock_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [buffer_input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# With ECO_PORT_NEIGHBOUR, a late group whose registers have an ungated port
# register within ECO_PORT_NEIGHBOUR um that lies within half the limit of
# the mean goes onto that register's clock net, and its own buffer goes if
# it drives nothing else. top-eco-18's east port register
# frontend_drn_queue[10] at x = 450 um hung on a port buffer that the tree
# step had fed from a leaf at x = 237 um; given a copy of the tree buffer
# there it came out 111.3 ps late with 410 ps of slew at its buffer's input,
# while the drain index registers beside it lay near the mean. Returns the
# nets whose wires must go, or nothing where no neighbour qualifies.
proc join_port_neighbour {leaf members routed late limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [sta::sta_to_db_pin [get_pins [lindex $members 0]]]
  lassign [pin_xy $first] x y
  if {![clock_ungated [$first getNet]]} {
    return {}
  }
  set best ""
  set best_distance 0
  dict for {name offset} $routed {
    if {[dict exists $late $name] || abs($offset) > $limit / 2.0} {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $leaf ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_xy $pin] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance > $::env(ECO_PORT_NEIGHBOUR) || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    if {![clock_ungated $net]} {
      continue
    }
    set best $name
    set best_distance $distance
  }
  if {$best eq ""} {
    return {}
  }
  set target [[sta::sta_to_db_pin [get_pins $best]] getNet]
  set old [$first getNet]
  foreach name $members {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    $pin disconnect
    $pin connect $target
  }
  set changed [list [$target getName] [$old getName]]
  set removed ""
  if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set feed [buffer_input_net $leaf]
    set removed " and [$leaf getName] removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
    # A repair buffer above it that now drives nothing goes too.
    while {[llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(wire|max_length)[0-9]+$} [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      set above [buffer_input_net $inst]
      append removed ", [$inst getName] removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $feed
      set feed $above
    }
    set changed [list [$target getName] [$feed getName]]
  }
  puts [format "eco:   %s (%d port registers, up to %.1f ps late): onto %s of %s, %.1f um away (%.1f ps)%s" \
    [lindex $members 0] [llength $members] \
    [tcl::mathfunc::max {*}[lmap name $members {dict get $routed $name}]] \
    [$target getName] $best $best_distance [dict get $routed $best] $removed]
  return $changed
}

# Port registers of clock beyond limit ps late, in groups by the clock
# buffer that drives them. Where a repair buffer of the flow stands between
# that buffer and the tree buffer above it, the group's buffer is fed
# instead by a new copy of the tree buffer, placed beside it and fed like
# it, so that the group keeps the tree's depth without the repair stage and
# its long wires. The tree buffer itself keeps its other loads. Returns the
# nets whose wires must go.
#
# A feed chosen on the placement estimate of each candidate took the pair of
# top-eco-12 from 70.3 ps late to 71.1 ps early at SS: the estimate put the
# new 163 um feed wire at about twice its routed delay and the old detoured
# one below its routed delay.
proc redrive_late_port_registers {clock limit} {
  set block [ord::get_db_block]
  set routed [offset_dict $clock]
  set groups {}
  dict for {name offset} $routed {
    if {$offset <= $limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco:   late port register $name has no clock buffer of its own; left as it is"
      continue
    }
    dict lappend groups [[$driver getInst] getName] $name
  }
  puts [format "eco: %d port register groups over %.0f ps late at slow" [dict size $groups] $limit]

  set late {}
  dict for {leaf_name members} $groups {
    foreach name $members {
      dict set late $name 1
    }
  }
  set changed {}
  set count 0
  dict for {leaf_name members} $groups {
    set leaf [$block findInst $leaf_name]
    if {$::env(ECO_PORT_NEIGHBOUR) > 0} {
      set joined [join_port_neighbour $leaf $members $routed $late $limit]
      if {[llength $joined]} {
        lappend changed {*}$joined
        continue
      }
    }
    set chain [clock_feed_chain $leaf]
    if {[llength $chain] < 2} {
      puts "eco:   $leaf_name: no repair buffer between it and the tree; left as it is"
      continue
    }
    set tree [lindex $chain end]
    set leaf_input [$leaf findITerm A]
    set old_net [$leaf_input getNet]
    set feed [buffer_input_net $tree]
    set buffer [odb::dbInst_create $block [$tree getMaster] eco_clock_$count]
    set output [odb::dbNet_create $block eco_clock_net_$count]
    $output setSigType CLOCK
    $buffer setLocation {*}[$tree getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $leaf_input disconnect
    $leaf_input connect $output
    set worst [tcl::mathfunc::max {*}[lmap name $members {dict get $routed $name}]]
    puts [format "eco:   %s (%d port registers, up to %.1f ps late): fed by eco_clock_%d beside %s, past %s" \
      $leaf_name [llength $members] $worst $count [$tree getName] [join [lmap inst [lrange $chain 0 end-1] {$inst getName}] {, }]]
    lappend changed [$feed getName] [$old_net getName]
    incr count
  }
  return $changed
}

# Port registers of clock more than limit ps early, in groups by the clock
# buffer that drives them. Each group's buffer gets a BUFx8 ahead of its
# input, placed beside it, which delays every register that it drives by
# one buffer. Returns the nets whose wires must go.
#
# top-trial-9 had 17 east port registers up to 58.3 ps before the mean
# arrival at SS, against sign-off's 50 ps.
proc delay_early_port_registers {clock limit} {
  set block [ord::get_db_block]
  set groups {}
  dict for {name offset} [offset_dict $clock] {
    if {$offset >= -$limit} {
      continue
    }
    set driver [buffer_driving [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]]
    if {$driver eq "NULL"} {
      puts "eco:   early port register $name has no clock buffer of its own; left as it is"
      continue
    }
    dict lappend groups [$driver getName] [list $name $offset]
  }
  puts [format "eco: %d port register groups over %.0f ps early at slow" [dict size $groups] $limit]

  set changed {}
  set count 0
  dict for {leaf_name members} $groups {
    set leaf [$block findInst $leaf_name]
    set leaf_input [$leaf findITerm A]
    set feed [$leaf_input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] eco_clock_delay_$count]
    set output [odb::dbNet_create $block eco_clock_delay_net_$count]
    $output setSigType CLOCK
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $leaf_input disconnect
    $leaf_input connect $output
    set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    puts [format "eco:   %s (%d port registers, down to %.1f ps early): delayed by eco_clock_delay_%d" \
      $leaf_name [llength $members] $worst $count]
    lappend changed [$feed getName]
    incr count
  }
  return $changed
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
  edit {
    load_timing $::env(ECO_DB) $::env(ECO_FILE)
    source $::env(LAYER_PARASITICS_FILE)
    remove_fillers
    # With ECO_REPAIR_ESTIMATE, every net is first estimated from placement
    # and the extraction is read over it. The nets that an edit makes or
    # changes are then estimated again, where otherwise they would have no
    # wire at all: repair_design's buffer load_slew6487 drove 40 loads across
    # the frontend's thin core at 33 ps in the edit and 252 ps once routed
    # (frontend-eco-3). Untouched nets keep their extraction. The fillers go
    # first: removed after the estimate, their supply pins left the supply
    # nets' parasitics invalid, and the next repair stopped on EST-0104
    # (top-eco-16, in its late repair).
    #
    # The estimate's signal wire resistance and capacitance are scaled by
    # ECO_ESTIMATE_SCALE_R and _C. Routed, the nets that the late repair of
    # top-eco-18 made read 1.45 to 1.55 times the slew that the placement
    # estimate gave them at SS (net9248: 233 against 337 ps; a hold cell's
    # 70 um net: 242 against 374 ps), and the wire capacitance of the 602
    # nets that its first edits changed came out 1.22 times the estimate at
    # the median and 1.47 at the 90th percentile. With resistance 2.0 and
    # capacitance 1.5 times the platform's values, the estimate reads 325
    # and 361 ps on those two nets.
    #
    # A session's SPEF holds no wire for a net that an earlier session made
    # or changed, and read over the estimate it leaves such nets with no wire
    # at all (top-eco-18: net9248 and its 126 loads at 0 fF in the hold
    # sessions after the one that made it). The nets of the earlier sessions
    # (ECO_ESTIMATE_NETS) are therefore estimated again after the SPEF.
    if {$::env(ECO_REPAIR_ESTIMATE)} {
      foreach scene [sta::scenes] {
        set resistance [expr {[est::wire_signal_resistance $scene] * $::env(ECO_ESTIMATE_SCALE_R)}]
        set capacitance [expr {[est::wire_signal_capacitance $scene] * $::env(ECO_ESTIMATE_SCALE_C)}]
        est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
        est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
      }
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_FILE)
      }
      set estimated 0
      if {$::env(ECO_ESTIMATE_NETS) ne ""} {
        source $::env(ECO_ESTIMATE_NETS)
        foreach name $estimate {
          set net [get_nets -quiet $name]
          if {$net ne ""} {
            est::estimate_parasitic_net $net
            incr estimated
          }
        }
      }
      puts [format "eco: placement estimates (wire R x%s, C x%s) under the extraction, for the nets that the edits change and %d nets of earlier sessions" \
        $::env(ECO_ESTIMATE_SCALE_R) $::env(ECO_ESTIMATE_SCALE_C) $estimated]
    }
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before [net_pins]
    set changed {}
    if {$::env(ECO_CLOCK_UPSIZE) > 0} {
      puts "eco: [upsize_clock_drivers $::env(ECO_CLOCK_UPSIZE)] clock drivers up for pins over $::env(ECO_CLOCK_UPSIZE) ps at typical"
    }
    if {$::env(ECO_DATA_SLEW) > 0} {
      set names [slow_data_nets $::env(ECO_DATA_SLEW)]
      puts "eco: [llength $names] nets with a pin over $::env(ECO_DATA_SLEW) ps of slew at slow"
      lappend changed {*}[buffer_slow_nets $names $::env(ECO_BUFFER_CELL)]
    }
    if {$::env(ECO_PORT_SKEW) > 0} {
      lappend changed {*}[redrive_late_port_registers clk $::env(ECO_PORT_SKEW)]
      lappend changed {*}[delay_early_port_registers clk $::env(ECO_PORT_SKEW)]
    }
    if {$::env(ECO_REPAIR) in {1 setup late design}} {
      repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) -verbose
    }
    if {$::env(ECO_REPAIR) in {1 setup}} {
      repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) \
        -skip_gate_cloning -verbose
    }
    if {$::env(ECO_REPAIR) in {1 late hold}} {
      repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -verbose
    }

    # Only the new and resized cells move.
    set locked {}
    set resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {[footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
        incr resized
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set pins_after [net_pins]
    dict for {name pins} $pins_after {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
      }
    }
    set added 0
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]]} {
        incr added
      }
    }
    puts "eco: $added cells added, $resized resized,\
      [expr {[dict size $masters] + $added - [llength [$block getInsts]]}] removed,\
      [llength [lsort -unique $changed]] nets to route again"
    set out [open $::env(ECO_TARGETS) w]
    puts $out [list set reroute [lsort -unique $changed]]
    close $out
    write_db $::env(ECO_OUTPUT_EDIT)
    exit
  }
  reroute {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set names {}
    if {$::env(ECO_ROUTE_REPORT) ne "" && [file size $::env(ECO_ROUTE_REPORT)] > 0} {
      set report [open $::env(ECO_ROUTE_REPORT)]
      foreach line [split [read $report] \n] {
        if {[regexp {^\s*srcs:} $line]} {
          foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set names $name 1
          }
        }
      }
      close $report
    }
    puts "eco: [dict size $names] nets in the router's report"
    # With ECO_REROUTE_WINDOW (um), the signal nets of every cell within that
    # distance of a marker lose their wires too, so that the router has the
    # marker's neighbourhood to work in and not only the marker's own nets
    # between fixed neighbours (frontend-eco-8's passes rose from 10 to 24
    # and 31 markers in one window of the pending buffer).
    if {$::env(ECO_REROUTE_WINDOW) > 0 && $::env(ECO_ROUTE_REPORT) ne ""
        && [file size $::env(ECO_ROUTE_REPORT)] > 0} {
      set dbu    [$block getDbUnitsPerMicron]
      set margin [expr {round($::env(ECO_REROUTE_WINDOW) * $dbu)}]
      set report [open $::env(ECO_ROUTE_REPORT)]
      set boxes {}
      foreach line [split [read $report] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
          lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                              [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
        }
      }
      close $report
      if {[llength $boxes] == 0} {
        error "eco: no marker box read from $::env(ECO_ROUTE_REPORT)"
      }
      set before [dict size $names]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach window $boxes {
          lassign $window wx1 wy1 wx2 wy2
          if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set names [$net getName] 1
            }
          }
          break
        }
      }
      puts "eco: [expr {[dict size $names] - $before}] more signal nets of cells within\
        $::env(ECO_REROUTE_WINDOW) um of [llength $boxes] markers"
    }
    if {$::env(ECO_REROUTE) ne ""} {
      source $::env(ECO_REROUTE)
      foreach name $reroute {
        dict set names $name 1
      }
    }
    if {[file exists $::env(ECO_ACCESS_NETS)]} {
      set access [open $::env(ECO_ACCESS_NETS)]
      foreach name [split [string trim [read $access]] \n] {
        dict set names $name 1
      }
      close $access
    }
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
    puts "eco: wires of $destroyed nets removed"
    remove_fillers

    # The router knows a clock net only from the constraints. Where the
    # edits make clock nets (ECO_REROUTE_CLOCKS), they are read, so that
    # those nets route as clocks from M4. On a bank whose edits touched no
    # clock net they cost 7 more clock pins over 59 ps (bank-eco-19 against
    # bank-eco-16), so elsewhere they are left out.
    if {$::env(ECO_REROUTE_CLOCKS)} {
      read_sdc $::env(BLOCK_SDC)
      set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    global_route {*}[lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -use_cugr] -allow_congestion

    # The router can stop on a pin without an access point (DRT-1231), on a
    # net that no edit touched (bank-eco-15). That net loses its wires too,
    # and the part is run again from the same database.
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter [expr {$::env(ECO_DRT_END_ITER) > 0 ? $::env(ECO_DRT_END_ITER) : $::env(DETAILED_ROUTE_END_ITERATION)}] \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
      }
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: the router's pin $pin is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [dict exists $names [$net getName]]} {
        error "eco: $pin has no access point, and its net's wires were already removed"
      }
      set access [open $::env(ECO_ACCESS_NETS) a]
      puts $access [$net getName]
      close $access
      puts "eco: $pin has no access point; net [$net getName] is routed again"
      exit 3
    }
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
      # An output port has no capture clock to move, and is left as it is.
      if {[llength [get_ports -quiet $pin]]} {
        puts "eco:   hold endpoint $pin is an output port, no clock buffer to swap"
        continue
      }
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
    report_state $::env(ECO_LABEL) $slew_limit
    exit
  }
}

# ------------------------------------------------- edits and route repair ---
# The edits are chosen on the routed database's own extraction at slow. The
# nets named in the router's last report, where it ended with markers, and
# the nets whose pins the edits changed lose their wires and are routed
# again. The detailed router then passes over the whole die as in a first
# route.
set_thread_count $::env(NUM_CORES)
set input $::env(ECO_INPUT)
set routed_spef $::env(OBJECTS_DIR)/eco_routed.spef
set ::env(ECO_TARGETS) $::env(OBJECTS_DIR)/eco_targets.tcl
set has_report [expr {$::env(ECO_ROUTE_REPORT) ne "" && [file size $::env(ECO_ROUTE_REPORT)] > 0}]
set has_edits [expr {$::env(ECO_DATA_SLEW) > 0 || $::env(ECO_PORT_SKEW) > 0 ||
                     $::env(ECO_CLOCK_UPSIZE) > 0 || $::env(ECO_REPAIR) ne "0"}]
# With corner sessions, the edits and the design and setup repair are made
# at slow, the clock upsizing at typical and the hold repair at each hold
# scene in turn, each session on the database of the one before. Nets that
# are new since the extraction have no parasitics there. Returns the nets
# to route again.
proc edit_in_sessions {input output spef repair} {
  set saved [array get ::env ECO_*]
  set sessions {}
  if {!$::env(ECO_CORNER_SESSIONS)} {
    lappend sessions [list "" $repair all]
  } else {
    lappend sessions [list slow [dict get {0 0 1 setup late design} $repair] some]
    if {$::env(ECO_CLOCK_UPSIZE) > 0} {
      lappend sessions [list typical 0 upsize]
    }
    # Hold is repaired with the slow corner loaded beside its own, so that
    # the repair keeps setup at SS: with the fast corner alone, the late
    # repair of top-eco-17 put two delay cells on lkp_tag[12] whose 19.6 fF
    # net took 237 ps at SS, and setup fell from -38.2 to -76.2 ps.
    if {$repair ne "0"} {
      foreach scene $::env(ECO_HOLD_SCENES) {
        lappend sessions [list [lsort -unique [list $scene slow]] hold none]
      }
    }
  }
  set nets {}
  set database $input
  set index 0
  foreach session $sessions {
    lassign $session corners mode edits
    set ::env(ECO_REPAIR) $mode
    if {$edits in {none upsize}} {
      set ::env(ECO_DATA_SLEW) 0
      set ::env(ECO_PORT_SKEW) 0
    }
    if {$edits in {none some}} {
      set ::env(ECO_CLOCK_UPSIZE) 0
    }
    set ::env(ECO_OUTPUT_EDIT) [file rootname $output]_$index.odb
    set ::env(ECO_ESTIMATE_NETS) [file rootname $output]_$index.nets.tcl
    set out [open $::env(ECO_ESTIMATE_NETS) w]
    puts $out [list set estimate [lsort -unique $nets]]
    close $out
    puts "eco: edit session [incr index] at [expr {$corners eq "" ? "every corner" : $corners}]"
    run_part edit $database $spef $corners
    source $::env(ECO_TARGETS)
    lappend nets {*}$reroute
    set database $::env(ECO_OUTPUT_EDIT)
    array set ::env $saved
  }
  file copy -force $database $output
  return [lsort -unique $nets]
}

proc write_reroute_list {nets file} {
  set out [open $file w]
  puts $out [list set reroute $nets]
  close $out
  set ::env(ECO_REROUTE) $file
}

if {$has_edits} {
  run_part extract $input $routed_spef
  set edited $::env(OBJECTS_DIR)/eco_edited.odb
  set nets [edit_in_sessions $input $edited $routed_spef $::env(ECO_REPAIR)]
  write_reroute_list $nets $::env(OBJECTS_DIR)/eco_reroute.tcl
  set input $edited
}

# The reroute is run again, up to three times, each time with one more net
# that the router found without an access point.
proc reroute_once {input output} {
  set ::env(ECO_ACCESS_NETS) $::env(OBJECTS_DIR)/eco_access_nets.txt
  file delete $::env(ECO_ACCESS_NETS)
  set attempt 0
  while {[catch {run_part reroute $input $output} message]} {
    incr attempt
    set named 0
    if {[file exists $::env(ECO_ACCESS_NETS)]} {
      set access [open $::env(ECO_ACCESS_NETS)]
      set named [llength [split [string trim [read $access]] \n]]
      close $access
    }
    if {$attempt > 3 || $named != $attempt} {
      error "eco: the reroute failed: $message"
    }
  }
}

proc marker_count {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no marker report ($report)"
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

# With ECO_REROUTE_PASSES above 1, a reroute that still has markers after
# ECO_REROUTE_ITER passes of the detailed router stops there, and the nets
# of its markers lose their wires and are routed again from a global route
# of their own, up to ECO_REROUTE_PASSES times; the last time runs the
# router's full count. The frontend's reroutes of frontend-eco-4 and 5 fell
# to 76 and 49 markers in one region after six passes and then took 20 to
# 23 minutes a pass on one thread without fixing any, while the same nets'
# markers of frontend-route-8, routed again on their own from a fresh global
# route in frontend-eco-1, were all cleared.
proc reroute {input output} {
  set saved [list $::env(ECO_ROUTE_REPORT) $::env(ECO_REROUTE) $::env(ECO_DRT_END_ITER)]
  for {set pass 1} {1} {incr pass} {
    set last [expr {$pass >= $::env(ECO_REROUTE_PASSES)}]
    set ::env(ECO_DRT_END_ITER) [expr {$last ? 0 : $::env(ECO_REROUTE_ITER)}]
    set report $::env(REPORTS_DIR)/eco_route_drc.rpt
    file delete $report
    reroute_once $input $output
    set markers [marker_count $report]
    puts "eco: reroute pass $pass ended with $markers markers"
    if {$markers == 0 || $last} {
      break
    }
    set kept $::env(OBJECTS_DIR)/eco_route_drc_pass$pass.rpt
    file copy -force $report $kept
    set ::env(ECO_ROUTE_REPORT) $kept
    set ::env(ECO_REROUTE) ""
    set input $output
  }
  lassign $saved ::env(ECO_ROUTE_REPORT) ::env(ECO_REROUTE) ::env(ECO_DRT_END_ITER)
}

if {$has_report || $has_edits} {
  set rerouted $::env(OBJECTS_DIR)/eco_rerouted.odb
  reroute $input $rerouted
  set input $rerouted
}

# ------------------------------------------------------- routed parasitics ---
set spef      $::env(OBJECTS_DIR)/eco_input.spef
set clock_odb $::env(OBJECTS_DIR)/eco_clock.odb
run_part extract $input $spef
load_timing $input $spef
report_state before $slew_limit
if {$::env(ECO_CORNER_SESSIONS)} {
  set ::env(ECO_LABEL) "before, alone"
  foreach corner {slow fast typical} {
    run_part after $input $spef $corner
  }
  set ::env(ECO_LABEL) after
}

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
run_part choose $clock_odb $spef [judged_with slow]
source $::env(ECO_TARGETS)
puts "eco: [swap_to_slvt $swaps] cells to SLVT on the setup paths"
write_db $::env(ECO_OUTPUT)

# ------------------------------------------------------------ hold rounds ---
# With corner sessions, each scene of ECO_HOLD_SCENES is judged alone and
# the round swaps the buffers that any of them names.
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  if {$::env(ECO_CORNER_SESSIONS)} {
    set all {}
    set scenes $::env(ECO_HOLD_SCENES)
    foreach scene $scenes {
      set ::env(ECO_HOLD_SCENES) $scene
      run_part hold $::env(ECO_OUTPUT) $spef $scene
      source $::env(ECO_TARGETS)
      lappend all {*}$swaps
    }
    set ::env(ECO_HOLD_SCENES) $scenes
    set swaps [lsort -unique $all]
  } else {
    run_part hold $::env(ECO_OUTPUT) $spef
    source $::env(ECO_TARGETS)
  }
  if {![llength $swaps]} {
    break
  }
  puts "eco: hold round $round, [swap_to_slvt $swaps] clock buffers to SLVT"
  write_db $::env(ECO_OUTPUT)
}

# ------------------------------------------------------------ late repair ---
# The reroute also moves neighbouring clock wires: one gated branch of the
# frontend came out 60 ps later at FF and left a shift path 20 ps short of
# hold that no clock swap could mend (frontend-eco-1). With ECO_LATE_REPAIR,
# repair_design and hold repair run once more on the swapped database, and
# the nets that they change are routed again.
# Clock drivers whose pins went over the upsizing limit in the reroute are
# upsized here too, without repeaters: in top-eco-15 and 16 the repeater that
# a reset synchroniser got 138 um from its leaf loaded that leaf with half
# the wire, and four east port registers on it came out at 62.0 to 63.6 ps
# at TT after the reroute, where the edits had seen them under 56 ps.
if {$::env(ECO_LATE_REPAIR)} {
  # repair_design finds a pin over the limit at the far end of a long
  # extracted wire but leaves it, since it judges its own buffering on the
  # placement estimate: place2982/A at 348.7 ps at SS on the 89 um net9195
  # stayed through three late rounds of top-eco-21. With ECO_LATE_DATA_SLEW
  # such nets get the first edits' halfway buffer too (3 nets over 300 ps
  # on top-eco-21's database, net9195 among them).
  foreach {name value} [list ECO_DATA_SLEW $::env(ECO_LATE_DATA_SLEW) ECO_PORT_SKEW 0 \
                          ECO_CLOCK_REPEAT 0 ECO_ROUTE_REPORT ""] {
    set ::env($name) $value
  }
  # With ECO_LATE_ROUNDS above 1 the late repair runs again on each
  # reroute's extraction while it still finds something to mend: the
  # router's passes over the die also move nets that no edit touched, and
  # top-eco-20 came out with one such 89 um net at 348.7 ps of slew at SS.
  for {set round 1} {$round <= $::env(ECO_LATE_ROUNDS)} {incr round} {
    set edited $::env(OBJECTS_DIR)/eco_late_edited.odb
    set nets [edit_in_sessions $::env(ECO_OUTPUT) $edited $spef late]
    if {![llength $nets]} {
      puts "eco: nothing left to repair after the swaps (late round $round)"
      break
    }
    write_reroute_list $nets $::env(OBJECTS_DIR)/eco_late_reroute.tcl
    reroute $edited $::env(ECO_OUTPUT)
    set spef $::env(OBJECTS_DIR)/eco_output_$round.spef
    run_part extract $::env(ECO_OUTPUT) $spef
    puts "eco: late round $round routed [llength $nets] nets again"
  }
}

# ---------------------------------------------------------------- outcome ---
# The swaps change no wire, so the extraction of the routed input still holds
# unless the late repair was routed.
if {$::env(ECO_CORNER_SESSIONS)} {
  set ::env(ECO_LABEL) "after, alone"
  foreach corner {slow fast typical} {
    run_part after $::env(ECO_OUTPUT) $spef $corner
  }
} else {
  run_part after $::env(ECO_OUTPUT) $spef
}
