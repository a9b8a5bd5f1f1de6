// ============================================================================
// batzen_bank_init.sv: table clear after reset and bank ready
// ============================================================================
module batzen_bank_init
  import batzen_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   init_active,
  output logic [BUCKET_BITS-1:0] init_bucket,
  output logic                   bank_ready
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_bucket <= '0;
      bank_ready  <= 1'b0;
    end else begin
      if (init_active) begin
        init_bucket <= init_bucket + 1'b1;
      end
      if (init_active && init_bucket == '1) begin
        init_active <= 1'b0;
      end
      bank_ready <= ~init_active;
    end
  end

endmodule
