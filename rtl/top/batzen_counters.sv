// ============================================================================
// batzen_counters.sv: 48-bit event counters
// ============================================================================
module batzen_counters #(
  parameter int COUNTERS     = 15,
  parameter int COUNTER_BITS = 48
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [COUNTERS-2:0]                  event_pulse,
  input  logic [3:0]                           parity_error,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0] count
);

  localparam int PARITY = COUNTERS - 1;

  logic [COUNTERS-2:0] event_q;
  logic [2:0]          parity_sum;
  logic [2:0]          parity_sum_q;

  // Event registers
  // The pulses come from partitions across the top, so they are registered
  // before the adders to keep each path inside one cycle.
  assign parity_sum = 3'(parity_error[0]) + 3'(parity_error[1]) + 3'(parity_error[2]) + 3'(parity_error[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_q      <= '0;
      parity_sum_q <= '0;
    end else begin
      event_q      <= event_pulse;
      parity_sum_q <= parity_sum;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int n = 0; n < PARITY; n++) begin
        count[n] <= count[n] + COUNTER_BITS'(event_q[n]);
      end
      count[PARITY] <= count[PARITY] + COUNTER_BITS'(parity_sum_q);
    end
  end

endmodule
