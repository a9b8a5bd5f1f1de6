# ============================================================================
# measure_decision.tcl: delay and cells the revision adds to the decision
# ============================================================================

# ------------------------------------------------------------- libraries ---
suppress_msg 1212
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}

# --------------------------------------------------------------- groups ---
# Bit ranges of the decision registers, from the packed records of the bank
# package.
set endpoint_groups {
  state_row  d_write      64  127
  time_row   d_write       0   63
  key_way    d_write     256  257
  hit_mask   d_hit_mask    0    3
  slot       d_response    3    6
  status     d_response    0    1
  queue      d_response    7   18
  post       d_post        0    0
  credit     d_credit      0    0
}

set start_groups {
  time_state {macro_time* macro_state*}
  key        {macro_key*}
  stash      {stash_match*}
  hit_bits   {hit_bits*}
  now_tick   {now_tick*}
  request    {s_*}
  registers  {stash_[a-ln-z]* timeout* free_entries*}
}

# ------------------------------------------------------------ constraints ---
# The SRAM outputs start at their 218 ps clock-to-output with the 10% derate
# of the typical-only view. Every other input leaves a flip-flop of the bank.
proc constrain {} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_timing_derate -late 1.05 -cell_delay

  set macro_ports [get_ports {macro_key* macro_state* macro_time*}]
  set other_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] == "input" && $name != "clk" && ![string match macro_* $name]} {
      lappend other_ports $port
    }
  }

  set_input_delay 240 -clock clk $macro_ports
  set_input_transition 15 $macro_ports
  set_input_delay 60 -clock clk $other_ports
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $other_ports
  set_load 2 [all_outputs]
}

proc group_pins {register low high} {
  set pins {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp "^${register}(\\\[(\\d+)\\\])?\\\$" $name match index bit]} {
      if {$bit == ""} {
        set bit 0
      }
      if {$bit >= $low && $bit <= $high} {
        lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
      }
    }
  }
  return $pins
}

# Worst data arrival in ps and its logic depth, or "-" where no path exists.
# Every path starts at a port, so each cell output on it is one level.
proc worst_arrival {starts ends} {
  set path_ends [find_timing_paths -from $starts -to $ends -path_delay max]
  if {[llength $path_ends] == 0} {
    return {- -}
  }
  set points [get_property [lindex $path_ends 0] points]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output"} {
      incr depth
    }
  }
  return [list [format %.1f [get_property [lindex $points end] arrival]] $depth]
}

# -------------------------------------------------------------- pick cells ---
# The base keeps the nets that the eviction reads or re-drives, so the netlist
# edit is the logic between them. It is counted as the cells that lie both
# after the stamps, wrap bits and migrating bits and before the install nets
# and the status register, without crossing a kept net or a flip-flop.
proc kept_net {name} {
  return [regexp {^(install_mask|install_index|install_way|insert_room|stash_room|any_free|found|insert_op|way_migrating|way_stamp)(\[\d+\])?$|\.no_wrap$} $name]
}

# Cells reached from nets through pins of the given direction: input runs
# toward the loads, output toward the drivers.
proc reach {nets direction} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set other [expr {$direction == "input" ? "output" : "input"}]

  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] != $direction || [dict exists $seen $name] || [dict exists $registers $name]} {
        continue
      }
      dict set seen $name 1
      foreach next [get_pins -of_objects [get_cells $name] -filter "direction == $other"] {
        set next_net [get_nets -quiet -of_objects $next]
        if {$next_net != "" && ![kept_net [get_full_name $next_net]]} {
          lappend nets $next_net
        }
      }
    }
  }
  return [dict keys $seen]
}

proc pick_cells {} {
  set roots [get_nets {install_mask* install_index* install_way insert_room}]
  foreach pin [group_pins d_response 0 1] {
    lappend roots [get_nets -of_objects $pin]
  }
  set later [reach [get_nets {way_migrating* way_stamp* *no_wrap}] input]

  set count 0
  foreach cell [reach $roots output] {
    if {[lsearch -exact $later $cell] >= 0} {
      incr count
    }
  }
  return $count
}

