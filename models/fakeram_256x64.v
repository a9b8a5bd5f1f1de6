// ============================================================================
// fakeram_256x64.v: simulation model of the 256x64 SRAM macro
// ============================================================================
// A write replaces the whole row. The kit's own model ORs the new word into
// the old one, which leaves unknown bits after the init sweep, so this model
// is named in place of it in every simulation.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        // Unknown address or write enable corrupts the array, as in the kit
        for (row = 0; row < WORD_DEPTH; row = row + 1)
          mem[row] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= {BITS{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
