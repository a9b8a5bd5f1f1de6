// ============================================================================
// batzen_bank_trace_tb.sv: cycle trace of every bank port
// ============================================================================
`timescale 1ns/1ps

module batzen_bank_trace_tb;
  import batzen_pkg::*;

  localparam int CYCLES      = 20000;
  localparam int WRITE_FLOWS = 384;
  localparam int ALL_FLOWS   = 512;
  localparam int HOLD_DEPTH  = 16;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic [3:0]                 scan_in = '0;
  logic                       req_valid = 1'b0;
  logic [1:0]                 req_op = '0;
  logic [BUCKET_BITS-1:0]     req_bucket = '0;
  logic [SLOT_BITS-1:0]       req_slot = '0;
  logic [KEY_BITS-1:0]        req_key = '0;
  logic [QUEUE_BITS-1:0]      req_queue = '0;
  logic                       cfg_age_enable = 1'b0;
  logic [TICK_BITS-1:0]       cfg_timeout = 16'hFFFF;
  logic [TICK_BITS-1:0]       now_tick = 16'hFE00;
  logic                       exp_ready = 1'b0;

  logic [3:0]                 scan_out;
  logic                       rsp_valid;
  logic                       rsp_hit;
  logic [QUEUE_BITS-1:0]      rsp_queue;
  logic [SLOT_BITS-1:0]       rsp_slot;
  logic                       rsp_migrating;
  logic [1:0]                 rsp_status;
  logic [1:0]                 rsp_credit;
  logic                       bank_ready;
  logic                       exp_valid;
  logic [BANK_EVENT_BITS-1:0] exp_data;
  logic                       evt_parity;

  batzen_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_bucket     (req_bucket),
    .req_slot       (req_slot),
    .req_key        (req_key),
    .req_queue      (req_queue),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_queue      (rsp_queue),
    .rsp_slot       (rsp_slot),
    .rsp_migrating  (rsp_migrating),
    .rsp_status     (rsp_status),
    .rsp_credit     (rsp_credit),
    .bank_ready     (bank_ready),
    .cfg_age_enable (cfg_age_enable),
    .cfg_timeout    (cfg_timeout),
    .now_tick       (now_tick),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .evt_parity     (evt_parity)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  // Every value is sampled at the rising edge, before the edge updates it:
  // the inputs as driven during the cycle and the outputs as seen by the
  // frontend and the top.
  int trace_cycle = 0;

  initial begin
    $display("# cycle rst_n scan_en scan_in req_valid req_op req_bucket req_slot req_key req_queue cfg_age_enable cfg_timeout now_tick exp_ready : scan_out rsp_valid rsp_hit rsp_queue rsp_slot rsp_migrating rsp_status rsp_credit bank_ready exp_valid exp_data evt_parity");
  end

  always @(posedge clk) begin
    $display("%0d %h %h %h %h %h %h %h %h %h %h %h %h %h : %h %h %h %h %h %h %h %h %h %h %h %h",
             trace_cycle, rst_n, scan_en, scan_in, req_valid, req_op, req_bucket, req_slot,
             req_key, req_queue, cfg_age_enable, cfg_timeout, now_tick, exp_ready,
             scan_out, rsp_valid, rsp_hit, rsp_queue, rsp_slot, rsp_migrating, rsp_status,
             rsp_credit, bank_ready, exp_valid, exp_data, evt_parity);
    trace_cycle <= trace_cycle + 1;
  end

  // A sequence that waits for something that never comes stops here, without
  // the end line, so the trace build fails.
  always @(posedge clk) begin
    if (trace_cycle > CYCLES + 1000) begin
      $display("# stopped at cycle %0d: credits %0d, commits %0d", trace_cycle, credits, commits);
      $finish;
    end
  end

  // ==========================================================================
  // Random numbers and flows
  // ==========================================================================

  // A local xorshift generator keeps the stimulus the same in every
  // simulator.
  logic [63:0] random_state = 64'h5EED_0B47_2E00_0001;

  task automatic draw(output logic [63:0] value);
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    value = random_state * 64'h2545_F491_4F6C_DD1D;
  endtask

  task automatic draw_below(input int limit, output int value);
    logic [63:0] bits;
    draw(bits);
    value = int'(bits[62:32] % 31'(limit));
  endtask

  function automatic logic [63:0] mix(input logic [63:0] seed);
    logic [63:0] value;
    value = seed + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Flow n has a fixed key and bucket. Flows 0 to 127 share the sixteen
  // buckets 0x40 to 0x4F, so those buckets and the stash overflow.
  function automatic logic [KEY_BITS-1:0] flow_key(input int flow);
    logic [63:0] high;
    logic [63:0] middle;
    high   = mix(64'(flow));
    middle = mix(64'(flow) + 64'h0001_0000);
    return {high, middle[33:0], 22'(flow)};
  endfunction

  function automatic logic [BUCKET_BITS-1:0] flow_bucket(input int flow);
    logic [63:0] spread;
    spread = mix(64'(flow) + 64'h0002_0000);
    if (flow >= 1000 && flow < 1100) begin
      return 8'hA5;
    end else if (flow >= 1100 && flow < 1200) begin
      return 8'h09;
    end else if (flow < 128) begin
      return {4'h4, 4'(flow)};
    end
    return spread[7:0];
  endfunction

  // ==========================================================================
  // Frontend and top behaviour
  // ==========================================================================

  int                     credits = 3;
  int                     held = 0;
  logic [1:0]             held_op [HOLD_DEPTH];
  logic [BUCKET_BITS-1:0] held_bucket [HOLD_DEPTH];
  int                     commits = 0;
  logic [BUCKET_BITS-1:0] commit_bucket [8];
  logic [SLOT_BITS-1:0]   commit_slot [8];

  int                     ready_mode = 0;
  logic                   ready_last = 1'b0;
  int                     prescale = 3;
  int                     prescale_count = 0;

  task automatic note_commit(input logic [BUCKET_BITS-1:0] bucket, input logic [SLOT_BITS-1:0] slot);
    logic known;
    known = 1'b0;
    for (int i = 0; i < commits; i++) begin
      if (commit_bucket[i] == bucket && commit_slot[i] == slot) begin
        known = 1'b1;
      end
    end
    if (!known && commits < 8) begin
      commit_bucket[commits] = bucket;
      commit_slot[commits]   = slot;
      commits++;
    end
  endtask

  // One clock edge: credits, responses, the top's expiry ready, the tick
  // and the unused scan inputs.
  task automatic advance();
    logic [63:0] bits;
    logic        allow;

    @(posedge clk);

    // Response outputs are unknown until the bank has seen its reset
    if (rst_n) begin
      credits += int'(rsp_credit);
    end

    if (rsp_valid && held > 0) begin
      if (held_op[0] == OP_UPDATE && rsp_hit) begin
        note_commit(held_bucket[0], rsp_slot);
      end
      for (int i = 1; i < HOLD_DEPTH; i++) begin
        held_op[i - 1]     = held_op[i];
        held_bucket[i - 1] = held_bucket[i];
      end
      held--;
    end

    draw(bits);
    case (ready_mode)
      0:       allow = 1'b0;
      1:       allow = 1'b1;
      default: allow = bits[7:6] != 2'b00;
    endcase
    exp_ready  <= allow & exp_valid & ~exp_ready & ~ready_last;
    ready_last  = exp_ready;

    if (prescale_count >= prescale) begin
      prescale_count = 0;
      now_tick <= now_tick + 16'd1;
    end else begin
      prescale_count++;
    end

    scan_in <= bits[11:8];
  endtask

  task automatic drive_idle();
    logic [63:0] bits;
    req_valid <= 1'b0;
    draw(bits);
    if (bits[0]) begin
      req_op     <= bits[2:1];
      req_bucket <= bits[10:3];
      req_slot   <= bits[14:11];
      req_queue  <= bits[26:15];
      req_key    <= {bits, bits[63:8]};
    end
  endtask

  task automatic drive(input logic [1:0] op, input logic [BUCKET_BITS-1:0] bucket,
                       input logic [SLOT_BITS-1:0] slot, input logic [KEY_BITS-1:0] key,
                       input logic [QUEUE_BITS-1:0] queue);
    req_valid  <= 1'b1;
    req_op     <= op;
    req_bucket <= bucket;
    req_slot   <= slot;
    req_key    <= key;
    req_queue  <= queue;
    if (op != OP_LOOKUP) begin
      credits--;
    end
    held_op[held]     = op;
    held_bucket[held] = bucket;
    held++;
  endtask

  task automatic drive_flow(input logic [1:0] op, input int flow, input logic [QUEUE_BITS-1:0] queue);
    drive(op, flow_bucket(flow), 4'h0, flow_key(flow), queue);
  endtask

  // A directed operation waits for a credit when it needs one.
  task automatic directed(input logic [1:0] op, input int flow, input logic [QUEUE_BITS-1:0] queue);
    advance();
    while (op != OP_LOOKUP && credits == 0) begin
      drive_idle();
      advance();
    end
    drive_flow(op, flow, queue);
  endtask

  // A commit needs a migrating slot from an earlier update's response.
  task automatic directed_commit();
    advance();
    while (credits == 0) begin
      drive_idle();
      advance();
    end
    if (commits == 0) begin
      drive_idle();
      return;
    end
    drive(OP_COMMIT, commit_bucket[0], commit_slot[0], '0, 12'hC00 | 12'(commits));
    for (int i = 1; i < commits; i++) begin
      commit_bucket[i - 1] = commit_bucket[i];
      commit_slot[i - 1]   = commit_slot[i];
    end
    commits--;
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      advance();
      drive_idle();
    end
  endtask

  task automatic wait_ready();
    advance();
    while (!bank_ready) begin
      drive_idle();
      advance();
    end
    drive_idle();
  endtask

  task automatic core_reset();
    ready_mode = 0;
    for (int i = 0; i < 10; i++) begin
      advance();
      drive_idle();
      rst_n <= 1'b0;
    end
    advance();
    drive_idle();
    rst_n   <= 1'b1;
    credits  = 3;
    held     = 0;
    commits  = 0;
    wait_ready();
  endtask

  // Random traffic: percentages of idle cycles, lookups and writes, and of
  // updates and commits among the writes.
  task automatic random_traffic(input int count, input int idle_percent, input int update_percent,
                                input int commit_percent);
    int          choice;
    int          flow;
    int          starved;
    logic [63:0] bits;
    starved = 0;
    for (int i = 0; i < count; i++) begin
      advance();
      draw_below(100, choice);
      draw(bits);
      starved = credits == 0 ? starved + 1 : 0;

      // A write that has waited 16 cycles holds the lookups, so the buffer
      // gets idle cycles to drain.
      if (choice < idle_percent || starved >= 16) begin
        drive_idle();
      end else if (choice < idle_percent + (100 - idle_percent) / 2 || credits == 0) begin
        draw_below(ALL_FLOWS, flow);
        drive_flow(OP_LOOKUP, flow, bits[11:0]);
      end else begin
        draw_below(100, choice);
        draw_below(WRITE_FLOWS, flow);
        if (choice < commit_percent && commits > 0) begin
          drive(OP_COMMIT, commit_bucket[0], commit_slot[0], bits[63:0], bits[23:12]);
          for (int j = 1; j < commits; j++) begin
            commit_bucket[j - 1] = commit_bucket[j];
            commit_slot[j - 1]   = commit_slot[j];
          end
          commits--;
        end else if (choice < commit_percent + update_percent) begin
          drive_flow(OP_UPDATE, flow, bits[11:0]);
        end else begin
          drive_flow(OP_INSERT, flow, bits[11:0]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Reset and init sweep
    idle_cycles(10);
    advance();
    drive_idle();
    rst_n <= 1'b1;
    wait_ready();

    // Back-to-back operations on one bucket
    directed(OP_INSERT, 1000, 12'h101);
    directed(OP_LOOKUP, 1000, 12'h0);
    directed(OP_INSERT, 1001, 12'h102);
    directed(OP_LOOKUP, 1001, 12'h0);
    directed(OP_INSERT, 1000, 12'h103);
    directed(OP_UPDATE, 1000, 12'h104);
    directed(OP_LOOKUP, 1000, 12'h0);
    directed(OP_UPDATE, 1000, 12'h105);
    directed(OP_INSERT, 1002, 12'h106);
    directed(OP_LOOKUP, 1002, 12'h0);
    directed(OP_LOOKUP, 1001, 12'h0);
    directed(OP_INSERT, 1003, 12'h107);
    directed(OP_INSERT, 1004, 12'h108);
    directed(OP_LOOKUP, 1003, 12'h0);
    directed(OP_LOOKUP, 1004, 12'h0);
    directed(OP_UPDATE, 1004, 12'h109);
    idle_cycles(4);
    directed_commit();
    directed(OP_LOOKUP, 1000, 12'h0);
    directed_commit();
    directed(OP_LOOKUP, 1004, 12'h0);
    directed(OP_UPDATE, 1003, 12'h10A);
    directed(OP_LOOKUP, 1003, 12'h0);
    idle_cycles(6);
    directed_commit();
    directed(OP_LOOKUP, 1003, 12'h0);
    idle_cycles(12);

    // A bucket and the stash filled, then one insert too many
    for (int flow = 1100; flow < 1113; flow++) begin
      directed(OP_INSERT, flow, 12'(flow));
    end
    for (int flow = 1100; flow < 1114; flow++) begin
      directed(OP_LOOKUP, flow, 12'h0);
    end
    directed(OP_INSERT, 1105, 12'h3FF);
    directed(OP_UPDATE, 1102, 12'h201);
    directed(OP_UPDATE, 1107, 12'h202);
    directed(OP_UPDATE, 1111, 12'h203);
    directed(OP_UPDATE, 1113, 12'h204);
    idle_cycles(6);
    directed_commit();
    directed_commit();
    directed_commit();
    directed(OP_LOOKUP, 1102, 12'h0);
    directed(OP_LOOKUP, 1107, 12'h0);
    directed(OP_LOOKUP, 1111, 12'h0);
    idle_cycles(12);

    // Buffer full: writes whenever a credit is back, lookups in every other
    // cycle, so the buffer drains only when a credit runs out
    random_traffic(600, 0, 15, 10);
    idle_cycles(20);

    // Sweep with a short timeout, the top taking events
    cfg_timeout    <= 16'd6;
    cfg_age_enable <= 1'b1;
    ready_mode      = 1;
    random_traffic(1500, 70, 10, 10);

    // Expiry ready held low, then released
    ready_mode = 0;
    random_traffic(800, 60, 10, 10);
    ready_mode = 2;
    random_traffic(800, 60, 10, 10);
    idle_cycles(400);

    // Random mix in phases
    for (int phase = 0; phase < 14; phase++) begin
      logic [63:0] bits;
      draw(bits);
      ready_mode      = int'(bits[1:0] % 2'd3);
      prescale        = int'(bits[4:2]);
      cfg_age_enable <= bits[5] | bits[6];
      cfg_timeout    <= bits[7] ? 16'(bits[11:8]) : 16'(bits[23:12]);
      if (phase == 8) begin
        core_reset();
      end
      random_traffic(1000, int'(bits[31:24] % 8'd80), int'(bits[35:32]) + 5, 10);
    end

    // Drain and stop
    ready_mode = 1;
    while (trace_cycle < CYCLES - 1) begin
      advance();
      drive_idle();
    end
    @(posedge clk);
    $display("# end of trace");
    $finish;
  end

endmodule
