// ============================================================================
// batzen_bank_response.sv: response, credit and parity event registers
// ============================================================================
module batzen_bank_response
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   d_respond,
  input  bank_response_t         d_response,
  input  logic                   d_credit,
  input  logic                   drain_credit,
  input  logic                   d_parity_error,

  output logic                   rsp_valid,
  output logic                   rsp_hit,
  output logic [QUEUE_BITS-1:0]  rsp_queue,
  output logic [SLOT_BITS-1:0]   rsp_slot,
  output logic                   rsp_migrating,
  output logic [1:0]             rsp_status,
  output logic [1:0]             rsp_credit,
  output logic                   evt_parity
);

  // The response fields are zero between responses, so no field is unknown
  // after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid     <= 1'b0;
      rsp_hit       <= 1'b0;
      rsp_queue     <= '0;
      rsp_slot      <= '0;
      rsp_migrating <= 1'b0;
      rsp_status    <= '0;
      rsp_credit    <= '0;
      evt_parity    <= 1'b0;
    end else begin
      rsp_valid     <= d_respond;
      rsp_hit       <= d_respond & d_response.hit;
      rsp_queue     <= {QUEUE_BITS{d_respond}} & d_response.queue;
      rsp_slot      <= {SLOT_BITS{d_respond}} & d_response.slot;
      rsp_migrating <= d_respond & d_response.migrating;
      rsp_status    <= {2{d_respond}} & d_response.status;
      rsp_credit    <= 2'(d_credit) + 2'(drain_credit);
      evt_parity    <= d_parity_error;
    end
  end

endmodule
