// ============================================================================
// batzen_bank_responder.sv: bank bus responder for the frontend testbench
// ============================================================================
module batzen_bank_responder
  import batzen_pkg::*;
#(
  parameter int FLOWS       = 64,
  parameter int INIT_CYCLES = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [BUCKET_BITS-1:0] req_bucket,
  input  logic [SLOT_BITS-1:0]   req_slot,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [QUEUE_BITS-1:0]  req_queue,

  output logic                   rsp_valid,
  output logic                   rsp_hit,
  output logic [QUEUE_BITS-1:0]  rsp_queue,
  output logic [SLOT_BITS-1:0]   rsp_slot,
  output logic                   rsp_migrating,
  output logic [1:0]             rsp_status,
  output logic [1:0]             rsp_credit,
  output logic                   bank_ready,

  // While high, the write buffer is taken not to drain, so that no credit
  // comes back; the credits are returned when it falls, at most two a cycle
  input  logic                   credit_hold,

  output int                     protocol_errors
);

  localparam int LATENCY = 4;
  localparam int WAYS    = 4;
  localparam int CREDITS = 3;

  typedef struct packed {
    logic                  valid;
    logic                  hit;
    logic [QUEUE_BITS-1:0] queue;
    logic [SLOT_BITS-1:0]  slot;
    logic                  migrating;
    logic [1:0]            status;
    logic [1:0]            credit;
  } response_t;

  // --------------------------------------------------------------------------
  // Flow table
  // --------------------------------------------------------------------------
  logic                   flow_valid     [FLOWS];
  logic [KEY_BITS-1:0]    flow_key       [FLOWS];
  logic [BUCKET_BITS-1:0] flow_bucket    [FLOWS];
  logic [SLOT_BITS-1:0]   flow_slot      [FLOWS];
  logic [QUEUE_BITS-1:0]  flow_queue     [FLOWS];
  logic                   flow_migrating [FLOWS];

  function automatic int find_key(logic [BUCKET_BITS-1:0] bucket, logic [KEY_BITS-1:0] key);
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_valid[f] && flow_bucket[f] == bucket && flow_key[f] == key) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int find_slot(logic [BUCKET_BITS-1:0] bucket, logic [SLOT_BITS-1:0] slot);
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_valid[f] && flow_slot[f] == slot && (slot[3] || flow_bucket[f] == bucket)) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Lowest free way of the bucket, else the lowest free stash slot
  function automatic int free_slot(logic [BUCKET_BITS-1:0] bucket);
    for (int way = 0; way < WAYS; way++) begin
      if (find_slot(bucket, SLOT_BITS'(way)) < 0) begin
        return way;
      end
    end
    for (int entry = 8; entry < 16; entry++) begin
      if (find_slot(bucket, SLOT_BITS'(entry)) < 0) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic int free_flow();
    for (int f = 0; f < FLOWS; f++) begin
      if (!flow_valid[f]) begin
        return f;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------
  // Every write returns its credit with its response, which is the earliest
  // return that the bank bus allows, unless the credits are held.
  function automatic response_t decide();
    response_t response;
    int        flow;
    int        slot;

    response       = '0;
    response.valid = 1'b1;
    flow           = find_key(req_bucket, req_key);
    case (req_op)
      OP_LOOKUP: begin
        if (flow >= 0) begin
          response.hit       = 1'b1;
          response.queue     = flow_queue[flow];
          response.slot      = flow_slot[flow];
          response.migrating = flow_migrating[flow];
        end
      end
      OP_INSERT: begin
        response.credit = 2'd1;
        if (flow >= 0) begin
          response.hit       = 1'b1;
          response.queue     = flow_queue[flow];
          response.slot      = flow_slot[flow];
          response.migrating = flow_migrating[flow];
          response.status    = STATUS_DUPLICATE;
        end else begin
          slot = free_slot(req_bucket);
          flow = free_flow();
          if (slot < 0 || flow < 0) begin
            response.status = STATUS_FULL;
          end else begin
            flow_valid[flow]     = 1'b1;
            flow_key[flow]       = req_key;
            flow_bucket[flow]    = req_bucket;
            flow_slot[flow]      = SLOT_BITS'(slot);
            flow_queue[flow]     = req_queue;
            flow_migrating[flow] = 1'b0;
            response.queue       = req_queue;
            response.slot        = SLOT_BITS'(slot);
          end
        end
      end
      OP_UPDATE: begin
        response.credit = 2'd1;
        if (flow >= 0) begin
          response.hit         = 1'b1;
          response.queue       = flow_queue[flow];
          response.slot        = flow_slot[flow];
          response.migrating   = flow_migrating[flow];
          flow_migrating[flow] = 1'b1;
        end
      end
      default: begin
        response.credit = 2'd1;
        flow            = find_slot(req_bucket, req_slot);
        response.hit    = 1'b1;
        response.queue  = req_queue;
        response.slot   = req_slot;
        if (flow < 0 || !flow_migrating[flow]) begin
          $display("responder: COMMIT to bucket %0d slot %0d, which is not migrating", req_bucket, req_slot);
          protocol_errors++;
        end else begin
          response.migrating   = 1'b1;
          flow_queue[flow]     = req_queue;
          flow_migrating[flow] = 1'b0;
        end
      end
    endcase
    return response;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline, credits and readiness
  // --------------------------------------------------------------------------
  response_t pipe [LATENCY];
  int        credits;
  int        init_count;
  int        withheld;
  int        returned;

  // A write that posts a buffer entry returns its credit at the entry's
  // drain, which a bank whose macros are read in every cycle puts off
  // (Batzen-FST Specification, section 3.4); the hold stands for that. It
  // holds every credit, so a script sends only posting writes (inserts
  // into a free way) to a bank while its credits are held.
  always_comb begin
    returned = 0;
    if (!credit_hold) begin
      returned = int'(pipe[LATENCY-1].credit) + withheld;
      if (returned > 2) begin
        returned = 2;
      end
    end
  end

  initial begin
    protocol_errors = 0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_valid[f] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        pipe[s] <= '0;
      end
      credits    <= CREDITS;
      withheld   <= 0;
      init_count <= 0;
      bank_ready <= 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        flow_valid[f] = 1'b0;
      end
    end else begin
      if (init_count < INIT_CYCLES) begin
        init_count <= init_count + 1;
      end
      bank_ready <= init_count >= INIT_CYCLES - 1;

      if (req_valid && !bank_ready) begin
        $display("responder: request while bank_ready is low");
        protocol_errors++;
      end
      if (req_valid && req_op != OP_LOOKUP && credits <= 0) begin
        $display("responder: write request without a credit");
        protocol_errors++;
      end

      pipe[0] <= req_valid && bank_ready ? decide() : '0;
      for (int s = 1; s < LATENCY; s++) begin
        pipe[s] <= pipe[s-1];
      end
      credits  <= credits - int'(req_valid && req_op != OP_LOOKUP) + returned;
      withheld <= withheld + int'(pipe[LATENCY-1].credit) - returned;
    end
  end

  assign rsp_valid     = pipe[LATENCY-1].valid;
  assign rsp_hit       = pipe[LATENCY-1].hit;
  assign rsp_queue     = pipe[LATENCY-1].queue;
  assign rsp_slot      = pipe[LATENCY-1].slot;
  assign rsp_migrating = pipe[LATENCY-1].migrating;
  assign rsp_status    = pipe[LATENCY-1].status;
  assign rsp_credit    = 2'(returned);

endmodule
