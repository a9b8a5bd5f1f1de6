// ============================================================================
// batzen_gated_register.sv: clock-gated register with reset value
// ============================================================================
module batzen_gated_register #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate also opens during reset, because the reset is synchronous.
  batzen_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
