// ============================================================================
// batzen_fe_inflight.sv: response intake and in-flight contexts
// ============================================================================
module batzen_fe_inflight
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              issued_lookup_valid,
  input  logic                              issued_lookup_disabled,
  input  logic [HASH_BITS-1:0]              issued_lookup_hash,
  input  logic [TAG_BITS-1:0]               issued_lookup_tag,
  input  logic                              issued_lookup_match,
  input  logic [QUEUE_BITS-1:0]             issued_lookup_match_queue,

  input  logic                              issued_write_valid,
  input  logic                              issued_write_drop,
  input  logic [1:0]                        issued_write_op,
  input  logic [HASH_BITS-1:0]              issued_write_hash,
  input  logic [MIGRATION_BITS-1:0]         issued_write_entry,
  input  logic [QUEUE_BITS-1:0]             issued_write_queue,

  input  logic [BANKS-1:0]                  response_valid,
  input  logic [BANKS-1:0]                  response_hit,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]  response_queue,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]   response_slot,
  input  logic [BANKS-1:0]                  response_migrating,
  input  logic [BANKS-1:0][1:0]             response_status,
  input  logic [BANKS-1:0][CREDIT_BITS-1:0] response_credit,
  input  logic [BANKS-1:0]                  response_bank_ready,

  output logic [BANKS-1:0]                  bank_ready,
  output logic [BANKS-1:0][CREDIT_BITS-1:0] credit_return,

  output logic                              lookup_valid,
  output logic                              lookup_disabled,
  output logic                              lookup_hit,
  output logic [QUEUE_BITS-1:0]             lookup_queue,
  output logic [SLOT_BITS-1:0]              lookup_slot,
  output logic [HASH_BITS-1:0]              lookup_hash,
  output logic [TAG_BITS-1:0]               lookup_tag,
  output logic                              lookup_match,
  output logic [QUEUE_BITS-1:0]             lookup_match_queue,

  output logic                              write_valid,
  output logic                              write_drop,
  output logic [1:0]                        write_op,
  output logic [HASH_BITS-1:0]              write_hash,
  output logic [MIGRATION_BITS-1:0]         write_entry,
  output logic [QUEUE_BITS-1:0]             write_queue,
  output logic                              write_hit,
  output logic [QUEUE_BITS-1:0]             write_response_queue,
  output logic [SLOT_BITS-1:0]              write_slot,
  output logic                              write_migrating,
  output logic [1:0]                        write_status
);

  localparam int STAGES              = BANK_ROUND_TRIP + 1;
  localparam int LOOKUP_CONTEXT_BITS = 1 + HASH_BITS + TAG_BITS + 1 + QUEUE_BITS;
  localparam int WRITE_CONTEXT_BITS  = 1 + 2 + HASH_BITS + MIGRATION_BITS + QUEUE_BITS;

  // --------------------------------------------------------------------------
  // Response intake register
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                 intake_valid;
  logic [BANKS-1:0]                 intake_hit;
  logic [BANKS-1:0][QUEUE_BITS-1:0] intake_queue;
  logic [BANKS-1:0][SLOT_BITS-1:0]  intake_slot;
  logic [BANKS-1:0]                 intake_migrating;
  logic [BANKS-1:0][1:0]            intake_status;

  always_ff @(posedge clk) begin
    intake_valid     <= response_valid;
    intake_hit       <= response_hit;
    intake_queue     <= response_queue;
    intake_slot      <= response_slot;
    intake_migrating <= response_migrating;
    intake_status    <= response_status;
    credit_return    <= response_credit;
    bank_ready       <= response_bank_ready;
  end

  // --------------------------------------------------------------------------
  // Context delay lines
  // --------------------------------------------------------------------------
  // The bank answers a fixed number of cycles after the request, so each
  // context leaves its line in the cycle its response is in the intake register.
  logic [STAGES-1:0]              lookup_stage_valid;
  logic [LOOKUP_CONTEXT_BITS-1:0] lookup_stage       [STAGES];
  logic [STAGES-1:0]              write_stage_valid;
  logic [WRITE_CONTEXT_BITS-1:0]  write_stage        [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage_valid <= '0;
      write_stage_valid  <= '0;
    end else begin
      lookup_stage_valid <= {lookup_stage_valid[STAGES-2:0], issued_lookup_valid};
      write_stage_valid  <= {write_stage_valid[STAGES-2:0], issued_write_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_stage[0] <= {issued_lookup_disabled, issued_lookup_hash, issued_lookup_tag, issued_lookup_match, issued_lookup_match_queue};
    write_stage[0]  <= {issued_write_drop, issued_write_op, issued_write_hash, issued_write_entry, issued_write_queue};
    for (int s = 1; s < STAGES; s++) begin
      lookup_stage[s] <= lookup_stage[s-1];
      write_stage[s]  <= write_stage[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup response
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0] lookup_bank;

  assign lookup_valid = lookup_stage_valid[STAGES-1];
  assign {lookup_disabled, lookup_hash, lookup_tag, lookup_match, lookup_match_queue} = lookup_stage[STAGES-1];
  assign lookup_bank  = lookup_hash[HASH_BITS-1 -: BANK_BITS];
  assign lookup_hit   = lookup_valid && !lookup_disabled && intake_valid[lookup_bank] && intake_hit[lookup_bank];
  assign lookup_queue = lookup_hit ? intake_queue[lookup_bank] : '0;
  assign lookup_slot  = lookup_hit ? intake_slot[lookup_bank] : '0;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0] write_bank;
  logic                 write_answered;

  assign write_valid = write_stage_valid[STAGES-1];
  assign {write_drop, write_op, write_hash, write_entry, write_queue} = write_stage[STAGES-1];
  assign write_bank           = write_hash[HASH_BITS-1 -: BANK_BITS];
  assign write_answered       = write_valid && !write_drop && intake_valid[write_bank];
  assign write_hit            = write_answered && intake_hit[write_bank];
  assign write_response_queue = write_answered ? intake_queue[write_bank] : '0;
  assign write_slot           = write_answered ? intake_slot[write_bank] : '0;
  assign write_migrating      = write_answered && intake_migrating[write_bank];
  assign write_status         = write_answered ? intake_status[write_bank] : STATUS_OK;

endmodule
