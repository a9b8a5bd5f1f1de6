// ============================================================================
// batzen_tick.sv: prescaled tick counter for aging and migration
// ============================================================================
module batzen_tick
  import batzen_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [TICK_BITS-1:0] prescale,
  output logic [TICK_BITS-1:0] now_tick
);

  logic [TICK_BITS-1:0] prescale_count;

  // The count is compared with the live prescale value, so a new value acts
  // within the current tick period.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale_count <= '0;
      now_tick       <= '0;
    end else if (prescale_count >= prescale) begin
      prescale_count <= '0;
      now_tick       <= now_tick + 1'b1;
    end else begin
      prescale_count <= prescale_count + 1'b1;
    end
  end

endmodule
