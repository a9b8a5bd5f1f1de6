// ============================================================================
// batzen_bank_aging.sv: refresh and expiry choice for one sweep visit
// ============================================================================
module batzen_bank_aging
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                                     enable,
  input  logic [AGING_SLOTS-1:0]                   valid,
  input  logic [AGING_SLOTS-1:0]                   hit,
  input  logic [AGING_SLOTS-1:0]                   migrating,
  input  logic [AGING_SLOTS-1:0][TICK_BITS-1:0]    stamp,
  input  logic [TICK_BITS-1:0]                     window_low,
  input  logic [TICK_BITS-1:0]                     window_high,
  input  logic                                     window_wrap,
  input  logic [1:0]                               free_entries,

  output logic [AGING_SLOTS-1:0]                   refresh,
  output logic [AGING_SLOTS-1:0]                   expire,
  output logic [AGING_SLOTS-1:0]                   first,
  output logic [AGING_SLOTS-1:0]                   second,
  output logic                                     stay
);

  logic [AGING_SLOTS-1:0]                candidate;
  logic [AGING_SLOTS-1:0]                lowest;
  logic [AGING_SLOTS-1:0]                next_lowest;
  logic [AGING_SLOTS-1:0]                recent;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  // A stamp is recent when it lies in the window of the last timeout + 1
  // ticks. Two compares against early bounds replace a subtraction followed
  // by a compare on the macro output path.
  always_comb begin
    for (int i = 0; i < AGING_SLOTS; i++) begin
      if (window_wrap) begin
        recent[i] = stamp[i] >= window_low || stamp[i] <= window_high;
      end else begin
        recent[i] = stamp[i] >= window_low && stamp[i] <= window_high;
      end
      refresh[i]   = enable && valid[i] && hit[i];
      candidate[i] = enable && valid[i] && !hit[i] && !migrating[i] && !recent[i];
    end
  end

  // --------------------------------------------------------------------------
  // Two lowest slots, limited by the free queue entries
  // --------------------------------------------------------------------------
  always_comb begin
    lowest      = '0;
    next_lowest = '0;
    for (int i = AGING_SLOTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        next_lowest = lowest;
        lowest      = '0;
        lowest[i]   = 1'b1;
      end
    end
  end

  assign first  = free_entries != 2'd0 ? lowest : '0;
  assign second = free_entries == 2'd2 ? next_lowest : '0;
  assign expire = first | second;
  assign stay   = |(candidate & ~expire);

endmodule
