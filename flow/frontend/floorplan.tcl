# ============================================================================
# floorplan.tcl: frontend ports by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ------------------------------------------------------------ bank buses ---
# Four groups on the south edge, bank 0 at the west end. Each group is in
# its bank's own pin order. Banks 2 and 3 stand mirrored at the top, so
# their groups run the other way.
set bus_pitch 0.192
set bus_order {
  bank_ready rsp_credit* rsp_status* rsp_migrating rsp_slot* rsp_queue* rsp_hit rsp_valid
  req_valid req_op* req_slot* req_bucket* req_queue* req_key*
}

set groups {}
foreach bank {0 1 2 3} {
  set patterns {}
  foreach name $bus_order {
    lappend patterns b${bank}_$name
  }
  set group [ordered_ports $patterns]
  if {$bank >= 2} {
    set group [lreverse $group]
  }
  lappend groups $group
}

# The groups of banks 1 and 2 lie straight above those banks' bus pins at
# the top, which fall at -1.4 to 31.3 um and 148.7 to 181.4 um of the
# frontend's width, so they take every third M5 track (0.144 um) to fit
# inside it. Banks 0 and 3 sit beside them and turn outward under the
# frontend, toward the side strips. With four even groups at the top, the
# buses of banks 1 and 2 jogged sideways under the frontend and global
# routing overflowed there.
set near_pitch 0.144
lassign $groups group_0 group_1 group_2 group_3
set x [place_port_row south M5 0.6 $near_pitch $group_1]
set x [place_port_row south M5 [expr {$x + 1.0}] $bus_pitch $group_0]
set end [expr {$die_width - 0.6 - [llength $group_2] * $near_pitch}]
place_port_row south M5 $end $near_pitch $group_2
place_port_row south M5 [expr {$end - 1.0 - [llength $group_3] * $bus_pitch}] $bus_pitch $group_3

# ------------------------------------------------------------- west edge ---
# Lookup and insert enter from the south end. The configuration comes in at
# the north end, because the band above the frontend is too narrow to route
# to. The edge needs M4 and M6 together to hold all of them.
# The streams are spread, in whole M4 tracks of 0.048 um, over the height
# that the configuration leaves, because every input takes a chain of hold
# buffers beside its pin.
set side_pitch 0.064
set streams [ordered_ports {lkp_valid lkp_ready lkp_tag* lkp_key* ins_valid ins_ready ins_op ins_queue* ins_key*}]
set config  [ordered_ports {cfg_enable cfg_migration_idle* now_tick* cfg_secret*}]
set config_start [expr {$die_height - 1.0 - [llength $config] * $side_pitch}]
set stream_pitch [expr {floor(($config_start - 2.0) / [llength $streams] / 0.048) * 0.048}]
place_port_row west {M4 M6} 1.0 $stream_pitch $streams
place_port_row west {M4 M6} $config_start $side_pitch $config

# ------------------------------------------------------------- east edge ---
set east_pitch 0.192
set answers [ordered_ports {dec_valid dec_miss dec_queue* dec_tag* drn_valid drn_queue* drn_index*}]
set events  [ordered_ports {evt_*}]
place_port_row east M4 1.0 $east_pitch $answers
place_port_row east M4 [expr {$die_height - 1.0 - [llength $events] * $east_pitch}] \
  $east_pitch $events

# ------------------------------------------------------------ north edge ---
set control [ordered_ports {scan_in* scan_en rst_n clk scan_out*}]
place_port_row north M5 [expr {($die_width - [llength $control] * $bus_pitch) / 2.0}] \
  $bus_pitch $control
