# ============================================================================
# measure_pick.tcl: depth of the eviction pick synthesized alone
# ============================================================================

suppress_msg 1212
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
read_verilog $::env(PICK_NETLIST)
link_design batzen_bank_eviction

# Every input at 0 ps, so each figure is the pick's own delay from that
# input. The stage drives the stamps through BUFx4 buffers.
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

proc worst_arrival {from to} {
  set path_ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max]
  if {![llength $path_ends]} {
    return -
  }
  set points [get_property [lindex $path_ends 0] points]
  set depth 0
  foreach point $points {
    if {[get_property [get_property $point pin] direction] == "output"} {
      incr depth
    }
  }
  return [format "%.1f (%d)" [get_property [lindex $points end] arrival] $depth]
}

puts ""
puts "Eviction pick synthesized alone at SS, every input at 0 ps"
puts ""
puts "cells  [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]"
puts ""
puts [format "%-14s  %14s  %14s  %14s" from install_mask install_index hit_mask]
foreach from {stamp_high* no_wrap* way_migrating* any_free} {
  puts [format "%-14s  %14s  %14s  %14s" $from \
    [worst_arrival $from install_mask*] [worst_arrival $from install_index*] [worst_arrival $from hit_mask*]]
}

puts ""
report_checks -from [get_ports stamp_high*] -to [get_ports install_mask*] -path_delay max -fields {fanout}
