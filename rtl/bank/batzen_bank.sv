// ============================================================================
// batzen_bank.sv: flow table bank with stash, aging and expiry queue
// ============================================================================
module batzen_bank
  import batzen_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic                       req_valid,
  input  logic [1:0]                 req_op,
  input  logic [BUCKET_BITS-1:0]     req_bucket,
  input  logic [SLOT_BITS-1:0]       req_slot,
  input  logic [KEY_BITS-1:0]        req_key,
  input  logic [QUEUE_BITS-1:0]      req_queue,

  output logic                       rsp_valid,
  output logic                       rsp_hit,
  output logic [QUEUE_BITS-1:0]      rsp_queue,
  output logic [SLOT_BITS-1:0]       rsp_slot,
  output logic                       rsp_migrating,
  output logic [1:0]                 rsp_status,
  output logic [1:0]                 rsp_credit,
  output logic                       bank_ready,

  input  logic                       cfg_age_enable,
  input  logic [TICK_BITS-1:0]       cfg_timeout,
  input  logic [TICK_BITS-1:0]       now_tick,

  output logic                       exp_valid,
  input  logic                       exp_ready,
  output logic [BANK_EVENT_BITS-1:0] exp_data,

  output logic                       evt_parity
);

  // PORT SKELETON ONLY: body to be written

endmodule
