// ============================================================================
// batzen_toeplitz.sv: ten result bits of the Toeplitz hash
// ============================================================================
module batzen_toeplitz
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
(
  input  logic [KEY_BITS-1:0]    key,
  input  logic [SECRET_BITS-1:0] secret,
  output logic [HASH_BITS-1:0]   hash
);

  // Key stream bit i is key[119-i] and secret stream bit k is secret[128-k].
  // Result bit 9-j is the XOR over i of key stream bit i AND secret bit i+j.
  always_comb begin
    for (int j = 0; j < HASH_BITS; j++) begin
      hash[HASH_BITS - 1 - j] = 1'b0;
      for (int i = 0; i < KEY_BITS; i++) begin
        hash[HASH_BITS - 1 - j] ^= key[KEY_BITS - 1 - i] & secret[SECRET_BITS - 1 - i - j];
      end
    end
  end

endmodule
