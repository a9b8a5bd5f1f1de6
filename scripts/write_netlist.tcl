# ============================================================================
# write_netlist.tcl: Verilog netlist of a database
# ============================================================================

if {![file exists $::env(CHECK_DB)]} {
  puts "database $::env(CHECK_DB) not found"
  exit 1
}
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
