# ============================================================================
# pre_cts.tcl: room beside the clock buffers
# ============================================================================

# Each pending entry's gated clock (143 flops) gets about 16 leaf buffers,
# and the entries' flops lie bit by bit over the same span, so the eight
# trees put their leaves on the same 16 spots: 200 BUFx8 in x = 84 to 107 um,
# y = 10 to 24 um, where every detailed route left its markers
# (frontend-route-9: 25 at x = 84 to 89 um, in a 3 x 2.2 um window of 90%
# cell area). Four sites each side of every clock buffer when the tree is
# legalized spread each spot's eight buffers over twice the width.
set_placement_padding -masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -left 4 -right 4

# The router found no access point on the scan-enable pins of pending key
# flops (gen_entry[4].key[31], gen_entry[7].key[69]) in that window; one
# site each side of the entries' flops.
set entry_cells [get_cells {u_pending.gen_entry*}]
puts "pre_cts: [llength $entry_cells] pending entry cells padded"
set_placement_padding -instances $entry_cells -left 1 -right 1
