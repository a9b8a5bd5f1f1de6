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

# Connects each detached pin to the nearest ungated leaf net of the tree,
# found as a net driven by a buffer whose name matches the leaf buffers.
proc attach_macro_clocks {detached {leaf_pattern clkbuf_leaf_*}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $leaf_pattern [$inst getName]] || ![ungated_leaf $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaves [list [$iterm getNet] {*}[$inst getLocation]]
      }
    }
  }
  if {![llength $leaves] && [llength $detached]} {
    error "attach_macro_clocks: no ungated leaf buffer matches $leaf_pattern"
  }

  foreach entry $detached {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "attach_macro_clocks: %s/%s on %s (%.1f um away)" $inst_name $pin_name \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
