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
  input  logic [AGING_SLOTS-1:0]     first_slots,
  input  logic [AGING_SLOTS-1:0]     second_slots,
  input  expiry_event_t              first_event,
  input  logic [AGING_SLOTS-1:0][EXPIRY_EVENT_BITS-1:0] decided_events,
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
  expiry_event_t head_data;
  logic          head_load;
  logic          tail_load;
  logic          tail_behind;
  logic [AGING_SLOTS-1:0] tail_slots;
  expiry_event_t tail_event;
  expiry_event_t tail_value;

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------
  // exp_ready is registered at the pin, so the transfer seen now happened at
  // the previous edge. The top leaves two idle cycles after each ready pulse,
  // so the head is never offered twice.
  assign pop = ready_taken & head_valid;

  assign keep_head = pop ? tail_valid : head_valid;
  assign keep_tail = ~pop & tail_valid;
  assign kept_head = pop ? tail_value : head;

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

  // The head takes a new event at once. The tail records only which slot it
  // takes, and the event is built and written one cycle later, which keeps
  // the wide tail select off the decision path. Until then the tail is read
  // through the built event.
  assign head_data = keep_head ? kept_head : first_event;
  assign head_load = keep_head | push_first;
  assign tail_load = ~keep_tail & (keep_head ? push_first : push_second);

  always_comb begin
    tail_event = '0;
    for (int i = 0; i < AGING_SLOTS; i++) begin
      tail_event = tail_event | ({EXPIRY_EVENT_BITS{tail_slots[i]}} & decided_events[i]);
    end
  end

  assign tail_value = tail_behind ? tail_event : tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_behind <= 1'b0;
    end else begin
      tail_behind <= tail_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_data;
    end
    if (tail_load) begin
      tail_slots <= keep_head ? first_slots : second_slots;
    end
    if (tail_behind) begin
      tail <= tail_event;
    end
  end

  assign exp_valid = head_valid;
  assign exp_data  = head;

endmodule
