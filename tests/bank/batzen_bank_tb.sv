// ============================================================================
// batzen_bank_tb.sv: self-checking testbench of one bank
// ============================================================================
`timescale 1ns/1ps

module batzen_bank_tb;
  import batzen_pkg::*;

  // ==========================================================================
  // Clock, reset and watchdog
  // ==========================================================================

  real   period_ns = 1.0;
  string test_name = "hazards";
  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  int    cycle = 0;
  int    errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Every run ends well inside 400,000 cycles.
  initial begin
    #(period_ns * 400000.0);
    $display("watchdog: test %s stopped at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                       req_valid = 1'b0;
  logic [1:0]                 req_op = '0;
  logic [BUCKET_BITS-1:0]     req_bucket = '0;
  logic [SLOT_BITS-1:0]       req_slot = '0;
  logic [KEY_BITS-1:0]        req_key = '0;
  logic [QUEUE_BITS-1:0]      req_queue = '0;
  logic                       cfg_age_enable = 1'b0;
  logic [TICK_BITS-1:0]       cfg_timeout = 16'd100;
  logic [TICK_BITS-1:0]       now_tick = '0;
  logic                       exp_ready = 1'b0;
  logic                       exp_ready_last = 1'b0;
  logic                       exp_enable = 1'b1;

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
  logic [3:0]                 scan_out;

  batzen_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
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

  // ==========================================================================
  // Reference table
  // ==========================================================================

  localparam int BUCKETS = 256;
  localparam int WAYS    = 4;
  localparam int STASH   = 8;

  logic                  table_valid     [BUCKETS][WAYS];
  logic                  table_migrating [BUCKETS][WAYS];
  logic [KEY_BITS-1:0]   table_key       [BUCKETS][WAYS];
  logic [QUEUE_BITS-1:0] table_queue     [BUCKETS][WAYS];
  logic [TICK_BITS-1:0]  table_stamp     [BUCKETS][WAYS];

  logic                  stash_valid     [STASH];
  logic                  stash_migrating [STASH];
  logic [KEY_BITS-1:0]   stash_key       [STASH];
  logic [QUEUE_BITS-1:0] stash_queue     [STASH];
  logic [TICK_BITS-1:0]  stash_stamp     [STASH];
  logic [7:0]            stash_bucket    [STASH];

  typedef struct packed {
    logic                  hit;
    logic [QUEUE_BITS-1:0] queue;
    logic [SLOT_BITS-1:0]  slot;
    logic                  migrating;
    logic [1:0]            status;
    logic                  posts;
    logic                  write;
    logic                  check_queue;
  } result_t;

  typedef struct {
    int      presented;
    logic    exact;
    logic    [1:0] op;
    result_t expected;
  } pending_t;

  pending_t pending[$];

  // Bank key: the low 22 bits carry an identity that the expiry event repeats
  function automatic logic [KEY_BITS-1:0] make_key(int id);
    logic [KEY_BITS-1:0] key;
    key = {4{32'h9e3779b9 * (id + 1)}};
    key[21:0] = id[21:0];
    return key;
  endfunction

  task automatic clear_table();
    for (int b = 0; b < BUCKETS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        table_valid[b][w] = 1'b0;
        table_migrating[b][w] = 1'b0;
      end
    end
    for (int e = 0; e < STASH; e++) begin
      stash_valid[e] = 1'b0;
      stash_migrating[e] = 1'b0;
    end
  endtask

  function automatic int find_way(int bucket, logic [KEY_BITS-1:0] key);
    for (int w = 0; w < WAYS; w++) begin
      if (table_valid[bucket][w] && table_key[bucket][w] == key) return w;
    end
    return -1;
  endfunction

  function automatic int find_stash(logic [KEY_BITS-1:0] key);
    for (int e = 0; e < STASH; e++) begin
      if (stash_valid[e] && stash_key[e] == key) return e;
    end
    return -1;
  endfunction

  // Decide one operation against the table and apply it
  function automatic result_t reference(logic [1:0] op, int bucket, int slot, logic [KEY_BITS-1:0] key,
                                        logic [QUEUE_BITS-1:0] queue);
    result_t result;
    int      way;
    int      entry;

    result = '0;
    result.write = (op != OP_LOOKUP);
    result.check_queue = 1'b1;
    way = find_way(bucket, key);
    entry = find_stash(key);

    case (op)
      OP_LOOKUP, OP_UPDATE: begin
        if (way >= 0) begin
          result.hit = 1'b1;
          result.queue = table_queue[bucket][way];
          result.slot = SLOT_BITS'(way);
          result.migrating = table_migrating[bucket][way];
          if (op == OP_UPDATE) begin
            table_migrating[bucket][way] = 1'b1;
            result.posts = 1'b1;
          end
        end else if (entry >= 0) begin
          result.hit = 1'b1;
          result.queue = stash_queue[entry];
          result.slot = SLOT_BITS'(8 + entry);
          result.migrating = stash_migrating[entry];
          if (op == OP_UPDATE) stash_migrating[entry] = 1'b1;
        end
      end

      OP_INSERT: begin
        if (way >= 0) begin
          result.hit = 1'b1;
          result.status = STATUS_DUPLICATE;
          result.queue = table_queue[bucket][way];
          result.slot = SLOT_BITS'(way);
          result.migrating = table_migrating[bucket][way];
        end else if (entry >= 0) begin
          result.hit = 1'b1;
          result.status = STATUS_DUPLICATE;
          result.queue = stash_queue[entry];
          result.slot = SLOT_BITS'(8 + entry);
          result.migrating = stash_migrating[entry];
        end else begin
          way = -1;
          for (int w = WAYS - 1; w >= 0; w--) begin
            if (!table_valid[bucket][w]) way = w;
          end
          entry = -1;
          for (int e = STASH - 1; e >= 0; e--) begin
            if (!stash_valid[e]) entry = e;
          end
          if (way >= 0) begin
            table_valid[bucket][way] = 1'b1;
            table_migrating[bucket][way] = 1'b0;
            table_key[bucket][way] = key;
            table_queue[bucket][way] = queue;
            table_stamp[bucket][way] = now_tick;
            result.queue = queue;
            result.slot = SLOT_BITS'(way);
            result.posts = 1'b1;
          end else if (entry >= 0) begin
            stash_valid[entry] = 1'b1;
            stash_migrating[entry] = 1'b0;
            stash_key[entry] = key;
            stash_queue[entry] = queue;
            stash_stamp[entry] = now_tick;
            stash_bucket[entry] = 8'(bucket);
            result.queue = queue;
            result.slot = SLOT_BITS'(8 + entry);
          end else begin
            result.status = STATUS_FULL;
            result.check_queue = 1'b0;
          end
        end
      end

      OP_COMMIT: begin
        result.hit = 1'b1;
        result.slot = SLOT_BITS'(slot);
        result.migrating = 1'b1;
        result.check_queue = 1'b0;
        if (slot < 8) begin
          table_queue[bucket][slot] = queue;
          table_migrating[bucket][slot] = 1'b0;
          result.posts = 1'b1;
        end else begin
          stash_queue[slot - 8] = queue;
          stash_migrating[slot - 8] = 1'b0;
        end
      end
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Cycle step: sample outputs, then drive the next request
  // ==========================================================================

  int credits = 3;
  int posted_open = 0;
  int drain_credits = 0;
  int decision_credits = 0;
  int responses = 0;
  logic monitor_on = 1'b0;

  // Results of the last response, for tests that check order-free outcomes
  logic                  last_hit;
  logic [QUEUE_BITS-1:0] last_queue;
  logic [SLOT_BITS-1:0]  last_slot;
  logic                  last_migrating;
  logic [1:0]            last_status;

  logic [BANK_EVENT_BITS-1:0] events[$];
  logic                       exp_held = 1'b0;
  logic                       exp_taken = 1'b0;
  logic [BANK_EVENT_BITS-1:0] exp_seen;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic sample();
    pending_t head;
    int       from_decision;

    if (!monitor_on) return;

    // Known control outputs
    if ($isunknown({rsp_valid, rsp_credit, bank_ready, exp_valid, evt_parity})) fail("control output unknown");

    // Responses, four cycles after their request
    from_decision = 0;
    if (rsp_valid === 1'b1) begin
      responses++;
      if (pending.size() == 0) begin
        fail("response without a request");
      end else begin
        head = pending.pop_front();
        if (cycle - head.presented != 4) fail($sformatf("response after %0d cycles", cycle - head.presented));
        last_hit = rsp_hit;
        last_queue = rsp_queue;
        last_slot = rsp_slot;
        last_migrating = rsp_migrating;
        last_status = rsp_status;
        if (head.exact) begin
          if (rsp_hit !== head.expected.hit || rsp_status !== head.expected.status
              || (head.expected.hit && rsp_migrating !== head.expected.migrating)
              || ((head.expected.hit || head.op == OP_INSERT) && head.expected.check_queue
                  && rsp_queue !== head.expected.queue)
              || ((head.expected.hit || (head.op == OP_INSERT && head.expected.status == STATUS_OK))
                  && rsp_slot !== head.expected.slot)
              || (head.op == OP_LOOKUP && !head.expected.hit
                  && (rsp_queue !== '0 || rsp_slot !== '0 || rsp_migrating !== 1'b0)))
            fail($sformatf("op %0d: got hit %b queue %0d slot %0d migrating %b status %0d, expected %b %0d %0d %b %0d",
                           head.op, rsp_hit, rsp_queue, rsp_slot, rsp_migrating, rsp_status,
                           head.expected.hit, head.expected.queue, head.expected.slot,
                           head.expected.migrating, head.expected.status));
          if (head.expected.write) begin
            if (head.expected.posts) posted_open++;
            else from_decision = 1;
          end
        end else if (head.op != OP_LOOKUP) begin
          if (rsp_slot < 8 && (rsp_status == STATUS_OK) && (head.op == OP_COMMIT || rsp_hit || head.op == OP_INSERT))
            posted_open++;
          else
            from_decision = 1;
        end
      end
    end else if (rsp_valid !== 1'b0) begin
      fail("rsp_valid unknown");
    end

    // Credits: one at the decision for an operation that posts nothing, one per drain
    if (rsp_credit < from_decision) begin
      fail("credit of an operation that posts nothing did not come with its response");
    end else begin
      decision_credits += from_decision;
      if (rsp_credit - from_decision > 1) fail("more than one drain credit in a cycle");
      drain_credits += rsp_credit - from_decision;
      posted_open -= rsp_credit - from_decision;
      if (posted_open < 0) begin
        fail("credit returned for an entry that was never posted");
        posted_open = 0;
      end
    end

    // An event is held stable until it is taken. The bank removes it one
    // edge after the transfer, so the cycle after a transfer still shows it.
    if (exp_held) begin
      if (exp_valid !== 1'b1) fail("exp_valid dropped while held");
      else if (exp_data !== exp_seen) fail("exp_data changed while held");
    end
    exp_held = (exp_valid === 1'b1) && !exp_ready && !exp_taken;
    exp_seen = exp_data;
  endtask

  // Expiry ready as the top drives it: a one-cycle pulse after exp_valid is
  // seen, then two cycles low
  always @(posedge clk) begin
    if (!rst_n) begin
      exp_ready      <= 1'b0;
      exp_ready_last <= 1'b0;
    end else begin
      exp_ready      <= exp_enable && exp_valid === 1'b1 && !exp_ready && !exp_ready_last;
      exp_ready_last <= exp_ready;
    end
  end

  // Events are taken at the clock edge, before the bank's own registers move
  always @(posedge clk) begin
    exp_taken <= exp_valid === 1'b1 && exp_ready;
    if (monitor_on && exp_ready && exp_valid !== 1'b1) fail("exp_ready pulse without exp_valid");
    if (monitor_on && exp_valid === 1'b1 && exp_ready) events.push_back(exp_data);
  end

  // One cycle: sample this cycle's outputs, present a request, then count
  // the credits that this cycle returned.
  task automatic step(logic valid = 1'b0, logic [1:0] op = OP_LOOKUP, int bucket = 0, int slot = 0,
                      logic [KEY_BITS-1:0] key = '0, logic [QUEUE_BITS-1:0] queue = '0, logic exact = 1'b1);
    pending_t entry;
    int       returned;

    @(negedge clk);
    returned = $isunknown(rsp_credit) ? 0 : int'(rsp_credit);
    sample();

    req_valid = valid;
    req_op = op;
    req_bucket = BUCKET_BITS'(bucket);
    req_slot = SLOT_BITS'(slot);
    req_key = key;
    req_queue = queue;
    if (valid) begin
      if (!bank_ready) fail("request presented while the bank is not ready");
      if (op != OP_LOOKUP) begin
        if (credits == 0) fail("write presented without a credit");
        credits--;
      end
      entry.presented = cycle;
      entry.exact = exact;
      entry.op = op;
      entry.expected = exact ? reference(op, bucket, slot, key, queue) : '0;
      pending.push_back(entry);
    end
    if (monitor_on) begin
      credits += returned;
      if (credits > 3) begin
        fail("frontend credits above three");
        credits = 3;
      end
    end
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  // Wait for a credit before a write, as the frontend does
  task automatic write(logic [1:0] op, int bucket, int slot, logic [KEY_BITS-1:0] key,
                       logic [QUEUE_BITS-1:0] queue, logic exact = 1'b1);
    int waited = 0;
    while (credits == 0) begin
      step();
      waited++;
      if (waited > 100) begin
        fail("no credit came back within 100 cycles");
        return;
      end
    end
    step(1'b1, op, bucket, slot, key, queue, exact);
  endtask

  task automatic lookup(int bucket, logic [KEY_BITS-1:0] key, logic exact = 1'b1);
    step(1'b1, OP_LOOKUP, bucket, 0, key, '0, exact);
  endtask

  task automatic settle();
    idle(20);
    if (pending.size() != 0) fail("responses missing");
    if (credits != 3) fail($sformatf("%0d credits back after idle cycles", credits));
  endtask

  // ==========================================================================
  // Reset and init sweep
  // ==========================================================================

  task automatic reset_bank(int length);
    int low_cycles = 0;

    rst_n = 1'b0;
    req_valid = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b0;
    pending.delete();
    events.delete();
    exp_held = 1'b0;
    credits = 3;
    posted_open = 0;
    clear_table();

    while (bank_ready !== 1'b1) begin
      @(negedge clk);
      if (rsp_valid === 1'b1) fail("response during the init sweep");
      if (rsp_valid === 1'bx || bank_ready === 1'bx) fail("rsp_valid or bank_ready unknown during the init sweep");
      low_cycles++;
      if (low_cycles > 400) begin
        fail("bank_ready did not rise within 400 cycles");
        break;
      end
    end
    if (low_cycles < 256) fail($sformatf("bank_ready rose %0d cycles after reset, before the init sweep could end", low_cycles));
    monitor_on = 1'b1;
  endtask

  // ==========================================================================
  // Expiry helpers
  // ==========================================================================

  function automatic int event_bucket(logic [BANK_EVENT_BITS-1:0] data);
    return int'(data[61:54]);
  endfunction

  function automatic int event_slot(logic [BANK_EVENT_BITS-1:0] data);
    return int'(data[53:50]);
  endfunction

  function automatic int event_id(logic [BANK_EVENT_BITS-1:0] data);
    return int'(data[21:0]);
  endfunction

  // An event must name a valid, idle, old flow of the table, which it then removes
  task automatic retire_event(logic [BANK_EVENT_BITS-1:0] data);
    int bucket = event_bucket(data);
    int slot = event_slot(data);
    logic [KEY_BITS-1:0] key;
    logic [QUEUE_BITS-1:0] queue;
    logic [TICK_BITS-1:0] stamp;
    logic migrating;

    if (slot < 4) begin
      if (!table_valid[bucket][slot]) begin
        fail($sformatf("expiry of an empty way: bucket %0d slot %0d", bucket, slot));
        return;
      end
      key = table_key[bucket][slot];
      queue = table_queue[bucket][slot];
      stamp = table_stamp[bucket][slot];
      migrating = table_migrating[bucket][slot];
      table_valid[bucket][slot] = 1'b0;
    end else if (slot >= 8) begin
      if (!stash_valid[slot - 8] || stash_bucket[slot - 8] != 8'(bucket)) begin
        fail($sformatf("expiry of an empty stash entry: bucket %0d slot %0d", bucket, slot));
        return;
      end
      key = stash_key[slot - 8];
      queue = stash_queue[slot - 8];
      stamp = stash_stamp[slot - 8];
      migrating = stash_migrating[slot - 8];
      stash_valid[slot - 8] = 1'b0;
    end else begin
      fail($sformatf("expiry names slot %0d", slot));
      return;
    end
    if (migrating) fail($sformatf("migrating flow %0d expired", event_id(data)));
    if (data[49:38] !== queue || data[37:22] !== stamp || data[21:0] !== key[21:0])
      fail($sformatf("expiry event %h does not match flow %0d", data, int'(key[21:0])));
    if (TICK_BITS'(now_tick - stamp) <= cfg_timeout)
      fail($sformatf("flow %0d expired at age %0d", int'(key[21:0]), TICK_BITS'(now_tick - stamp)));
  endtask

  task automatic retire_events();
    while (events.size() > 0) retire_event(events.pop_front());
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Back-to-back operations on one bucket, then random traffic on few buckets
  task automatic test_hazards();
    logic [KEY_BITS-1:0] key_a = make_key(1);
    logic [KEY_BITS-1:0] key_b = make_key(2);
    logic [KEY_BITS-1:0] key_c = make_key(3);
    logic [KEY_BITS-1:0] key_d = make_key(4);
    int bucket_of[int];
    int migrating_slots[$];
    int bucket;
    int id;
    int choice;

    // Insert then lookup in the next cycle
    write(OP_INSERT, 7, 0, key_a, 12'h101);
    lookup(7, key_a);

    // Insert twice back to back, then a different key
    write(OP_INSERT, 7, 0, key_b, 12'h102);
    write(OP_INSERT, 7, 0, key_b, 12'h1ff);
    write(OP_INSERT, 7, 0, key_c, 12'h103);
    lookup(7, key_b);
    settle();

    // Update then commit, then lookups
    write(OP_UPDATE, 7, 0, key_a, '0);
    write(OP_COMMIT, 7, 0, '0, 12'h2a1);
    lookup(7, key_a);
    write(OP_UPDATE, 7, 0, key_a, '0);
    write(OP_UPDATE, 7, 0, key_a, '0);
    lookup(7, key_a);
    settle();

    // Insert then update, update then lookup, commit then lookup
    write(OP_INSERT, 7, 0, key_d, 12'h104);
    write(OP_UPDATE, 7, 0, key_d, '0);
    lookup(7, key_d);
    write(OP_COMMIT, 7, 3, '0, 12'h2d4);
    lookup(7, key_d);
    write(OP_COMMIT, 7, 0, '0, 12'h2a2);
    lookup(7, key_a);
    settle();

    // Random traffic: three buckets, 24 keys, so ways, stash and drops all occur
    for (int k = 0; k < 24; k++) bucket_of[100 + k] = 40 + (k % 3);
    for (int n = 0; n < 6000; n++) begin
      id = 100 + $urandom_range(0, 23);
      bucket = bucket_of[id];
      choice = $urandom_range(0, 99);
      if (choice < 20) begin
        idle($urandom_range(1, 3));
      end else if (choice < 55 || credits == 0) begin
        lookup(bucket, make_key(id));
      end else if (choice < 80) begin
        step(1'b1, OP_INSERT, bucket, 0, make_key(id), 12'($urandom_range(0, 4095)));
      end else if (choice < 92) begin
        step(1'b1, OP_UPDATE, bucket, 0, make_key(id), '0);
      end else begin
        // Commit a slot that migrates and has no commit in flight
        migrating_slots.delete();
        for (int w = 0; w < WAYS; w++) begin
          if (table_valid[bucket][w] && table_migrating[bucket][w]) migrating_slots.push_back(w);
        end
        for (int e = 0; e < STASH; e++) begin
          if (stash_valid[e] && stash_migrating[e] && stash_bucket[e] == 8'(bucket)) migrating_slots.push_back(8 + e);
        end
        if (migrating_slots.size() > 0)
          step(1'b1, OP_COMMIT, bucket, migrating_slots[$urandom_range(0, migrating_slots.size() - 1)], '0,
               12'($urandom_range(0, 4095)));
        else
          idle(1);
      end
    end
    settle();

    // Every flow still answers as the table says
    for (int k = 0; k < 24; k++) lookup(bucket_of[100 + k], make_key(100 + k));
    settle();
  endtask

  // A lookup in every cycle keeps the buffer from draining
  task automatic test_buffer();
    int returned_before;

    for (int round = 0; round < 4; round++) begin
      write(OP_INSERT, 9, 0, make_key(10 + round * 4), 12'(round * 16 + 1));
      write(OP_INSERT, 9, 0, make_key(11 + round * 4), 12'(round * 16 + 2));
      write(OP_INSERT, 10, 0, make_key(12 + round * 4), 12'(round * 16 + 3));
      returned_before = drain_credits;
      for (int n = 0; n < 40; n++) lookup(9 + (n % 3 == 2), make_key(10 + round * 4 + (n % 3)));
      if (drain_credits != returned_before) fail("a credit came back while a lookup was in every cycle");
      if (credits != 3 - posted_open) fail($sformatf("%0d credits held with %0d writes buffered", credits, posted_open));
      if (round == 0 && posted_open != 3) fail("three inserts into free ways did not fill the frontend's share");

      // The fourth write waits for a drain, which needs a cycle without a read
      lookup(9, make_key(10 + round * 4));
      write(OP_INSERT, 9, 0, make_key(13 + round * 4), 12'(round * 16 + 4));
      for (int n = 0; n < 40; n++) lookup(9, make_key(13 + round * 4));
      settle();
    end

    // Bucket 9 holds its first four flows in its ways and the rest in the stash
    for (int k = 10; k < 26; k++) lookup(9 + ((k - 10) % 4 == 2), make_key(k));
    settle();
  endtask

  // Four ways of a bucket with one stash entry: full bucket, stash, drops, duplicates
  task automatic test_stash();
    int bucket = 5;

    for (int k = 0; k < 12; k++) write(OP_INSERT, bucket, 0, make_key(200 + k), 12'(300 + k));
    write(OP_INSERT, bucket, 0, make_key(212), 12'd312);
    write(OP_INSERT, bucket, 0, make_key(213), 12'd313);
    settle();

    // Four duplicates of one stash key, then writes to the same bank
    for (int n = 0; n < 4; n++) write(OP_INSERT, bucket, 0, make_key(206), 12'd999);
    write(OP_UPDATE, bucket, 0, make_key(207), '0);
    write(OP_UPDATE, bucket, 0, make_key(207), '0);
    lookup(bucket, make_key(207));
    write(OP_COMMIT, bucket, 8 + 3, '0, 12'd777);
    lookup(bucket, make_key(207));
    write(OP_UPDATE, bucket, 0, make_key(999), '0);
    write(OP_INSERT, 6, 0, make_key(214), 12'd314);
    for (int k = 200; k < 215; k++) lookup(k == 214 ? 6 : bucket, make_key(k));
    settle();

    // The lookups above set every hit bit, so the first round only refreshes
    write(OP_UPDATE, bucket, 0, make_key(209), '0);
    settle();
    cfg_timeout = 16'd50;
    now_tick = 16'd1000;
    cfg_age_enable = 1'b1;
    idle(6000);
    if (events.size() != 0) fail($sformatf("%0d expiries of flows that were hit", events.size()));
    for (int k = 0; k < 4; k++) table_stamp[bucket][k] = 16'd1000;
    table_stamp[6][0] = 16'd1000;
    for (int e = 0; e < STASH; e++) stash_stamp[e] = 16'd1000;

    // Then all but the migrating stash flow expire, bucket 6 included
    now_tick = 16'd2000;
    for (int n = 0; n < 8000 && events.size() < 12; n++) idle(1);
    idle(3000);
    cfg_age_enable = 1'b0;
    idle(10);
    if (events.size() != 12) fail($sformatf("%0d expiry events from bucket 5, expected 12", events.size()));
    retire_events();

    for (int k = 200; k < 215; k++) lookup(k == 214 ? 6 : bucket, make_key(k));
    settle();

    // Freed ways and stash entries are used again
    for (int k = 0; k < 6; k++) write(OP_INSERT, bucket, 0, make_key(220 + k), 12'(400 + k));
    for (int k = 0; k < 6; k++) lookup(bucket, make_key(220 + k));
    settle();
  endtask

  // Sweep: four ways expiring into a held queue, hit refresh, migrating
  // ways, and writes racing the sweep on the same bucket
  task automatic test_sweep();
    int first_slots[$];
    int seen[int];
    int bucket;
    int delay;
    int next_bucket;

    // Four ways of bucket 20 expire together with exp_ready low
    now_tick = 16'd100;
    for (int k = 0; k < 4; k++) write(OP_INSERT, 20, 0, make_key(300 + k), 12'(500 + k));
    settle();
    cfg_timeout = 16'd100;
    now_tick = 16'd500;
    exp_enable = 1'b0;
    cfg_age_enable = 1'b1;
    for (int n = 0; n < 4000 && exp_valid !== 1'b1; n++) idle(1);
    if (exp_valid !== 1'b1) fail("no expiry event within 4000 cycles");
    idle(3000);
    exp_enable = 1'b1;
    for (int n = 0; n < 4000 && events.size() < 4; n++) idle(1);
    idle(2000);
    cfg_age_enable = 1'b0;
    idle(10);
    if (events.size() != 4) fail($sformatf("%0d events for four expiring ways", events.size()));
    if (events.size() >= 2) begin
      first_slots.push_back(event_slot(events[0]));
      first_slots.push_back(event_slot(events[1]));
      if (first_slots[0] != 0 || first_slots[1] != 1) fail("the first visit did not expire the lowest slots");
    end
    retire_events();
    for (int k = 0; k < 4; k++) lookup(20, make_key(300 + k));
    settle();

    // A hit way is refreshed, a migrating way is kept, the others expire
    now_tick = 16'd1000;
    for (int k = 0; k < 4; k++) write(OP_INSERT, 30, 0, make_key(310 + k), 12'(510 + k));
    lookup(30, make_key(310));
    write(OP_UPDATE, 30, 0, make_key(311), '0);
    settle();
    now_tick = 16'd2000;
    cfg_age_enable = 1'b1;
    for (int n = 0; n < 4000 && events.size() < 2; n++) idle(1);
    idle(3000);
    if (events.size() != 2) fail($sformatf("%0d events with one hit and one migrating way", events.size()));
    retire_events();

    // The refreshed way now carries tick 2000; it expires once that is old
    table_stamp[30][0] = 16'd2000;
    now_tick = 16'd2500;
    for (int n = 0; n < 4000 && events.size() < 1; n++) idle(1);
    idle(1500);
    if (events.size() != 1) fail($sformatf("%0d events for the refreshed way", events.size()));
    retire_events();

    // A commit lets the formerly migrating way expire with its new queue
    cfg_age_enable = 1'b0;
    idle(10);
    write(OP_COMMIT, 30, 1, '0, 12'd611);
    settle();
    cfg_age_enable = 1'b1;
    for (int n = 0; n < 4000 && events.size() < 1; n++) idle(1);
    cfg_age_enable = 1'b0;
    idle(10);
    if (events.size() != 1) fail("the committed way did not expire");
    retire_events();
    for (int k = 0; k < 4; k++) lookup(30, make_key(310 + k));
    settle();

    // Writes racing the sweep: each of buckets 60 to 123 holds two old flows.
    // When the sweep reports bucket b, the bench inserts a fresh flow into
    // bucket b + 1 and updates its second old flow after a delay of 0 to 7
    // cycles, so that the writes meet the sweep's visit in every phase.
    now_tick = 16'd3000;
    for (int b = 60; b < 125; b++) begin
      write(OP_INSERT, b, 0, make_key(1000 + b), 12'(b));
      write(OP_INSERT, b, 0, make_key(2000 + b), 12'(b + 1000));
    end
    settle();
    now_tick = 16'd3500;
    cfg_age_enable = 1'b1;
    next_bucket = 61;
    for (int n = 0; n < 20000 && next_bucket < 125; n++) begin
      step();
      while (events.size() > 0) begin
        bucket = event_bucket(events[0]);
        seen[event_id(events[0])] = seen.exists(event_id(events[0])) ? seen[event_id(events[0])] + 1 : 1;
        retire_event(events.pop_front());
        if (bucket + 1 == next_bucket) begin
          delay = bucket % 8;
          idle(delay);
          now_tick = 16'd3500;
          write(OP_INSERT, next_bucket, 0, make_key(3000 + next_bucket), 12'(next_bucket + 2000), 1'b0);
          write(OP_UPDATE, next_bucket, 0, make_key(2000 + next_bucket), '0, 1'b0);
          idle(4);
          next_bucket++;
        end
      end
    end
    if (next_bucket < 125) fail($sformatf("the sweep did not reach bucket %0d", next_bucket));
    idle(3000);
    cfg_age_enable = 1'b0;
    idle(10);
    while (events.size() > 0) begin
      seen[event_id(events[0])] = seen.exists(event_id(events[0])) ? seen[event_id(events[0])] + 1 : 1;
      retire_event(events.pop_front());
    end
    settle();

    // Order-free outcome: fresh flows stay, updated flows stay and migrate,
    // each expired flow is reported exactly once
    for (int b = 61; b < 125; b++) begin
      if (seen.exists(3000 + b)) fail($sformatf("fresh flow of bucket %0d expired", b));
      if (!seen.exists(1000 + b) || seen[1000 + b] != 1) fail($sformatf("first old flow of bucket %0d not reported once", b));
      lookup(b, make_key(3000 + b), 1'b0);
      idle(4);
      if (!last_hit) fail($sformatf("fresh flow of bucket %0d lost", b));
      lookup(b, make_key(2000 + b), 1'b0);
      idle(4);
      if (last_hit) begin
        if (!last_migrating) fail($sformatf("updated flow of bucket %0d lost its migrating bit", b));
        if (seen.exists(2000 + b)) fail($sformatf("flow of bucket %0d both expired and present", b));
      end else if (!seen.exists(2000 + b) || seen[2000 + b] != 1) begin
        fail($sformatf("second old flow of bucket %0d vanished without one event", b));
      end
    end
    settle();
  endtask

  // Reset in mid-traffic, then an access in the first cycle after bank_ready
  task automatic test_init();
    for (int k = 0; k < 8; k++) write(OP_INSERT, 3, 0, make_key(400 + k), 12'(k));
    settle();
    for (int k = 0; k < 8; k++) lookup(3, make_key(400 + k));

    // Reset with requests in flight and writes still buffered
    write(OP_INSERT, 4, 0, make_key(410), 12'd1);
    write(OP_INSERT, 4, 0, make_key(411), 12'd2);
    reset_bank(8);
    if (exp_valid !== 1'b0) fail("expiry event after reset");

    // First cycle after bank_ready
    write(OP_INSERT, 3, 0, make_key(400), 12'd55);
    lookup(3, make_key(400));
    for (int k = 1; k < 8; k++) lookup(3, make_key(400 + k));
    lookup(4, make_key(410));
    lookup(4, make_key(411));
    for (int b = 0; b < BUCKETS; b += 17) lookup(b, make_key(500 + b));
    settle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clear_table();
    reset_bank(8);
    $display("bank testbench: test %s", test_name);

    case (test_name)
      "hazards": test_hazards();
      "buffer":  test_buffer();
      "stash":   test_stash();
      "sweep":   test_sweep();
      "init":    test_init();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d responses, %0d credits at decision, %0d at drain, %0d errors",
             test_name, responses, decision_credits, drain_credits, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
