# ============================================================================
# macro_clock.tcl: procs that move macro clock pins onto the flop tree
# ============================================================================

# Disconnects the clock pin of every block instance and returns
# {instance pin net} for each, so that the tree builder sees only flops.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "detach_macro_clocks: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# True when the buffer's input traces back to a port through buffers only,
# so that a leaf behind a clock gate is never chosen.
proc ungated_leaf {inst} {
  set visited 0
  while {$visited < 64} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    if {[llength [$input getBTerms]]} {
      return 1
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] &&
        ![string match INV* [[$inst getMaster] getName]]} {
      return 0
    }
    incr visited
  }
  return 0
}

# True when a leaf net clocks registers directly, not clock gates.
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The net that feeds a clock buffer's input.
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Gives each detached pin a buffer of its own, a copy of the nearest ungated
# register leaf buffer, fed from the net that lies levels_up buffers above
# that leaf's output.
# A macro clock pin loads a leaf with 25 fF, which delays that leaf's flops
# by about 40 ps and the macro with them. Its own buffer keeps the leaf
# intact. Fed from two levels up, it makes good the longer wire to the pin,
# so the macro is clocked with its flops or a little ahead of them.
proc attach_macro_clocks {detached {levels_up 2} {leaf_pattern clkbuf_leaf_*}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $leaf_pattern [$inst getName]] || ![ungated_leaf $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [register_leaf [$iterm getNet]]} {
        lappend leaves [list $inst {*}[$inst getLocation]]
      }
    }
  }
  if {![llength $leaves] && [llength $detached]} {
    error "attach_macro_clocks: no ungated register leaf matches $leaf_pattern"
  }

  set count 0
  foreach entry $detached {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }

    # tap point
    set source [$best findITerm Y]
    set source [$source getNet]
    set climbed 0
    set upper $best
    while {$climbed < $levels_up} {
      set net [buffer_input_net $upper]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source $net
        break
      }
      set source $net
      set upper [$driver getInst]
      incr climbed
    }

    # own buffer next to the pin
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    puts [format "attach_macro_clocks: %s/%s by %s from %s (leaf %s %.1f um away)" \
      $inst_name $pin_name [$buffer getName] [$source getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
