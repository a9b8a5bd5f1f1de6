// ============================================================================
// batzen_bank_request.sv: request register and early decision terms
// ============================================================================
module batzen_bank_request
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     init_active,

  input  logic                     req_valid,
  input  logic [1:0]               req_op,
  input  logic [BUCKET_BITS-1:0]   req_bucket,
  input  logic [SLOT_BITS-1:0]     req_slot,
  input  logic [KEY_BITS-1:0]      req_key,
  input  logic [QUEUE_BITS-1:0]    req_queue,

  input  logic                     sweep_go,
  input  logic [VISIT_BITS-1:0]    sweep_visit,

  output logic                     request_waiting,
  output logic                     stage_valid,
  output logic                     stage_read,
  output logic [BUCKET_BITS-1:0]   stage_bucket,
  output logic [KEY_BITS-1:0]      stage_key,
  output logic                     stage_key_equal,

  input  buffer_view_t             stage_view,

  output logic                     s_valid,
  output bank_request_t            s_request,
  output logic [PARITY_BITS-1:0]   s_parity,
  output buffer_view_t             s_view,
  output logic                     s_prev_same,
  output logic                     s_prev_key_equal
);

  logic                   request_valid;
  logic [1:0]             request_op;
  logic [BUCKET_BITS-1:0] request_bucket;
  logic [SLOT_BITS-1:0]   request_slot;
  logic [KEY_BITS-1:0]    request_key;
  logic [QUEUE_BITS-1:0]  request_queue;
  logic [PARITY_BITS-1:0] stage_parity;
  bank_request_t          stage;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_op     <= req_op;
    request_bucket <= req_bucket;
    request_slot   <= req_slot;
    request_key    <= req_key;
    request_queue  <= req_queue;
  end

  // --------------------------------------------------------------------------
  // Read stage operation
  // --------------------------------------------------------------------------
  // A sweep visit takes the read slot only when no request is waiting, so the
  // request register stays a plain capture of the pins.
  assign request_waiting = request_valid & ~init_active;
  assign stage_valid     = request_waiting | sweep_go;

  always_comb begin
    stage.sweep       = ~request_waiting;
    stage.stash_visit = ~request_waiting & sweep_visit[BUCKET_BITS];
    stage.op          = request_waiting ? request_op : OP_LOOKUP;
    stage.bucket      = request_waiting ? request_bucket : sweep_visit[BUCKET_BITS-1:0];
    stage.slot        = request_slot;
    stage.key         = request_key;
    stage.queue       = request_queue;
  end

  assign stage_read   = stage_valid & ~stage.stash_visit;
  assign stage_bucket = stage.bucket;
  assign stage_key    = stage.key;

  assign stage_key_equal = stage.key == s_request.key;

  batzen_bank_parity u_parity (
    .key    (request_key),
    .parity (stage_parity)
  );

  // --------------------------------------------------------------------------
  // Decision stage register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid     <= 1'b0;
      s_prev_same <= 1'b0;
    end else begin
      s_valid     <= stage_valid;
      s_prev_same <= stage_valid & s_valid & (stage.bucket == s_request.bucket);
    end
  end

  always_ff @(posedge clk) begin
    s_request        <= stage;
    s_parity         <= stage_parity;
    s_view           <= stage_view;
    s_prev_key_equal <= stage_key_equal;
  end

endmodule
