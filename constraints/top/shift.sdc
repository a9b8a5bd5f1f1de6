# ============================================================================
# shift.sdc: flow-steering table top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------- clocks ---
# The tester drives both clock ports at 10 ns with coincident edges.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# ---------------------------------------------------------------- derates ---
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------- drive and load ---
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------- scan enable ---
# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------ port budgets ---
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival aclk]

# Every port is budgeted at 30% of the 10 ns tester period.
set budget 3000

set core_inputs  [get_ports {lkp_valid lkp_key* lkp_tag* ins_valid ins_op ins_key* ins_queue* drn_* exp_ready scan_en scan_in*}]
set core_outputs [get_ports {lkp_ready ins_ready dec_* exp_valid exp_data* scan_out*}]
set axi_inputs   [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axi_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# Core-clock ports
set_input_delay  {*}$core -max $budget $core_inputs
set_input_delay  {*}$core -min 0       $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0       $core_outputs

# AXI4-Lite slave on aclk
set_input_delay  {*}$axi -max $budget $axi_inputs
set_input_delay  {*}$axi -min 0       $axi_inputs
set_output_delay {*}$axi -max $budget $axi_outputs
set_output_delay {*}$axi -min 0       $axi_outputs

# ----------------------------------------------------------------- resets ---
# rst_n is asynchronous at the pin and enters a two-stage synchronizer, so
# its path is bounded to one core period and has no hold check. The zero
# input delay only gives the bound a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn is asynchronous at the pin and enters a two-stage synchronizer, so
# its path is bounded to one core period and has no hold check. The zero
# input delay only gives the bound a start point.
set_input_delay 0 -clock aclk [get_ports aresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