proc measure {netlist top} {
  global endpoint_groups start_groups
  read_verilog $netlist
  link_design $top
  constrain

  set result [dict create cells [llength [get_cells *]] flops [llength [all_registers -cells]] pick [pick_cells]]
  foreach {group register low high} $endpoint_groups {
    set ends [group_pins $register $low $high]
    foreach {start ports} $start_groups {
      dict set result $group $start [worst_arrival [get_ports $ports] $ends]
    }
  }
  return $result
}

# --------------------------------------------------------------- measure ---
set base [measure $::env(BASE_NETLIST) batzen_bank_decision]
set eco  [measure $::env(ECO_NETLIST) batzen_bank_decision_eco]

puts ""
puts "Decision synthesized alone at SS (LVT and SLVT), ideal clock, no wires"
puts ""
puts [format "%-10s  %8s  %8s  %8s" "" base eco added]
foreach item {cells flops pick} {
  set before [dict get $base $item]
  set after  [dict get $eco $item]
  puts [format "%-10s  %8d  %8d  %8d" $item $before $after [expr {$after - $before}]]
}
puts "(pick: cells between the kept nets, which the netlist edit adds)"

# A path that only the changed decision has is counted against the worst
# base arrival of its group.
puts ""
puts "Worst arrival at the decision registers in ps (logic levels)"
puts ""
puts [format "%-10s  %-10s  %12s  %12s  %8s" endpoint from base eco added]
set worst_base 0.0
set worst_eco  0.0
foreach {group register low high} $endpoint_groups {
  set group_base 0.0
  foreach {start ports} $start_groups {
    set before [lindex [dict get $base $group $start] 0]
    if {$before != "-" && $before > $group_base} {
      set group_base $before
    }
  }

  set largest($group) 0.0
  foreach {start ports} $start_groups {
    lassign [dict get $base $group $start] before before_depth
    lassign [dict get $eco $group $start] after after_depth
    if {$after == "-"} {
      continue
    }
    if {$before == "-"} {
      set added [format %.1f [expr {$after - $group_base}]]
      set before_text "-"
    } else {
      set added [format %.1f [expr {$after - $before}]]
      set before_text "$before ($before_depth)"
    }
    if {$added > $largest($group)} {
      set largest($group) $added
    }
    set worst_base [expr {max($worst_base, $group_base)}]
    set worst_eco  [expr {max($worst_eco, $after)}]
    puts [format "%-10s  %-10s  %12s  %12s  %8s" $group $start $before_text "$after ($after_depth)" $added]
  }
}

puts ""
puts [format "worst arrival at any decision register: base %.1f ps, eco %.1f ps" $worst_base $worst_eco]

# The base revision keeps the largest added delay plus 20 ps of setup slack
# on each group of endpoints.
puts ""
puts [format "%-10s  %8s  %8s" endpoint added margin]
foreach {group register low high} $endpoint_groups {
  puts [format "%-10s  %8.1f  %8.1f" $group $largest($group) [expr {$largest($group) + 20.0}]]
}

# The same margins as the table that check-decision-margin reads
if {[info exists ::env(MARGIN_TABLE)]} {
  set table [open $::env(MARGIN_TABLE) w]
  puts $table "# [string repeat = 76]"
  puts $table "# decision_margins.txt: setup margin of each decision register group"
  puts $table "# [string repeat = 76]"
  puts $table "# Generated by make eco-measure (eco/measure_decision.tcl), which writes"
  puts $table "# this file to build/eco/measure and is copied here unchanged. Each margin"
  puts $table "# is the largest rise that the revision's pick adds to its group over all"
  puts $table "# start points, plus 20 ps (Batzen-FST Specification, section 12.4)."
  puts $table "# Columns: group, register, first bit, last bit, margin in ps."
  foreach {group register low high} $endpoint_groups {
    puts $table [format "%-10s  %-10s  %4d  %4d  %6.1f" $group $register $low $high [expr {$largest($group) + 20.0}]]
  }
  close $table
}

puts ""
puts "Worst path of the changed decision from the timestamp and state macros"
report_checks -from [get_ports {macro_time* macro_state*}] \
  -to [concat [group_pins d_write 0 127] [group_pins d_write 256 257] [group_pins d_hit_mask 0 3] [group_pins d_response 0 6]] \
  -path_delay max -fields {fanout}
