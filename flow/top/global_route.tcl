# ============================================================================
# global_route.tcl: top-level routing capacity for the global router
# ============================================================================

# M2 is left mostly to the cells' own pin access, which lets the router spread
# the sideways buses over M4 and M6 in the gap and the band above the frontend.
set_global_routing_layer_adjustment M2 0.9
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5-M7 0.0

# ------------------------------------------------- gaps between the banks ---
# With the channel under the frontend full, the router took a bus net down
# the 5.9 um gap between banks 1 and 2, along the strip below the bank row
# and up the next gap, about 360 um out of its way, and left a short against
# bank 1's edge on M6 after its last pass (top-route-8). Nothing is placed in
# the gaps or the strip, and every bank pin is on the north edge, so every
# signal layer is blocked there up to 10 um below the bank row's top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "batzen_bank"} {
    continue
  }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set die [$block getDieArea]
set row_bottom [lindex $banks 0 1]
set gap_top [expr {[lindex $banks 0 3] - 10 * $dbu}]
set areas [list [list [$die xMin] [$die yMin] [$die xMax] $row_bottom]]
lappend areas [list [$die xMin] [$die yMin] [lindex $banks 0 0] $gap_top]
lappend areas [list [lindex $banks end 2] [$die yMin] [$die xMax] $gap_top]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  lappend areas [list [lindex $left 2] [$die yMin] [lindex $right 0] $gap_top]
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
foreach area $areas {
  foreach layer $layers {
    odb::dbObstruction_create $block $layer {*}$area
  }
}
puts "global route: [llength $areas] bank gaps blocked on [llength $layers] layers"
