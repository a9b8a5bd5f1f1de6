// ============================================================================
// batzen_bank_hit_map.sv: lookup hit bits per bucket and way
// ============================================================================
module batzen_bank_hit_map
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   init_active,
  input  logic [BUCKET_BITS-1:0] init_bucket,

  input  logic [BUCKET_BITS-1:0] write_bucket,
  input  logic [WAYS-1:0]        write_mask,
  input  logic                   write_value,

  input  logic [BUCKET_BITS-1:0] read_bucket,
  output logic [WAYS-1:0]        read_bits
);

  localparam int GROUP_BUCKETS = 4;
  localparam int GROUPS        = 256 / GROUP_BUCKETS;
  localparam int GROUP_BITS    = $clog2(GROUP_BUCKETS);

  logic [255:0][WAYS-1:0]  bits;
  logic [BUCKET_BITS-1:0]  bucket;
  logic [WAYS-1:0]         mask;
  logic                    value;
  logic [GROUPS-1:0]       group_enable;
  logic [GROUPS-1:0]       group_clk;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // No reset is needed, because the init sweep clears every row before the
  // bank reports ready.
  assign bucket = init_active ? init_bucket : write_bucket;
  assign mask   = init_active ? '1 : write_mask;
  assign value  = ~init_active & write_value;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = (|mask) && bucket[BUCKET_BITS-1:GROUP_BITS] == (BUCKET_BITS - GROUP_BITS)'(g);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    batzen_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    logic [GROUP_BUCKETS*WAYS-1:0] stored;

    always_ff @(posedge group_clk[g]) begin
      for (int b = 0; b < GROUP_BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (bucket[GROUP_BITS-1:0] == GROUP_BITS'(b) && mask[w]) begin
            stored[WAYS*b + w] <= value;
          end
        end
      end
    end

    assign bits[GROUP_BUCKETS*g +: GROUP_BUCKETS] = stored;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  assign read_bits = bits[read_bucket];

endmodule
