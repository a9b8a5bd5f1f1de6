// ============================================================================
// batzen_bank_write_buffer.sv: posted row writes and their bucket merge
// ============================================================================
module batzen_bank_write_buffer
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  row_write_t             push_write,

  input  logic                   read_busy,
  output logic                   drain,
  output row_write_t             head,
  output logic                   empty,
  output logic                   drain_credit,
  output logic                   drain_sweep,

  input  logic [BUCKET_BITS-1:0] view_bucket,
  input  logic [KEY_BITS-1:0]    view_key,
  output buffer_view_t           view
);

  localparam int POINTER_BITS = $clog2(WB_DEPTH);

  row_write_t                entries [WB_DEPTH];
  logic [WB_DEPTH-1:0]       entry_valid;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [WB_DEPTH-1:0]       entry_load;
  logic [WB_DEPTH-1:0]       entry_clk;

  logic [WB_DEPTH-1:0]       row_match;
  logic [WB_DEPTH-1:0][WAYS-1:0] key_writer;
  logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_state;
  logic [WB_DEPTH-1:0][ROW_BITS-1:0] entry_time;
  logic [WB_DEPTH-1:0][EVENT_KEY_BITS-1:0] entry_key_low;
  logic [WB_DEPTH-1:0]       key_equal;
  logic [WB_DEPTH-1:0][POINTER_BITS-1:0] age;
  logic [WB_DEPTH-1:0]       row_winner;
  logic [WB_DEPTH-1:0][WAYS-1:0] key_winner;
  logic                      view_row_hit;
  logic [ROW_BITS-1:0]       view_state_row;
  logic [ROW_BITS-1:0]       view_time_row;
  logic [WAYS-1:0]           view_key_override;
  logic [WAYS-1:0]           view_key_match;
  logic [WAYS-1:0][EVENT_KEY_BITS-1:0] view_key_low;
  logic                      push_row_match;
  logic                      push_key_equal;
  logic [WAYS-1:0]           push_key_writer;

  // --------------------------------------------------------------------------
  // Pointers and valid bits
  // --------------------------------------------------------------------------
  assign empty        = ~|entry_valid;
  assign head         = entries[read_pointer];
  assign drain        = entry_valid[read_pointer] & ~read_busy;
  assign drain_credit = drain & ~head.sweep;
  assign drain_sweep  = drain & head.sweep;

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      entry_load[i] = push && write_pointer == POINTER_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (entry_load[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drain && read_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_entry
    batzen_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    row_write_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_write;
    end

    assign entries[i] = stored;

    assign entry_state[i]   = stored.state_row;
    assign entry_time[i]    = stored.time_row;
    assign entry_key_low[i] = stored.key_row[EVENT_KEY_BITS-1:0];

    assign row_match[i] = entry_valid[i] && stored.bucket == view_bucket;
    assign key_equal[i] = stored.key_row[KEY_BITS-1:0] == view_key;
    assign age[i]       = POINTER_BITS'(i) - read_pointer;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign key_writer[i][w] = row_match[i] && stored.key_write && stored.key_way == 2'(w);
    end
  end

  // --------------------------------------------------------------------------
  // Youngest write to the viewed bucket
  // --------------------------------------------------------------------------
  // The view covers the entries and the write entering this cycle. The
  // entering write is younger than every entry, so it wins outright.
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      row_winner[i] = row_match[i];
      key_winner[i] = key_writer[i];
      for (int j = 0; j < WB_DEPTH; j++) begin
        if (j != i && age[j] > age[i]) begin
          if (row_match[j]) begin
            row_winner[i] = 1'b0;
          end
          key_winner[i] = key_winner[i] & ~key_writer[j];
        end
      end
    end
  end

  assign push_row_match = push && push_write.bucket == view_bucket;
  assign push_key_equal = push_write.key_row[KEY_BITS-1:0] == view_key;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      push_key_writer[w] = push_row_match && push_write.key_write && push_write.key_way == 2'(w);
    end
  end

  always_comb begin
    view_row_hit   = 1'b0;
    view_state_row = '0;
    view_time_row  = '0;
    if (push_row_match) begin
      view_row_hit   = 1'b1;
      view_state_row = push_write.state_row;
      view_time_row  = push_write.time_row;
    end else begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        view_row_hit   = view_row_hit | row_winner[i];
        view_state_row = view_state_row | ({ROW_BITS{row_winner[i]}} & entry_state[i]);
        view_time_row  = view_time_row | ({ROW_BITS{row_winner[i]}} & entry_time[i]);
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_view_way
    logic                      override;
    logic                      equal;
    logic [EVENT_KEY_BITS-1:0] low;
    logic [WB_DEPTH-1:0]       winner;

    for (genvar i = 0; i < WB_DEPTH; i++) begin : g_winner
      assign winner[i] = key_winner[i][w];
    end

    always_comb begin
      override = 1'b0;
      equal    = 1'b0;
      low      = '0;
      if (push_key_writer[w]) begin
        override = 1'b1;
        equal    = push_key_equal;
        low      = push_write.key_row[EVENT_KEY_BITS-1:0];
      end else begin
        for (int i = 0; i < WB_DEPTH; i++) begin
          override = override | winner[i];
          equal    = equal | (winner[i] & key_equal[i]);
          low      = low | ({EVENT_KEY_BITS{winner[i]}} & entry_key_low[i]);
        end
      end
    end

    assign view_key_override[w] = override;
    assign view_key_match[w]    = equal;
    assign view_key_low[w]      = low;
  end

  assign view = {view_row_hit, view_state_row, view_time_row, view_key_override, view_key_match, view_key_low};

endmodule
