# ============================================================================
# clock.tcl: top-level clock tree, sourced after the tree
# ============================================================================

# The register trunk of clk is left as the tree builder balanced it. Trimmed
# toward the mean (top-route-4), the port registers came 66 ps earlier but
# the clock-gated AXI registers stayed 380 ps behind them, and hold repair
# ran out of buffers.
set_propagated_clock [all_clocks]

# ------------------------------------------------------- leaf branches ---
# The register tree splits its sinks by count, and the counters in the west
# strip outnumber the rest, so branches of the east half also feed leaves
# of the lookup and insert port stages in the west, through repair buffers
# under the frontend. Those registers came 120 to 170 ps late (top-route-5).
# A leaf whose branch buffer lies over 100 um away is moved onto the nearest
# branch buffer of the same tree that feeds leaves directly and has room for
# it (16 loads, about twice the tree's own), and repair buffers left without
# a load are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc input_driver {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set parent [input_driver $inst]
  set detour 0
  while {$parent ne "NULL" && [regexp {^(wire|max_length)[0-9]+$} [$parent getName]]} {
    set parent [input_driver $parent]
    set detour 1
  }
  if {$parent eq "NULL"} {
    continue
  }
  lappend leaves [list $inst $parent]
  if {!$detour} {
    dict set branches [$parent getName] $parent
  }
}

set moved 0
foreach entry $leaves {
  lassign $entry leaf parent
  set far [distance $leaf $parent]
  if {$far <= 100 * $dbu} {
    continue
  }
  set tree [regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] {}]
  set nearest ""
  dict for {name branch} $branches {
    if {![string match "clkbuf_*_$tree" $name]} {
      continue
    }
    if {[llength [[[$branch findITerm Y] getNet] getITerms]] > 16} {
      continue
    }
    if {$nearest eq "" || [distance $leaf $branch] < [distance $leaf $nearest]} {
      set nearest $branch
    }
  }
  if {$nearest eq "" || [distance $leaf $nearest] * 2 > $far} {
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
  incr moved
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "leaf branches: $moved leaves moved, $removed repair buffers removed"

# Port registers within 35 ps of the mean arrival (sign-off's port skew)
estimate_parasitics -placement
balance_port_registers clk 35

# ------------------------------------------------------------- aclk root ---
# aclk is divided from clk outside the block with coincident edges, but the
# tree builder balances each clock on its own. The clk registers wait for the
# partitions' latency, so the AXI registers on aclk launched about 560 ps
# earlier and broke hold into every clk register that they write
# (top-route-4). A buffer chain at the aclk port brings the mean arrival of
# aclk up to that of clk.
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set aclk_port [[ord::get_db_block] findBTerm aclk]
lassign [$aclk_port getFirstPinLocation] found port_x port_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set chain_location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 2.0}]]
set aclk_buffers 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] > 15.0 && $aclk_buffers < 48} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net aclk -location $chain_location \
    -buffer_name aclk_delay_$aclk_buffers -net_name aclk_delay_net_$aclk_buffers
  estimate_parasitics -placement
  incr aclk_buffers
}
puts [format "aclk root: %d buffers, mean arrival clk %.1f ps, aclk %.1f ps" $aclk_buffers \
  [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow]]

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# --------------------------------------------------------------- repair ---
# Routed, 26 data pins came up to 55 ps over the 320 ps slew limit
# (top-route-5), so slew is repaired again here with a margin. The buses
# between partitions had no buffer at all (up to 1.4 ns of slew into bank 0
# on the global route's wires), because no pin limit binds them, so long
# wires are buffered too.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 175
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
report_tns
report_wns
