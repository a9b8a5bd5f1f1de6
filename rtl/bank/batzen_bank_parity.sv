// ============================================================================
// batzen_bank_parity.sv: even parity per 15-bit key group
// ============================================================================
module batzen_bank_parity
  import batzen_pkg::*;
(
  input  logic [KEY_BITS-1:0]    key,
  output logic [PARITY_BITS-1:0] parity
);

  always_comb begin
    for (int group = 0; group < PARITY_BITS; group++) begin
      parity[group] = ^key[15*group +: 15];
    end
  end

endmodule
