// ============================================================================
// batzen_port_skid.sv: two-entry port stage with registered ready
// ============================================================================
module batzen_port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             accept_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;

  logic push;
  logic pop;
  logic head_from_input;
  logic head_from_spare;
  logic spare_from_input;
  logic head_valid_next;
  logic spare_valid_next;

  // Transfers
  assign push = in_valid & in_ready;
  assign pop  = head_valid & out_ready;

  assign head_from_spare  = pop & spare_valid;
  assign head_from_input  = push & (~head_valid | (pop & ~spare_valid));
  assign spare_from_input = push & ~head_from_input;

  assign head_valid_next  = push | spare_valid | (head_valid & ~pop);
  assign spare_valid_next = (spare_valid & ~pop) | spare_from_input;

  // Occupancy and ready
  // Ready is a flop, so it is raised only when the spare entry will be free
  // and a transfer in the coming cycle always has room.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= accept_enable & ~spare_valid_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data <= spare_data;
    end else if (head_from_input) begin
      head_data <= in_data;
    end
    if (spare_from_input) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
