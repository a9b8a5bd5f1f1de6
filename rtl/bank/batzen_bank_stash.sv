// ============================================================================
// batzen_bank_stash.sv: eight overflow entries held in flip-flops
// ============================================================================
module batzen_bank_stash
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,
  input  logic [TICK_BITS-1:0]                          now_tick,

  input  logic [KEY_BITS-1:0]                           stage_key,
  input  logic                                          stage_key_equal,

  input  logic                                          s_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_request_t                                 s_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                          install,
  input  logic [STASH_ENTRIES-1:0]                      refresh,
  input  logic [STASH_ENTRIES-1:0]                      expire,

  output logic [STASH_ENTRIES-1:0]                      entry_valid,
  output logic [STASH_ENTRIES-1:0]                      match,
  output logic [STASH_ENTRIES-1:0][QUEUE_BITS-1:0]      queue,
  output logic [STASH_ENTRIES-1:0]                      migrating,
  output logic [STASH_ENTRIES-1:0][TICK_BITS-1:0]       stamp,
  output logic [STASH_ENTRIES-1:0]                      hit,
  output logic [STASH_ENTRIES-1:0][BUCKET_BITS-1:0]     bucket,
  output logic [STASH_ENTRIES-1:0][EVENT_KEY_BITS-1:0]  key_low,
  output logic                                          has_free,
  output logic [STASH_ENTRIES-1:0]                      first_free
);

  logic [STASH_ENTRIES-1:0][KEY_BITS-1:0] key;
  logic [STASH_ENTRIES-1:0]               key_equal;
  logic [STASH_ENTRIES-1:0]               next_key_equal;
  logic                                   active;
  logic [STASH_ENTRIES-1:0]               lookup_hit;
  logic [STASH_ENTRIES-1:0]               update_hit;
  logic [STASH_ENTRIES-1:0]               commit;
  logic [STASH_ENTRIES-1:0]               load;
  logic [STASH_ENTRIES-1:0]               change;
  logic [STASH_ENTRIES-1:0]               key_clk;
  logic [STASH_ENTRIES-1:0]               field_clk;

  // --------------------------------------------------------------------------
  // Compares and free entry
  // --------------------------------------------------------------------------
  // The key compares are made in the request stage, one cycle ahead of the
  // decision. An entry that the operation now deciding loads at this edge
  // takes that operation's key, so its result is the compare of the two
  // request keys instead.
  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      next_key_equal[e] = load[e] ? stage_key_equal : key[e] == stage_key;
    end
  end

  always_ff @(posedge clk) begin
    key_equal <= next_key_equal;
  end

  assign match = entry_valid & key_equal;

  assign has_free = ~&entry_valid;

  always_comb begin
    first_free = '0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free    = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  // An insert loads its key into the first free entry whether or not it ends
  // in the stash. The load depends only on flops, and the late pick result
  // drives the valid bit alone.
  assign active = s_valid & ~s_request.sweep;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      lookup_hit[e] = active && s_request.op == OP_LOOKUP && match[e];
      update_hit[e] = active && s_request.op == OP_UPDATE && match[e];
      commit[e]     = active && s_request.op == OP_COMMIT && s_request.slot == SLOT_BITS'(8 + e);
      load[e]       = active && s_request.op == OP_INSERT && first_free[e];
      change[e]     = lookup_hit[e] | update_hit[e] | commit[e] | load[e] | refresh[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (install && first_free[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (expire[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_entry
    batzen_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[e])
    );

    batzen_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (change[e]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[e])
    );

    logic [KEY_BITS-1:0]    stored_key;
    logic [BUCKET_BITS-1:0] stored_bucket;
    logic [QUEUE_BITS-1:0]  stored_queue;
    logic [TICK_BITS-1:0]   stored_stamp;
    logic                   stored_migrating;
    logic                   stored_hit;

    always_ff @(posedge key_clk[e]) begin
      stored_key    <= s_request.key;
      stored_bucket <= s_request.bucket;
    end

    always_ff @(posedge field_clk[e]) begin
      if (load[e] || commit[e]) begin
        stored_queue <= s_request.queue;
      end
      if (load[e] || refresh[e]) begin
        stored_stamp <= now_tick;
      end
      if (load[e] || commit[e]) begin
        stored_migrating <= 1'b0;
      end else if (update_hit[e]) begin
        stored_migrating <= 1'b1;
      end
      if (load[e] || refresh[e]) begin
        stored_hit <= 1'b0;
      end else if (lookup_hit[e]) begin
        stored_hit <= 1'b1;
      end
    end

    assign key[e]       = stored_key;
    assign key_low[e]   = stored_key[EVENT_KEY_BITS-1:0];
    assign bucket[e]    = stored_bucket;
    assign queue[e]     = stored_queue;
    assign stamp[e]     = stored_stamp;
    assign migrating[e] = stored_migrating;
    assign hit[e]       = stored_hit;
  end

endmodule
