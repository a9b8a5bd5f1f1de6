// ============================================================================
// batzen_insert_port.sv: insert port register passed straight on
// ============================================================================
module batzen_insert_port #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             accept_enable,
  input  logic             frontend_ready,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic push;

  assign push = in_valid & in_ready;

  // Valid and ready
  // An accepted insert is always taken by the frontend at the next edge,
  // because the frontend keeps its ready high for it. A ready seen while an
  // insert is held may only be that forced ready, so it grants nothing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= push;
      in_ready  <= accept_enable & frontend_ready & ~out_valid;
    end
  end

  // Data, qualified by out_valid
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
