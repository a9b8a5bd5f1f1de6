// ============================================================================
// batzen_frontend_tb.sv: migration table testbench of the frontend
// ============================================================================
`timescale 1ns/1ps

module batzen_frontend_tb #(
  // The pending buffer's depth, 8 to 24 (Batzen-FST Specification, section 1)
  parameter int PENDING_DEPTH = 8
);
  import batzen_pkg::*;

  localparam int  BANKS          = 4;
  localparam int  ISSUE_DEPTH    = 64;
  localparam int  EXPECT_DEPTH   = 64;
  localparam int  LATENCY        = 8;
  // A report shown on drn_ after edge E + 6 of a lookup taken at edge E is
  // registered at E + 7 and meets the lookup's steer in the migration table,
  // in the cycle before the decision register at E + 8.
  localparam int  REPORT_ALIGN   = 6;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  MISS           = -1;
  localparam logic [SECRET_BITS-1:0] RESET_SECRET = {128'h6D5A56DA255B0EC24167253D43A38FB0, 1'b1};

  // ==========================================================================
  // Clock, run control and errors
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  script = "";
  longint max_cycles = 20000000;

  initial forever #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("FRONTEND FAIL %s: stopped after %0d errors", script, errors);
      $fatal(1, "error limit");
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= max_cycles) begin
      $display("FRONTEND FAIL %s: watchdog at cycle %0d", script, cycle);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                   lkp_valid = 1'b0;
  logic                   lkp_ready;
  logic [KEY_BITS-1:0]    lkp_key = '0;
  logic [TAG_BITS-1:0]    lkp_tag = '0;
  logic                   ins_valid = 1'b0;
  logic                   ins_ready;
  logic                   ins_op = 1'b0;
  logic [KEY_BITS-1:0]    ins_key = '0;
  logic [QUEUE_BITS-1:0]  ins_queue = '0;
  logic                   dec_valid;
  logic                   dec_miss;
  logic [QUEUE_BITS-1:0]  dec_queue;
  logic [TAG_BITS-1:0]    dec_tag;
  logic                   drn_valid = 1'b0;
  logic [QUEUE_BITS-1:0]  drn_queue = '0;
  logic [TAG_BITS-1:0]    drn_index = '0;
  logic                   cfg_enable = 1'b0;
  logic [TICK_BITS-1:0]   cfg_migration_idle = 16'd1000;
  logic [TICK_BITS-1:0]   now_tick = '0;
  logic [3:0]             scan_out;

  logic                   evt_lookup;
  logic                   evt_hit;
  logic                   evt_insert;
  logic                   evt_installed;
  logic                   evt_duplicate;
  logic                   evt_full;
  logic                   evt_evicted;
  logic                   evt_update;
  logic                   evt_update_miss;
  logic                   evt_update_drop;
  logic                   evt_commit;
  logic                   evt_drain_report;
  logic                   evt_drain_idle;

  logic [BANKS-1:0]                  req_valid;
  logic [BANKS-1:0][1:0]             req_op;
  logic [BANKS-1:0][BUCKET_BITS-1:0] req_bucket;
  logic [BANKS-1:0][SLOT_BITS-1:0]   req_slot;
  logic [BANKS-1:0][KEY_BITS-1:0]    req_key;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  req_queue;
  logic [BANKS-1:0]                  rsp_valid;
  logic [BANKS-1:0]                  rsp_hit;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  rsp_queue;
  logic [BANKS-1:0][SLOT_BITS-1:0]   rsp_slot;
  logic [BANKS-1:0]                  rsp_migrating;
  logic [BANKS-1:0][1:0]             rsp_status;
  logic [BANKS-1:0][1:0]             rsp_credit;
  logic [BANKS-1:0]                  bank_ready;
  int                                bank_errors [BANKS];
  logic [BANKS-1:0]                  credit_hold = '0;

  batzen_frontend #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'b0),
    .scan_out           (scan_out),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready),
    .lkp_key            (lkp_key),
    .lkp_tag            (lkp_tag),
    .ins_valid          (ins_valid),
    .ins_ready          (ins_ready),
    .ins_op             (ins_op),
    .ins_key            (ins_key),
    .ins_queue          (ins_queue),
    .dec_valid          (dec_valid),
    .dec_miss           (dec_miss),
    .dec_queue          (dec_queue),
    .dec_tag            (dec_tag),
    .drn_valid          (drn_valid),
    .drn_queue          (drn_queue),
    .drn_index          (drn_index),
    .cfg_enable         (cfg_enable),
    .cfg_secret         (RESET_SECRET),
    .cfg_migration_idle (cfg_migration_idle),
    .now_tick           (now_tick),
    .evt_lookup         (evt_lookup),
    .evt_hit            (evt_hit),
    .evt_insert         (evt_insert),
    .evt_installed      (evt_installed),
    .evt_duplicate      (evt_duplicate),
    .evt_full           (evt_full),
    .evt_evicted        (evt_evicted),
    .evt_update         (evt_update),
    .evt_update_miss    (evt_update_miss),
    .evt_update_drop    (evt_update_drop),
    .evt_commit         (evt_commit),
    .evt_drain_report   (evt_drain_report),
    .evt_drain_idle     (evt_drain_idle),
    .b0_req_valid       (req_valid[0]),
    .b0_req_op          (req_op[0]),
    .b0_req_bucket      (req_bucket[0]),
    .b0_req_slot        (req_slot[0]),
    .b0_req_key         (req_key[0]),
    .b0_req_queue       (req_queue[0]),
    .b0_rsp_valid       (rsp_valid[0]),
    .b0_rsp_hit         (rsp_hit[0]),
    .b0_rsp_queue       (rsp_queue[0]),
    .b0_rsp_slot        (rsp_slot[0]),
    .b0_rsp_migrating   (rsp_migrating[0]),
    .b0_rsp_status      (rsp_status[0]),
    .b0_rsp_credit      (rsp_credit[0]),
    .b0_bank_ready      (bank_ready[0]),
    .b1_req_valid       (req_valid[1]),
    .b1_req_op          (req_op[1]),
    .b1_req_bucket      (req_bucket[1]),
    .b1_req_slot        (req_slot[1]),
    .b1_req_key         (req_key[1]),
    .b1_req_queue       (req_queue[1]),
    .b1_rsp_valid       (rsp_valid[1]),
    .b1_rsp_hit         (rsp_hit[1]),
    .b1_rsp_queue       (rsp_queue[1]),
    .b1_rsp_slot        (rsp_slot[1]),
    .b1_rsp_migrating   (rsp_migrating[1]),
    .b1_rsp_status      (rsp_status[1]),
    .b1_rsp_credit      (rsp_credit[1]),
    .b1_bank_ready      (bank_ready[1]),
    .b2_req_valid       (req_valid[2]),
    .b2_req_op          (req_op[2]),
    .b2_req_bucket      (req_bucket[2]),
    .b2_req_slot        (req_slot[2]),
    .b2_req_key         (req_key[2]),
    .b2_req_queue       (req_queue[2]),
    .b2_rsp_valid       (rsp_valid[2]),
    .b2_rsp_hit         (rsp_hit[2]),
    .b2_rsp_queue       (rsp_queue[2]),
    .b2_rsp_slot        (rsp_slot[2]),
    .b2_rsp_migrating   (rsp_migrating[2]),
    .b2_rsp_status      (rsp_status[2]),
    .b2_rsp_credit      (rsp_credit[2]),
    .b2_bank_ready      (bank_ready[2]),
    .b3_req_valid       (req_valid[3]),
    .b3_req_op          (req_op[3]),
    .b3_req_bucket      (req_bucket[3]),
    .b3_req_slot        (req_slot[3]),
    .b3_req_key         (req_key[3]),
    .b3_req_queue       (req_queue[3]),
    .b3_rsp_valid       (rsp_valid[3]),
    .b3_rsp_hit         (rsp_hit[3]),
    .b3_rsp_queue       (rsp_queue[3]),
    .b3_rsp_slot        (rsp_slot[3]),
    .b3_rsp_migrating   (rsp_migrating[3]),
    .b3_rsp_status      (rsp_status[3]),
    .b3_rsp_credit      (rsp_credit[3]),
    .b3_bank_ready      (bank_ready[3])
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    batzen_bank_responder u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .req_valid       (req_valid[b]),
      .req_op          (req_op[b]),
      .req_bucket      (req_bucket[b]),
      .req_slot        (req_slot[b]),
      .req_key         (req_key[b]),
      .req_queue       (req_queue[b]),
      .rsp_valid       (rsp_valid[b]),
      .rsp_hit         (rsp_hit[b]),
      .rsp_queue       (rsp_queue[b]),
      .rsp_slot        (rsp_slot[b]),
      .rsp_migrating   (rsp_migrating[b]),
      .rsp_status      (rsp_status[b]),
      .rsp_credit      (rsp_credit[b]),
      .bank_ready      (bank_ready[b]),
      .credit_hold     (credit_hold[b]),
      .protocol_errors (bank_errors[b])
    );
  end

  // ==========================================================================
  // Lookup issue and drain port
  // ==========================================================================
  // Each issue entry is a run of lookups of one key with one expected answer.
  // An entry with a report presents it on drn_ at a cycle set by the lookup's
  // transfer, so that the report meets the lookup's steer in the migration
  // table (offset 0) or a given number of cycles away from it.
  logic [KEY_BITS-1:0]   issue_key          [ISSUE_DEPTH];
  int                    issue_count        [ISSUE_DEPTH];
  int                    issue_expect       [ISSUE_DEPTH];
  logic                  issue_report       [ISSUE_DEPTH];
  logic [QUEUE_BITS-1:0] issue_report_queue [ISSUE_DEPTH];
  logic [TAG_BITS-1:0]   issue_report_index [ISSUE_DEPTH];
  int                    issue_report_offset [ISSUE_DEPTH];
  int                    issue_head = 0;
  int                    issue_tail = 0;

  logic [TAG_BITS-1:0]   expect_tag   [EXPECT_DEPTH];
  int                    expect_value [EXPECT_DEPTH];
  longint                expect_cycle [EXPECT_DEPTH];
  int                    expect_head = 0;
  int                    expect_tail = 0;

  logic                  offered = 1'b0;
  logic [TAG_BITS-1:0]   next_tag = 16'd1;
  longint                lookups_sent = 0;

  longint                report_due = -1;
  logic [QUEUE_BITS-1:0] report_queue = '0;
  logic [TAG_BITS-1:0]   report_index = '0;
  logic                  manual_pending = 1'b0;
  logic [QUEUE_BITS-1:0] manual_queue = '0;
  logic [TAG_BITS-1:0]   manual_index = '0;

  int                    tick_period = 0;
  int                    tick_phase = 0;

  logic [2:0]            insert_grants = '0;
  logic                  insert_pending = 1'b0;
  logic                  insert_op = 1'b0;
  logic [KEY_BITS-1:0]   insert_key = '0;
  logic [QUEUE_BITS-1:0] insert_queue = '0;

  always @(negedge clk) begin
    int slot;

    // Tick, when it runs
    if (tick_period > 0) begin
      tick_phase++;
      if (tick_phase >= tick_period) begin
        tick_phase = 0;
        now_tick++;
      end
    end

    // Transfer at the edge just passed
    if (offered) begin
      slot = issue_head % ISSUE_DEPTH;
      expect_tag[expect_tail % EXPECT_DEPTH]   = next_tag;
      expect_value[expect_tail % EXPECT_DEPTH] = issue_expect[slot];
      expect_cycle[expect_tail % EXPECT_DEPTH] = cycle;
      expect_tail++;
      if (issue_report[slot]) begin
        report_due   = cycle + REPORT_ALIGN + issue_report_offset[slot];
        report_queue = issue_report_queue[slot];
        report_index = issue_report_index[slot];
      end
      next_tag++;
      lookups_sent++;
      issue_count[slot]--;
      if (issue_count[slot] == 0) begin
        issue_head++;
      end
    end

    // Next lookup
    if (issue_head != issue_tail) begin
      slot      = issue_head % ISSUE_DEPTH;
      lkp_valid = 1'b1;
      lkp_key   = issue_key[slot];
      lkp_tag   = next_tag;
    end else begin
      lkp_valid = 1'b0;
    end
    offered = lkp_valid && lkp_ready;

    // Insert port. A cycle of ins_ready grants one insert, which is shown
    // on ins_valid two cycles later.
    insert_grants = {insert_grants[1:0], ins_ready};
    if (insert_pending && insert_grants[2]) begin
      ins_valid      = 1'b1;
      ins_op         = insert_op;
      ins_key        = insert_key;
      ins_queue      = insert_queue;
      insert_pending = 1'b0;
    end else begin
      ins_valid = 1'b0;
    end

    // Drain port
    if (report_due == cycle) begin
      drn_valid  = 1'b1;
      drn_queue  = report_queue;
      drn_index  = report_index;
      report_due = -1;
    end else if (manual_pending) begin
      drn_valid      = 1'b1;
      drn_queue      = manual_queue;
      drn_index      = manual_index;
      manual_pending = 1'b0;
    end else begin
      drn_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Decision check and event counts
  // ==========================================================================
  typedef struct {
    longint lookup;
    longint hit;
    longint insert;
    longint update;
    longint update_miss;
    longint update_drop;
    longint commit;
    longint drain_report;
    longint drain_idle;
    longint coincide;
  } counts_t;

  counts_t count = '{default: 0};
  counts_t marked = '{default: 0};

  always @(posedge clk) begin
    int slot;
    int got;

    if (dec_valid) begin
      if (expect_head == expect_tail) begin
        fail($sformatf("decision for tag %0d without an outstanding lookup", dec_tag));
      end else begin
        slot = expect_head % EXPECT_DEPTH;
        got  = dec_miss ? MISS : int'(dec_queue);
        if (dec_tag != expect_tag[slot]) begin
          fail($sformatf("decision tag %0d, expected %0d", dec_tag, expect_tag[slot]));
        end
        if (got != expect_value[slot]) begin
          fail($sformatf("tag %0d decided %0d, expected %0d (-1 is a miss)", dec_tag, got, expect_value[slot]));
        end
        if (cycle - expect_cycle[slot] != LATENCY) begin
          fail($sformatf("tag %0d decided %0d cycles after its transfer, expected %0d",
                         dec_tag, cycle - expect_cycle[slot], LATENCY));
        end
        expect_head++;
      end
    end

    count.lookup       <= count.lookup + longint'(evt_lookup);
    count.hit          <= count.hit + longint'(evt_hit);
    count.insert       <= count.insert + longint'(evt_insert);
    count.update       <= count.update + longint'(evt_update);
    count.update_miss  <= count.update_miss + longint'(evt_update_miss);
    count.update_drop  <= count.update_drop + longint'(evt_update_drop);
    count.commit       <= count.commit + longint'(evt_commit);
    count.drain_report <= count.drain_report + longint'(evt_drain_report);
    count.drain_idle   <= count.drain_idle + longint'(evt_drain_idle);

    // A report and a steer of one entry in the same table cycle. This looks
    // inside the design only to confirm that an offset-0 probe met its steer.
    count.coincide <= count.coincide + longint'(|(dut.u_migration.steer & dut.u_migration.report_apply));
  end

  int bank_errors_seen = 0;

  always @(posedge clk) begin
    int total;
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += bank_errors[b];
    end
    if (total != bank_errors_seen) begin
      fail("bank bus protocol error");
      bank_errors_seen = total;
    end
  end

  // ==========================================================================
  // Script commands
  // ==========================================================================
  // Lookups may stream for millions of cycles, so only a wait without any
  // transfer or decision counts toward the stall limit.
  task automatic wait_quiet();
    int     quiet;
    int     waited;
    longint progress;
    quiet    = 0;
    waited   = 0;
    progress = -1;
    while (quiet < 2) begin
      @(negedge clk);
      waited++;
      if (lookups_sent + longint'(expect_head) != progress) begin
        progress = lookups_sent + longint'(expect_head);
        waited   = 0;
      end
      if (waited == 10000) begin
        $display("FRONTEND FAIL %s: no lookup transfer or decision for %0d cycles", script, waited);
        $fatal(1, "stalled");
      end
      if (issue_head == issue_tail && !offered && expect_head == expect_tail && !manual_pending && report_due < 0 &&
          !insert_pending && !ins_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic push_lookups(logic [KEY_BITS-1:0] key, int number, int value, logic report,
                              logic [QUEUE_BITS-1:0] queue, logic [TAG_BITS-1:0] index, int offset);
    int slot;
    while (issue_tail - issue_head >= ISSUE_DEPTH) begin
      @(negedge clk);
    end
    slot                     = issue_tail % ISSUE_DEPTH;
    issue_key[slot]          = key;
    issue_count[slot]        = number;
    issue_expect[slot]       = value;
    issue_report[slot]       = report;
    issue_report_queue[slot] = queue;
    issue_report_index[slot] = index;
    issue_report_offset[slot] = offset;
    issue_tail++;
  endtask

  task automatic present_insert(logic op, logic [KEY_BITS-1:0] key, logic [QUEUE_BITS-1:0] queue);
    int waited;
    wait_quiet();
    insert_op      = op;
    insert_key     = key;
    insert_queue   = queue;
    insert_pending = 1'b1;
    waited         = 0;
    while (insert_pending && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (insert_pending) begin
      fail("insert not granted within 1000 cycles");
    end
  endtask

  task automatic present_report(logic [QUEUE_BITS-1:0] queue, logic [TAG_BITS-1:0] index);
    wait_quiet();
    manual_queue   = queue;
    manual_index   = index;
    manual_pending = 1'b1;
    while (manual_pending) begin
      @(negedge clk);
    end
  endtask

  function automatic void check_counts(longint lookup, longint hit, longint insert, longint update,
                                       longint update_miss, longint update_drop,
                                       longint commit, longint drain_report, longint drain_idle);
    string seen;
    seen = $sformatf("lookups %0d hits %0d inserts %0d updates %0d update misses %0d update drops %0d commits %0d drains by report %0d by idle %0d",
                     count.lookup - marked.lookup, count.hit - marked.hit,
                     count.insert - marked.insert, count.update - marked.update,
                     count.update_miss - marked.update_miss, count.update_drop - marked.update_drop,
                     count.commit - marked.commit, count.drain_report - marked.drain_report,
                     count.drain_idle - marked.drain_idle);
    if (count.lookup - marked.lookup != lookup || count.hit - marked.hit != hit ||
        count.insert - marked.insert != insert || count.update - marked.update != update ||
        count.update_miss - marked.update_miss != update_miss ||
        count.update_drop - marked.update_drop != update_drop ||
        count.commit - marked.commit != commit ||
        count.drain_report - marked.drain_report != drain_report ||
        count.drain_idle - marked.drain_idle != drain_idle) begin
      fail($sformatf("events since mark: %s; expected %0d %0d %0d %0d %0d %0d %0d %0d %0d", seen,
                     lookup, hit, insert, update, update_miss, update_drop, commit, drain_report, drain_idle));
    end else begin
      $display("  events: %s", seen);
    end
  endfunction

  // ==========================================================================
  // Script interpreter
  // ==========================================================================
  initial begin
    int                    fd;
    int                    code;
    logic [8*64-1:0]       word;
    logic [KEY_BITS-1:0]   key;
    longint                value [9];
    logic [7:0]            open_mask;
    logic [7:0]            stale_mask;
    logic [TICK_BITS-1:0]  start_tick;
    string                 label;

    void'($value$plusargs("script=%s", script));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    fd = $fopen(script, "r");
    if (fd == 0) begin
      $display("FRONTEND FAIL %s: cannot open the script", script);
      $fatal(1, "no script");
    end

    // Reset and readiness
    repeat (10) @(negedge clk);
    rst_n      = 1'b1;
    cfg_enable = 1'b1;
    while (!lkp_ready) begin
      @(negedge clk);
    end

    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) begin
        fail("script ends without an end command");
        break;
      end

      case (word)
        "say": begin
          code = $fscanf(fd, "%s", word);
          label = $sformatf("%0s", word);
          $display("cycle %0d tag %0d: %s", cycle, next_tag, label);
        end

        "config": begin
          code = $fscanf(fd, "%d %d", value[0], value[1]);
          wait_quiet();
          cfg_migration_idle = TICK_BITS'(value[0]);
          tick_period        = int'(value[1]);
        end

        "tick": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          now_tick = TICK_BITS'(value[0]);
        end

        "ticks": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          start_tick = now_tick;
          while (TICK_BITS'(now_tick - start_tick) < TICK_BITS'(value[0])) begin
            @(negedge clk);
          end
        end

        "insert", "update": begin
          code = $fscanf(fd, "%h %d", key, value[0]);
          present_insert(word == "update", key, QUEUE_BITS'(value[0]));
        end

        "lookup": begin
          code = $fscanf(fd, "%h %d %d", key, value[0], value[1]);
          push_lookups(key, int'(value[0]), int'(value[1]), 1'b0, '0, '0, 0);
        end

        "probe": begin
          code = $fscanf(fd, "%h %d %d %d %d", key, value[0], value[1], value[2], value[3]);
          push_lookups(key, 1, int'(value[0]), 1'b1, QUEUE_BITS'(value[1]), TAG_BITS'(value[2]), int'(value[3]));
        end

        "report": begin
          code = $fscanf(fd, "%d %d", value[0], value[1]);
          present_report(QUEUE_BITS'(value[0]), TAG_BITS'(value[1]));
        end

        "settle": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          repeat (int'(value[0])) @(negedge clk);
        end

        "mark": begin
          wait_quiet();
          marked = count;
        end

        "check": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4],
                         value[5], value[6], value[7], value[8]);
          wait_quiet();
          check_counts(value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]);
        end

        // Where the specification leaves the rule open, only the number of
        // drains by either rule is checked and the split is printed.
        "check_free": begin
          code = $fscanf(fd, "%d %d %d %d", value[0], value[1], value[2], value[3]);
          wait_quiet();
          if (count.lookup - marked.lookup != value[0] || count.hit - marked.hit != value[1] ||
              count.commit - marked.commit != value[2] ||
              count.drain_report - marked.drain_report + count.drain_idle - marked.drain_idle != value[3]) begin
            fail($sformatf("events since mark: lookups %0d hits %0d commits %0d drains %0d; expected %0d %0d %0d %0d",
                           count.lookup - marked.lookup, count.hit - marked.hit, count.commit - marked.commit,
                           count.drain_report - marked.drain_report + count.drain_idle - marked.drain_idle,
                           value[0], value[1], value[2], value[3]));
          end else begin
            $display("  events: lookups %0d hits %0d commits %0d, drains %0d by report and %0d by idle (either rule)",
                     count.lookup - marked.lookup, count.hit - marked.hit, count.commit - marked.commit,
                     count.drain_report - marked.drain_report, count.drain_idle - marked.drain_idle);
          end
        end

        // A bank's credits held and returned: see the responder
        "hold", "release": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          credit_hold[int'(value[0])] = word == "hold";
          $display("  bank %0d credits %0s", value[0], word == "hold" ? "held" : "released");
        end

        // Commits dispatched since the mark, for a commit that must wait
        "commits": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          if (count.commit - marked.commit != value[0]) begin
            fail($sformatf("%0d commits since mark, expected %0d", count.commit - marked.commit, value[0]));
          end else begin
            $display("  commits since mark: %0d", count.commit - marked.commit);
          end
        end

        "note": begin
          wait_quiet();
          $display("  outcome: drains since mark %0d by report, %0d by idle, commits %0d",
                   count.drain_report - marked.drain_report, count.drain_idle - marked.drain_idle,
                   count.commit - marked.commit);
        end

        "coincide": begin
          code = $fscanf(fd, "%d", value[0]);
          wait_quiet();
          if (count.coincide - marked.coincide != value[0]) begin
            fail($sformatf("%0d cycles with a report and a steer of one entry, expected %0d",
                           count.coincide - marked.coincide, value[0]));
          end
        end

        "entries": begin
          code = $fscanf(fd, "%h %h", open_mask, stale_mask);
          wait_quiet();
          if (dut.u_migration.is_open != open_mask || dut.u_migration.stale != stale_mask) begin
            fail($sformatf("migration entries open %02h stale %02h, expected open %02h stale %02h",
                           dut.u_migration.is_open, dut.u_migration.stale, open_mask, stale_mask));
          end else begin
            $display("  entries: open %02h stale %02h", open_mask, stale_mask);
          end
        end

        "end": begin
          wait_quiet();
          break;
        end

        default: begin
          fail($sformatf("unknown script command %0s", word));
          break;
        end
      endcase
    end

    $display("FIGURE lookups %0d cycles %0d", lookups_sent, cycle);
    if (errors == 0) begin
      $display("FRONTEND PASS %s", script);
      $finish;
    end else begin
      $display("FRONTEND FAIL %s: %0d errors", script, errors);
      $fatal(1, "checks failed");
    end
  end

endmodule
