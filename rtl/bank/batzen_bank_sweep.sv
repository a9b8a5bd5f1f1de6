// ============================================================================
// batzen_bank_sweep.sv: aging sweep start, visit pointer and busy flag
// ============================================================================
module batzen_bank_sweep
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  age_enable,
  input  logic                  init_active,
  input  logic                  request_waiting,
  input  logic                  buffer_empty,
  input  logic                  queue_full,

  input  logic                  decided,
  input  logic                  decided_post,
  input  logic                  decided_stay,
  input  logic                  drain_sweep,

  output logic                  sweep_go,
  output logic [VISIT_BITS-1:0] sweep_visit
);

  localparam logic [VISIT_BITS-1:0] LAST_VISIT = VISIT_BITS'(256);

  logic busy;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  // One visit is in flight at a time, from its start until its decision or,
  // when it writes, until its row leaves the buffer. That keeps the fourth
  // buffer entry free for it.
  assign sweep_go = age_enable & ~init_active & ~request_waiting & buffer_empty & ~queue_full & ~busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (sweep_go) begin
      busy <= 1'b1;
    end else if ((decided && !decided_post) || drain_sweep) begin
      busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Visit pointer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_visit <= '0;
    end else if (decided && !decided_stay) begin
      if (sweep_visit == LAST_VISIT) begin
        sweep_visit <= '0;
      end else begin
        sweep_visit <= sweep_visit + 1'b1;
      end
    end
  end

endmodule
