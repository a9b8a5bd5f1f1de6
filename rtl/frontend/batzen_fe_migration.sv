// ============================================================================
// batzen_fe_migration.sv: migration table for queue updates
// ============================================================================
module batzen_fe_migration
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  output logic                      free_valid,
  output logic [MIGRATION_BITS-1:0] free_entry,
  input  logic                      reserve,

  input  logic [BANKS-1:0]          bank_busy,
  input  logic [BANKS-1:0]          credit_ok_next,
  input  logic                      commit_take,
  output logic                      commit_valid,
  output logic [HASH_BITS-1:0]      commit_hash,
  output logic [SLOT_BITS-1:0]      commit_slot,
  output logic [QUEUE_BITS-1:0]     commit_queue,
  output logic [MIGRATION_BITS-1:0] commit_entry,
  output logic [BANKS-1:0]          commit_starved,

  input  logic                      write_valid,
  input  logic                      write_drop,
  input  logic [1:0]                write_op,
  input  logic [HASH_BITS-1:0]      write_hash,
  input  logic [MIGRATION_BITS-1:0] write_entry,
  input  logic [QUEUE_BITS-1:0]     write_queue,
  input  logic                      write_hit,
  input  logic [QUEUE_BITS-1:0]     write_response_queue,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic                      write_migrating,

  input  logic                      lookup_hit,
  input  logic [HASH_BITS-1:0]      lookup_hash,
  input  logic [SLOT_BITS-1:0]      lookup_slot,
  input  logic [SEQUENCE_BITS-1:0]  lookup_sequence,
  input  logic [SEQUENCE_BITS-1:0]  newest_sequence,
  output logic                      lookup_use_new,
  output logic [QUEUE_BITS-1:0]     lookup_new_queue,

  input  logic                      drain_valid,
  input  logic [QUEUE_BITS-1:0]     drain_queue,
  input  logic [TAG_BITS-1:0]       drain_index,
  input  logic [TICK_BITS-1:0]      now_tick,
  input  logic [TICK_BITS-1:0]      idle_limit,

  output logic                      event_update_miss,
  output logic                      event_update_drop,
  output logic                      event_commit,
  output logic                      event_drain_report,
  output logic                      event_drain_idle
);

  localparam int ENTRIES = MIGRATION_ENTRIES;

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  logic [2:0]               state           [ENTRIES];
  logic [HASH_BITS-1:0]     entry_hash      [ENTRIES];
  logic [SLOT_BITS-1:0]     entry_slot      [ENTRIES];
  logic [QUEUE_BITS-1:0]    entry_old       [ENTRIES];
  logic [QUEUE_BITS-1:0]    entry_new       [ENTRIES];
  logic [SEQUENCE_BITS-1:0] entry_last      [ENTRIES];
  logic [SEQUENCE_BITS-1:0] entry_report    [ENTRIES];
  logic [SEQUENCE_BITS-1:0] report_extended [ENTRIES];
  logic [TICK_BITS-1:0]     entry_tick      [ENTRIES];
  logic [BANKS-1:0]         entry_bank      [ENTRIES];

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_reserved;
  logic [ENTRIES-1:0] is_open;
  logic [ENTRIES-1:0] is_drained;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] replace;
  logic [ENTRIES-1:0] steer;
  logic [ENTRIES-1:0] report_apply;
  logic [ENTRIES-1:0] report_seen;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                     flow_clk;
    logic                     last_clk;
    logic                     report_clk;
    logic [HASH_BITS-1:0]     hash;
    logic [SLOT_BITS-1:0]     slot;
    logic [QUEUE_BITS-1:0]    old_queue;
    logic [QUEUE_BITS-1:0]    new_queue;
    logic [SEQUENCE_BITS-1:0] last;
    logic [SEQUENCE_BITS-1:0] report;
    logic                     seen;
    logic [TICK_BITS-1:0]     steer_tick;

    assign is_free[e]       = state[e] == MIGRATION_FREE;
    assign is_reserved[e]   = state[e] == MIGRATION_RESERVED;
    assign is_open[e]       = state[e] == MIGRATION_OPEN;
    assign is_drained[e]    = state[e] == MIGRATION_DRAINED;

    assign entry_bank[e] = BANKS'(1) << hash[HASH_BITS-1 -: BANK_BITS];

    // Flow and queues
    batzen_clock_gate u_flow_gate (
      .clk         (clk),
      .enable      (open[e] || replace[e]),
      .test_enable (scan_en),
      .gated_clk   (flow_clk)
    );

    always_ff @(posedge flow_clk) begin
      hash      <= write_hash;
      slot      <= write_slot;
      old_queue <= write_response_queue;
      new_queue <= write_queue;
    end

    assign entry_hash[e] = hash;
    assign entry_slot[e] = slot;
    assign entry_old[e]  = old_queue;
    assign entry_new[e]  = new_queue;

    // Last steered tag and tick
    batzen_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (open[e] || steer[e]),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last       <= open[e] ? newest_sequence : lookup_sequence;
      steer_tick <= now_tick;
    end

    assign entry_last[e] = last;
    assign entry_tick[e] = steer_tick;

    // Last report
    batzen_clock_gate u_report_gate (
      .clk         (clk),
      .enable      (open[e] || report_apply[e]),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
      report <= report_extended[e];
      seen   <= !open[e];
    end

    assign entry_report[e] = report;
    assign report_seen[e]  = seen;
  end

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] free_first;

  assign free_valid = |is_free;
  assign free_first = is_free & (~is_free + 1'b1);

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entry |= free_first[e] ? MIGRATION_BITS'(e) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------
  logic               update_response;
  logic               commit_response;
  logic [ENTRIES-1:0] response_entry;
  logic [ENTRIES-1:0] found;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] freed;

  assign update_response = write_valid && !write_drop && write_op == OP_UPDATE;
  assign commit_response = write_valid && !write_drop && write_op == OP_COMMIT;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      response_entry[e] = write_entry == MIGRATION_BITS'(e);
      found[e]          = !is_free[e] && !is_reserved[e] && entry_hash[e] == write_hash && entry_slot[e] == write_slot;
      open[e]           = update_response && write_hit && !write_migrating && response_entry[e];
      release_entry[e]  = update_response && (!write_hit || write_migrating) && response_entry[e];
      replace[e]        = update_response && write_hit && write_migrating && found[e] && is_open[e];
      freed[e]          = commit_response && response_entry[e];
    end
  end

  assign event_update_miss = update_response && !write_hit;
  assign event_update_drop = (write_valid && write_drop) || (update_response && write_hit && write_migrating && !(|replace));
  assign event_commit      = commit_response;

  // --------------------------------------------------------------------------
  // Lookup responses
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] lookup_found;

  always_comb begin
    lookup_new_queue = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_found[e] = lookup_hit && !is_free[e] && !is_reserved[e] && entry_hash[e] == lookup_hash && entry_slot[e] == lookup_slot;
      steer[e]        = lookup_found[e] && is_open[e];
      lookup_new_queue |= lookup_found[e] && !is_open[e] ? entry_new[e] : '0;
    end
  end

  assign lookup_use_new = |(lookup_found & ~is_open);

  // --------------------------------------------------------------------------
  // Drain reports and idle drain
  // --------------------------------------------------------------------------
  // The first report of an entry is extended into the window from T - 49,151
  // to T + 16,384 and every later one from the previous report. Extending
  // from the newest decided tag instead lets a stalled queue read as passed
  // once the other flows have moved the tags on by a full wrap.
  localparam int HIGH_BITS         = SEQUENCE_BITS - TAG_BITS;
  localparam int FIRST_REPORT_LAG  = 49151;
  localparam int FIRST_REPORT_LEAD = 2 ** TAG_BITS - 1 - FIRST_REPORT_LAG;

  logic [TICK_BITS-1:0] idle_ticks [ENTRIES];
  logic [ENTRIES-1:0]   report_passed;
  logic [ENTRIES-1:0]   passed;
  logic [ENTRIES-1:0]   passed_next;
  logic [ENTRIES-1:0]   stale;
  logic [ENTRIES-1:0]   stale_next;
  logic [ENTRIES-1:0]   idle;
  logic [ENTRIES-1:0]   idle_next;
  logic [ENTRIES-1:0]   drainable;
  logic [ENTRIES-1:0]   drain;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_drain
    logic [HIGH_BITS-1:0] last_high;
    logic [TAG_BITS-1:0]  last_low;
    logic [HIGH_BITS-1:0] report_high;
    logic [TAG_BITS-1:0]  report_low;
    logic [TAG_BITS:0]    ahead;
    logic                 first_behind;
    logic                 report_wrapped;
    logic [HIGH_BITS-1:0] first_high;
    logic [HIGH_BITS-1:0] later_high;
    logic [HIGH_BITS-1:0] extended_high;
    logic [HIGH_BITS-1:0] later_margin;
    logic                 reached;
    logic                 lag_borrow;
    logic [1:0]           lag;

    assign {last_high, last_low}     = entry_last[e];
    assign {report_high, report_low} = entry_report[e];

    // The extended report keeps X as its low half, so only its high byte is
    // built. A first report more than 16,384 past T is read one wrap lower.
    assign ahead          = {1'b0, drain_index} - {1'b0, last_low};
    assign first_behind   = ahead[TAG_BITS-1:0] > TAG_BITS'(FIRST_REPORT_LEAD);
    assign report_wrapped = drain_index < report_low;
    assign first_high     = last_high + HIGH_BITS'(ahead[TAG_BITS]) - HIGH_BITS'(first_behind);
    assign later_high     = report_high + HIGH_BITS'(report_wrapped);
    assign extended_high  = report_seen[e] ? later_high : first_high;

    // A first report reaches T exactly when it falls in the top 16,385 tags of
    // its window, so only a later report takes the sign of X_ext - T. This keeps
    // the path to the passed flag short.
    assign later_margin = report_high - last_high + HIGH_BITS'(report_wrapped) - HIGH_BITS'(ahead[TAG_BITS]);
    assign reached      = report_seen[e] ? !later_margin[HIGH_BITS-1] : !first_behind;

    assign report_extended[e] = {extended_high, drain_index};
    assign report_apply[e]    = drain_valid && is_open[e] && !stale[e] && entry_old[e] == drain_queue;
    assign report_passed[e]   = report_apply[e] && reached;

    assign idle_ticks[e]  = now_tick - entry_tick[e];
    assign idle_next[e]   = is_open[e] && !steer[e] && idle_ticks[e] > idle_limit;
    assign drainable[e]   = is_open[e] && !steer[e] && (passed[e] || idle[e]);
    assign passed_next[e] = is_open[e] && !steer[e] && (passed[e] || report_passed[e]);

    // An entry whose last tag has run 2^22 or more ahead of its last report
    // ignores all further reports and waits for the idle drain. Left alone,
    // the lag would pass 2^23 and the signed compare would read the next
    // report as passed while the flow is still queued.
    assign lag_borrow    = entry_last[e][SEQUENCE_BITS-3:0] < entry_report[e][SEQUENCE_BITS-3:0];
    assign lag           = entry_last[e][SEQUENCE_BITS-1 -: 2] - entry_report[e][SEQUENCE_BITS-1 -: 2] - 2'(lag_borrow);
    assign stale_next[e] = is_open[e] && (stale[e] || (report_seen[e] && lag == 2'b01));
  end

  // Report and idle results are registered to keep the compares off the drain
  // pick. A steer in the same or any later cycle clears them, so a drain never
  // follows a lookup that was still answered with the old queue.

  // One entry drains per cycle so that every drain gets its own event
  assign drain              = drainable & (~drainable + 1'b1);
  assign event_drain_report = |(drain & passed);
  assign event_drain_idle   = |(drain & ~passed);

  // --------------------------------------------------------------------------
  // Commit pick
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] commit_eligible;
  logic [ENTRIES-1:0] commit_candidates;
  logic [ENTRIES-1:0] commit_grant;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      commit_candidates[e] = commit_eligible[e] && !(|(entry_bank[e] & bank_busy));
    end
  end

  assign commit_grant = commit_candidates & (~commit_candidates + 1'b1);
  assign commit_valid = |commit_candidates;

  always_comb begin
    commit_hash  = '0;
    commit_slot  = '0;
    commit_queue = '0;
    commit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      commit_hash  |= commit_grant[e] ? entry_hash[e] : '0;
      commit_slot  |= commit_grant[e] ? entry_slot[e] : '0;
      commit_queue |= commit_grant[e] ? entry_new[e] : '0;
      commit_entry |= commit_grant[e] ? MIGRATION_BITS'(e) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [2:0]           state_next    [ENTRIES];
  logic [WAIT_BITS-1:0] wait_count    [ENTRIES];
  logic [ENTRIES-1:0]   waiting;
  logic [ENTRIES-1:0]   eligible_next;
  logic [BANKS-1:0]     starved_next;

  always_comb begin
    starved_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = state[e];
      case (state[e])
        MIGRATION_FREE: begin
          if (reserve && free_first[e]) begin
            state_next[e] = MIGRATION_RESERVED;
          end
        end
        MIGRATION_RESERVED: begin
          if (open[e]) begin
            state_next[e] = MIGRATION_OPEN;
          end else if (release_entry[e]) begin
            state_next[e] = MIGRATION_FREE;
          end
        end
        MIGRATION_OPEN: begin
          if (drain[e]) begin
            state_next[e] = MIGRATION_DRAINED;
          end
        end
        MIGRATION_DRAINED: begin
          if (commit_take && commit_grant[e]) begin
            state_next[e] = MIGRATION_COMMITTING;
          end
        end
        default: begin
          if (freed[e]) begin
            state_next[e] = MIGRATION_FREE;
          end
        end
      endcase
      eligible_next[e] = state_next[e] == MIGRATION_DRAINED && |(entry_bank[e] & credit_ok_next);
      waiting[e]       = is_drained[e] && wait_count[e] != WAIT_BITS'(STARVE_CYCLES);
      if (state_next[e] == MIGRATION_DRAINED && is_drained[e] && (wait_count[e] == WAIT_BITS'(STARVE_CYCLES) || wait_count[e] == WAIT_BITS'(STARVE_CYCLES - 1))) begin
        starved_next |= entry_bank[e];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]           <= MIGRATION_FREE;
        commit_eligible[e] <= 1'b0;
        passed[e]          <= 1'b0;
        idle[e]            <= 1'b0;
        stale[e]           <= 1'b0;
      end else begin
        state[e]           <= state_next[e];
        commit_eligible[e] <= eligible_next[e];
        passed[e]          <= passed_next[e];
        idle[e]            <= idle_next[e];
        stale[e]           <= stale_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || drain[e]) begin
        wait_count[e] <= '0;
      end else if (waiting[e]) begin
        wait_count[e] <= wait_count[e] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_starved <= '0;
    end else begin
      commit_starved <= starved_next;
    end
  end

endmodule
