// ============================================================================
// batzen_fst.sv: flow-steering table top level
// ============================================================================
module batzen_fst
  import batzen_pkg::*;
(
  input  logic                  clk,
  input  logic                  aclk,
  input  logic                  rst_n,
  input  logic                  aresetn,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  lkp_valid,
  output logic                  lkp_ready,
  input  logic [KEY_BITS-1:0]   lkp_key,
  input  logic [TAG_BITS-1:0]   lkp_tag,

  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic                  ins_op,
  input  logic [KEY_BITS-1:0]   ins_key,
  input  logic [QUEUE_BITS-1:0] ins_queue,

  output logic                  dec_valid,
  output logic                  dec_miss,
  output logic [QUEUE_BITS-1:0] dec_queue,
  output logic [TAG_BITS-1:0]   dec_tag,

  input  logic                  drn_valid,
  input  logic [QUEUE_BITS-1:0] drn_queue,
  input  logic [TAG_BITS-1:0]   drn_index,

  output logic                  exp_valid,
  input  logic                  exp_ready,
  output logic [EVENT_BITS-1:0] exp_data,

  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [11:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp
);

  // PORT SKELETON ONLY: body to be written

endmodule
