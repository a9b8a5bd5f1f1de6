// ============================================================================
// four_state_unreset.sv: top with one control output never reset
// ============================================================================
// lkp_ready comes from a register without reset, so it stays unknown. Every
// other output is tied low.
module batzen_fst (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [119:0] lkp_key,
  input  logic [15:0]  lkp_tag,
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic         ins_op,
  input  logic [119:0] ins_key,
  input  logic [11:0]  ins_queue,
  output logic         dec_valid,
  output logic         dec_miss,
  output logic [11:0]  dec_queue,
  output logic [15:0]  dec_tag,
  input  logic         drn_valid,
  input  logic [11:0]  drn_queue,
  input  logic [15:0]  drn_index,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [63:0]  exp_data,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  logic ready;

  always_ff @(posedge clk) begin
    ready <= ~ready;
  end

  assign lkp_ready      = ready;
  assign scan_out       = '0;
  assign ins_ready      = 1'b0;
  assign dec_valid      = 1'b0;
  assign dec_miss       = 1'b0;
  assign dec_queue      = '0;
  assign dec_tag        = '0;
  assign exp_valid      = 1'b0;
  assign exp_data       = '0;
  assign s_axil_awready = 1'b1;
  assign s_axil_wready  = 1'b1;
  assign s_axil_bvalid  = 1'b1;
  assign s_axil_bresp   = 2'b10;
  assign s_axil_arready = 1'b1;
  assign s_axil_rvalid  = 1'b1;
  assign s_axil_rresp   = 2'b10;
  assign s_axil_rdata   = '0;

endmodule
