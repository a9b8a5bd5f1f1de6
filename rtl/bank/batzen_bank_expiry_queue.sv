// ============================================================================
// batzen_bank_expiry_queue.sv: two-entry queue of expiry events
// ============================================================================
module batzen_bank_expiry_queue
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       push_first,
  input  logic                       push_second,
  input  expiry_event_t              first_event,
  input  expiry_event_t              second_event,
  output logic [1:0]                 free_entries,
  output logic                       full,

  input  logic                       ready_taken,
  output logic                       exp_valid,
  output logic [BANK_EVENT_BITS-1:0] exp_data
);

  logic          head_valid;
  logic          tail_valid;
  expiry_event_t head;
  expiry_event_t tail;
  logic          pop;
  logic          keep_head;
  logic          keep_tail;
  expiry_event_t kept_head;

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------
  // exp_ready is registered at the pin, so the transfer seen now happened at
  // the previous edge. The top leaves two idle cycles after each ready pulse,
  // so the head is never offered twice.
  assign pop = ready_taken & head_valid;

  assign keep_head = pop ? tail_valid : head_valid;
  assign keep_tail = ~pop & tail_valid;
  assign kept_head = pop ? tail : head;

  assign free_entries = {~head_valid & ~tail_valid, head_valid ^ tail_valid};
  assign full         = tail_valid;

  // --------------------------------------------------------------------------
  // Push behind what is kept
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= keep_head | push_first;
      tail_valid <= keep_tail | (keep_head & push_first) | push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_head) begin
      head <= kept_head;
    end else if (push_first) begin
      head <= first_event;
    end
    if (!keep_tail) begin
      if (keep_head && push_first) begin
        tail <= first_event;
      end else if (push_second) begin
        tail <= second_event;
      end
    end
  end

  assign exp_valid = head_valid;
  assign exp_data  = head;

endmodule
