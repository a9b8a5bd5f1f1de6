// ============================================================================
// batzen_fe_decision.sv: lookup decision merge and event pulses
// ============================================================================
module batzen_fe_decision
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lookup_valid,
  input  logic                     lookup_hit,
  input  logic [QUEUE_BITS-1:0]    lookup_queue,
  input  logic [TAG_BITS-1:0]      lookup_tag,
  input  logic                     lookup_match,
  input  logic [QUEUE_BITS-1:0]    lookup_match_queue,
  input  logic                     lookup_disabled,
  input  logic                     lookup_use_new,
  input  logic [QUEUE_BITS-1:0]    lookup_new_queue,
  output logic [SEQUENCE_BITS-1:0] lookup_sequence,
  output logic [SEQUENCE_BITS-1:0] newest_sequence,

  input  logic                     write_valid,
  input  logic                     write_drop,
  input  logic [1:0]               write_op,
  input  logic [1:0]               write_status,

  input  logic                     event_update_miss,
  input  logic                     event_update_drop,
  input  logic                     event_commit,
  input  logic                     event_drain_report,
  input  logic                     event_drain_idle,

  output logic                     dec_valid,
  output logic                     dec_miss,
  output logic [QUEUE_BITS-1:0]    dec_queue,
  output logic [TAG_BITS-1:0]      dec_tag,

  output logic                     evt_lookup,
  output logic                     evt_hit,
  output logic                     evt_installed,
  output logic                     evt_duplicate,
  output logic                     evt_full,
  output logic                     evt_evicted,
  output logic                     evt_update_miss,
  output logic                     evt_update_drop,
  output logic                     evt_commit,
  output logic                     evt_drain_report,
  output logic                     evt_drain_idle
);

  // --------------------------------------------------------------------------
  // Extended tags
  // --------------------------------------------------------------------------
  // Tags rise in arrival order, so the extension of a new tag keeps the low
  // half and carries into the high byte when the tag wraps.
  localparam int HIGH_BITS = SEQUENCE_BITS - TAG_BITS;

  assign lookup_sequence = {newest_sequence[SEQUENCE_BITS-1:TAG_BITS] + HIGH_BITS'(lookup_tag < newest_sequence[TAG_BITS-1:0]), lookup_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_sequence <= '0;
    end else if (lookup_valid) begin
      newest_sequence <= lookup_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Decision merge
  // --------------------------------------------------------------------------
  logic                  answered;
  logic [QUEUE_BITS-1:0] answer;

  always_comb begin
    answered = 1'b1;
    answer   = '0;
    if (lookup_disabled) begin
      answered = 1'b0;
    end else if (lookup_hit) begin
      answer = lookup_use_new ? lookup_new_queue : lookup_queue;
    end else if (lookup_match) begin
      answer = lookup_match_queue;
    end else begin
      answered = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_miss  <= 1'b0;
      dec_queue <= '0;
      dec_tag   <= '0;
    end else begin
      dec_valid <= lookup_valid;
      dec_miss  <= lookup_valid && !answered;
      dec_queue <= lookup_valid ? answer : '0;
      dec_tag   <= lookup_valid ? lookup_tag : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------
  logic insert_response;

  assign insert_response = write_valid && !write_drop && write_op == OP_INSERT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lookup       <= 1'b0;
      evt_hit          <= 1'b0;
      evt_installed    <= 1'b0;
      evt_duplicate    <= 1'b0;
      evt_full         <= 1'b0;
      evt_evicted      <= 1'b0;
      evt_update_miss  <= 1'b0;
      evt_update_drop  <= 1'b0;
      evt_commit       <= 1'b0;
      evt_drain_report <= 1'b0;
      evt_drain_idle   <= 1'b0;
    end else begin
      evt_lookup       <= lookup_valid;
      evt_hit          <= lookup_valid && answered;
      evt_installed    <= insert_response && write_status == STATUS_OK;
      evt_duplicate    <= insert_response && write_status == STATUS_DUPLICATE;
      evt_full         <= insert_response && write_status == STATUS_FULL;
      evt_evicted      <= insert_response && write_status == STATUS_EVICTED;
      evt_update_miss  <= event_update_miss;
      evt_update_drop  <= event_update_drop;
      evt_commit       <= event_commit;
      evt_drain_report <= event_drain_report;
      evt_drain_idle   <= event_drain_idle;
    end
  end

endmodule
