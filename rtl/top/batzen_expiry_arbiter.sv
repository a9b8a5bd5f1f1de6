// ============================================================================
// batzen_expiry_arbiter.sv: round-robin merge of the bank expiry streams
// ============================================================================
module batzen_expiry_arbiter
  import batzen_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic [3:0]                           bank_valid,
  output logic [3:0]                           bank_ready,
  input  logic [3:0][BANK_EVENT_BITS-1:0]      bank_data,

  output logic                                 out_valid,
  input  logic                                 out_ready,
  output logic [EVENT_BITS-1:0]                out_data,
  output logic                                 event_sent
);

  logic                  head_valid;
  logic                  spare_valid;
  logic [EVENT_BITS-1:0] head_data;
  logic [EVENT_BITS-1:0] spare_data;

  logic [3:0]            ready_last;
  logic [1:0]            last_grant;

  logic                  push;
  logic                  pop;
  logic [EVENT_BITS-1:0] push_data;
  logic                  head_from_input;
  logic                  head_from_spare;
  logic                  spare_from_input;
  logic                  spare_valid_next;

  logic [3:0]            eligible;
  logic [3:0]            pick;
  logic [1:0]            pick_index;
  logic                  picked;

  // --------------------------------------------------------------------------
  // Capture from the banks
  // --------------------------------------------------------------------------
  assign push = |(bank_valid & bank_ready);

  always_comb begin
    push_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_ready[b]) begin
        push_data = {2'(b), bank_data[b]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  assign pop = head_valid & out_ready;

  assign head_from_spare  = pop & spare_valid;
  assign head_from_input  = push & (~head_valid | (pop & ~spare_valid));
  assign spare_from_input = push & ~head_from_input;
  assign spare_valid_next = (spare_valid & ~pop) | spare_from_input;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= push | spare_valid | (head_valid & ~pop);
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data <= spare_data;
    end else if (head_from_input) begin
      head_data <= push_data;
    end
    if (spare_from_input) begin
      spare_data <= push_data;
    end
  end

  assign out_valid  = head_valid;
  assign out_data   = head_data;
  assign event_sent = pop;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  // A bank's ready is a one-cycle pulse followed by two idle cycles. The bank
  // registers exp_ready at its pin, so its exp_valid may still show the taken
  // event in the cycle after the transfer, and the gap keeps it from being
  // taken twice.
  assign eligible = bank_valid & ~bank_ready & ~ready_last;

  always_comb begin
    pick       = '0;
    pick_index = last_grant;
    picked     = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!picked && eligible[2'(32'(last_grant) + offset)]) begin
        pick_index = 2'(32'(last_grant) + offset);
        picked     = 1'b1;
      end
    end
    pick[pick_index] = picked;
  end

  // A grant is given only when the spare entry will be free, so the event
  // it brings next cycle always fits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ready <= '0;
      ready_last <= '0;
      last_grant <= '0;
    end else begin
      bank_ready <= pick & {4{~spare_valid_next}};
      ready_last <= bank_ready;
      if (picked && !spare_valid_next) begin
        last_grant <= pick_index;
      end
    end
  end

endmodule
