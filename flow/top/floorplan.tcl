# ============================================================================
# floorplan.tcl: top-level partition placement and ports by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc master_size {block inst_name} {
  set master [[$block findInst $inst_name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ------------------------------------------------------------- bank row ---
# The banks stand west to east along the south edge. Banks 2 and 3 are
# mirrored, so the bank-bus end of every bank's pin row faces the middle.
lassign [master_size $block u_bank0] bank_width bank_height
set channel [expr {($core_xh - $core_xl - 4 * $bank_width) / 3.0}]
if {$channel > 10.0} {
  set channel 5.0
}
if {$channel < 0} {
  error "floorplan: core is too narrow for four banks of $bank_width um"
}
set row_width [expr {4 * $bank_width + 3 * $channel}]
set x [expr {$core_xl + ($core_xh - $core_xl - $row_width) / 2.0}]
puts [format "floorplan: bank channels %.2f um wide" $channel]

foreach bank {0 1 2 3} orient {R0 R0 MY MY} {
  place_macro -macro_name u_bank$bank -location [list $x $core_yl] -orientation $orient
  set x [expr {$x + $bank_width + $channel}]
}

# -------------------------------------------------------------- frontend ---
# Over banks 1 and 2, placed so that its bus group of bank 1 lies straight
# above bank 1's bus pins. The group of bank 2 then lies above bank 2's, and
# the buses of banks 0 and 3 leave from the frontend's ends toward their
# banks (flow/frontend/floorplan.tcl). The gap below is the channel that the
# drops of banks 1 and 2 cross, within the 10 um that a channel may have.
lassign [master_size $block u_frontend] frontend_width frontend_height
set bank_row_top [expr {$core_yl + $bank_height}]
set frontend_gap 9.858
set middle [expr {$core_xl + ($core_xh - $core_xl) / 2.0}]
set frontend_y [expr {$bank_row_top + $frontend_gap}]

proc pin_x {block inst_name pin_name} {
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# The position is rounded to the 0.054 um site, so the drops stay within a
# track of straight.
set frontend_master [[$block findInst u_frontend] getMaster]
set group_box [[$frontend_master findMTerm b1_bank_ready] getBBox]
set group_x [expr {([$group_box xMin] + [$group_box xMax]) / 2.0 / $dbu}]
set frontend_x [expr {round(([pin_x $block u_bank1 bank_ready] - $group_x) / 0.054) * 0.054}]
place_macro -macro_name u_frontend -location [list $frontend_x $frontend_y] -orientation R0
foreach bank {1 2} {
  set offset [expr {[pin_x $block u_bank$bank bank_ready] - [pin_x $block u_frontend b${bank}_bank_ready]}]
  puts [format "floorplan: bank %d bus group %.3f um off its bank's pins" $bank $offset]
  if {abs($offset) > 0.2} {
    error "floorplan: the frontend's bus group of bank $bank is not above the bank's pins"
  }
}
puts [format "floorplan: frontend at x = %.3f um, %.3f um east of the middle" $frontend_x \
  [expr {$frontend_x + $frontend_width / 2.0 - $middle}]]

# ------------------------------------------------------------ bank gaps ---
# Global routing blocks every signal layer in the gaps between the banks up
# to 10 um below the bank row's top (global_route.tcl). In top-eco-14 the
# tree builder still legalized four clock buffers into the gap between banks
# 0 and 1, whose nets then shorted against those blockages. The gaps get a
# hard placement blockage over the same area, which the tree builder merges
# with the banks when it legalizes its buffers, and their rows below it are
# cut away, so that no tap or cell stands under the blockage.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set bank_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "batzen_bank"} {
    continue
  }
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set gap_top [expr {[lindex $bank_boxes 0 3] - round(10.0 * $dbu)}]
set gap_areas [list [list [$die xMin] [$die yMin] [lindex $bank_boxes 0 0] $gap_top]]
lappend gap_areas [list [lindex $bank_boxes end 2] [$die yMin] [$die xMax] $gap_top]
foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
  lappend gap_areas [list [lindex $left 2] [$die yMin] [lindex $right 0] $gap_top]
}
set cut 0
foreach area $gap_areas {
  lassign $area xl yl xh yh
  if {$xh <= $xl} {
    continue
  }
  odb::dbBlockage_create $block $xl $yl $xh $yh
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] < $yh} {
      odb::dbRow_destroy $row
      incr cut
    }
  }
}
puts "floorplan: [llength $gap_areas] bank gaps under placement blockages, $cut rows cut there"

# ------------------------------------------------------------ west edge ---
# Lookup and insert enter beside the west strip, where their port stages sit.
set side_pitch 0.096
set west [ordered_ports {lkp_valid lkp_ready lkp_tag* lkp_key* ins_valid ins_ready ins_op ins_queue* ins_key*}]
place_port_row west {M4 M6} [expr {$bank_row_top + 2.0}] $side_pitch $west

# ------------------------------------------------------------ east edge ---
set east [ordered_ports {dec_valid dec_miss dec_queue* dec_tag* drn_valid drn_queue* drn_index*}]
place_port_row east M4 [expr {$bank_row_top + 2.0}] 0.192 $east

# ----------------------------------------------------------- north edge ---
# AXI4-Lite above the west strip that holds the slave, the expiry stream
# above the east strip that holds the arbiter, and clocks, resets and scan
# in the middle.
set north_pitch 0.192
set axi     [ordered_ports {s_axil_*}]
set expiry  [ordered_ports {exp_valid exp_ready exp_data*}]
set control [ordered_ports {scan_in* scan_en rst_n aresetn clk aclk scan_out*}]
place_port_row north M5 20.0 $north_pitch $axi
place_port_row north M5 [expr {$die_width - 20.0 - [llength $expiry] * $north_pitch}] \
  $north_pitch $expiry
place_port_row north M5 [expr {$middle - [llength $control] * $north_pitch / 2.0}] \
  $north_pitch $control
