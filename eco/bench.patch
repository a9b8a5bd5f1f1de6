--- a/tests/bank/batzen_bank_tb.sv
+++ b/tests/bank/batzen_bank_tb.sv
@@ -113,6 +113,9 @@
   logic [TICK_BITS-1:0]  stash_stamp     [STASH];
   logic [7:0]            stash_bucket    [STASH];
 
+  // Flows removed by an eviction, which no expiry event may name
+  bit                    evicted_ids     [int];
+
   typedef struct packed {
     logic                  hit;
     logic [QUEUE_BITS-1:0] queue;
@@ -152,6 +155,7 @@
       stash_valid[e] = 1'b0;
       stash_migrating[e] = 1'b0;
     end
+    evicted_ids.delete();
   endtask
 
   function automatic int find_way(int bucket, logic [KEY_BITS-1:0] key);
@@ -168,6 +172,24 @@
     return -1;
   endfunction
 
+  // Oldest way that is not migrating, the lowest way on a tie. A stamp
+  // above now_tick has wrapped and is older than any stamp that has not.
+  function automatic int victim_way(int bucket);
+    int victim = -1;
+    int oldest = -1;
+    int age;
+    for (int w = 0; w < WAYS; w++) begin
+      if (table_migrating[bucket][w]) continue;
+      age = (table_stamp[bucket][w] > now_tick ? 256 : 0)
+            + int'(now_tick[15:8]) - int'(table_stamp[bucket][w][15:8]);
+      if (age > oldest) begin
+        victim = w;
+        oldest = age;
+      end
+    end
+    return victim;
+  endfunction
+
   // Decide one operation against the table and apply it
   function automatic result_t reference(logic [1:0] op, int bucket, int slot, logic [KEY_BITS-1:0] key,
                                         logic [QUEUE_BITS-1:0] queue);
@@ -242,9 +264,23 @@
             result.queue = queue;
             result.slot = SLOT_BITS'(8 + entry);
           end else begin
-            result.status = STATUS_FULL;
-            result.check_queue = 1'b0;
+            way = victim_way(bucket);
+            if (way >= 0) begin
+              evicted_ids[int'(table_key[bucket][way][21:0])] = 1'b1;
+              table_migrating[bucket][way] = 1'b0;
+              table_key[bucket][way] = key;
+              table_queue[bucket][way] = queue;
+              table_stamp[bucket][way] = now_tick;
+              result.status = STATUS_EVICTED;
+              result.queue = queue;
+              result.slot = SLOT_BITS'(way);
+              result.posts = 1'b1;
+            end else begin
+              result.status = STATUS_FULL;
+            end
           end
+          if (result.status != STATUS_FULL && evicted_ids.exists(int'(key[21:0])))
+            evicted_ids.delete(int'(key[21:0]));
         end
       end
 
@@ -252,7 +288,7 @@
         result.hit = 1'b1;
         result.slot = SLOT_BITS'(slot);
         result.migrating = 1'b1;
-        result.check_queue = 1'b0;
+        result.queue = queue;
         if (slot < 8) begin
           table_queue[bucket][slot] = queue;
           table_migrating[bucket][slot] = 1'b0;
@@ -322,8 +358,12 @@
               || (head.expected.hit && rsp_migrating !== head.expected.migrating)
               || ((head.expected.hit || head.op == OP_INSERT) && head.expected.check_queue
                   && rsp_queue !== head.expected.queue)
-              || ((head.expected.hit || (head.op == OP_INSERT && head.expected.status == STATUS_OK))
+              || ((head.expected.hit || (head.op == OP_INSERT && (head.expected.status == STATUS_OK
+                                                                    || head.expected.status == STATUS_EVICTED)))
                   && rsp_slot !== head.expected.slot)
+              || (head.op == OP_INSERT && !head.expected.hit && rsp_migrating !== 1'b0)
+              || (head.op == OP_INSERT && head.expected.status == STATUS_FULL
+                  && (rsp_queue !== '0 || rsp_slot !== '0))
               || (head.op == OP_LOOKUP && !head.expected.hit
                   && (rsp_queue !== '0 || rsp_slot !== '0 || rsp_migrating !== 1'b0)))
             fail($sformatf("op %0d: got hit %b queue %0d slot %0d migrating %b status %0d, expected %b %0d %0d %b %0d",
@@ -335,7 +375,8 @@
             else from_decision = 1;
           end
         end else if (head.op != OP_LOOKUP) begin
-          if (rsp_slot < 8 && (rsp_status == STATUS_OK) && (head.op == OP_COMMIT || rsp_hit || head.op == OP_INSERT))
+          if (rsp_slot < 8 && (rsp_status == STATUS_OK || rsp_status == STATUS_EVICTED)
+              && (head.op == OP_COMMIT || rsp_hit || head.op == OP_INSERT))
             posted_open++;
           else
             from_decision = 1;
@@ -513,6 +554,8 @@
     logic [TICK_BITS-1:0] stamp;
     logic migrating;
 
+    if (evicted_ids.exists(event_id(data)))
+      fail($sformatf("expiry event %h names evicted flow %0d", data, event_id(data)));
     if (slot < 4) begin
       if (!table_valid[bucket][slot]) begin
         fail($sformatf("expiry of an empty way: bucket %0d slot %0d", bucket, slot));
@@ -861,6 +904,522 @@
   endtask
 
   // ==========================================================================
+  // Eviction (ECO revision)
+  // ==========================================================================
+  // The eviction tests are lists of steps that one task performs. Verilator
+  // inlines every call of a task that waits on the clock, and the same tests
+  // written as direct calls took over ten minutes to compile.
+
+  typedef enum int {
+    DO_TICK, DO_INSERT, DO_LOOKUP, DO_UPDATE, DO_COMMIT, DO_SETTLE, DO_IDLE,
+    DO_TIMEOUT, DO_AGING, DO_EXP_READY, DO_EXP_WAIT, DO_EVENTS, DO_RESET, DO_KEYED_COMMIT
+  } action_t;
+
+  typedef struct {
+    action_t action;
+    int      bucket;
+    int      value;     // flow index, tick, cycles, setting or event count
+    int      expected;  // status of an insert or hit of a lookup, -1 for none
+    int      slot;      // slot of an insert or commit, cycle limit of a wait
+  } plan_step_t;
+
+  plan_step_t plan[$];
+  int         reported[int];
+
+  // Flow k of a bucket, up to 16 flows a bucket
+  function automatic int flow(int bucket, int index);
+    return bucket * 16 + index;
+  endfunction
+
+  function automatic void plan_add(action_t action, int bucket = 0, int value = 0, int expected = -1, int slot = 0);
+    plan_step_t entry;
+    entry.action = action;
+    entry.bucket = bucket;
+    entry.value = value;
+    entry.expected = expected;
+    entry.slot = slot;
+    plan.push_back(entry);
+  endfunction
+
+  // An expected status or hit is first checked on the reference, so that a
+  // mistake in a case cannot pass unnoticed
+  function automatic void plan_insert(int bucket, int index, int status = -1, int slot = 0);
+    plan_add(DO_INSERT, bucket, index, status, slot);
+  endfunction
+
+  function automatic void plan_lookup(int bucket, int index, int hit = -1);
+    plan_add(DO_LOOKUP, bucket, index, hit);
+  endfunction
+
+  function automatic void plan_update(int bucket, int index);
+    plan_add(DO_UPDATE, bucket, index);
+  endfunction
+
+  function automatic void plan_commit(int bucket, int slot, int queue);
+    plan_add(DO_COMMIT, bucket, queue, -1, slot);
+  endfunction
+
+  // A commit whose key field holds flow index of the bucket, which the bank
+  // must ignore
+  function automatic void plan_keyed_commit(int bucket, int slot, int queue, int index);
+    plan_add(DO_KEYED_COMMIT, bucket, queue, index, slot);
+  endfunction
+
+  // The bank takes now_tick one cycle late, so the tick changes only once
+  // the requests before it have been decided
+  function automatic void plan_tick(int value);
+    plan_add(DO_TICK, 0, value);
+  endfunction
+
+  function automatic void plan_settle();
+    plan_add(DO_SETTLE);
+  endfunction
+
+  // Ways 0 to 3 of an empty bucket, each with its own stamp
+  function automatic void plan_fill(int bucket, int stamp0, int stamp1, int stamp2, int stamp3);
+    plan_tick(stamp0);
+    plan_insert(bucket, 0);
+    plan_tick(stamp1);
+    plan_insert(bucket, 1);
+    plan_tick(stamp2);
+    plan_insert(bucket, 2);
+    plan_tick(stamp3);
+    plan_insert(bucket, 3);
+  endfunction
+
+  // Four ways and the whole stash
+  function automatic void plan_stash(int bucket);
+    for (int k = 0; k < WAYS + STASH; k++) plan_insert(bucket, k);
+  endfunction
+
+  function automatic void plan_bucket(int bucket);
+    for (int k = 0; k < 16; k++) plan_lookup(bucket, k);
+    plan_settle();
+  endfunction
+
+  // Takes events until count of them have come or limit cycles have passed
+  function automatic void plan_events(int count, int limit);
+    plan_add(DO_EVENTS, 0, count, -1, limit);
+  endfunction
+
+  task automatic perform();
+    plan_step_t          entry;
+    logic [1:0]          op;
+    logic [KEY_BITS-1:0] key;
+    int                  taken;
+
+    while (plan.size() > 0) begin
+      entry = plan.pop_front();
+      key = make_key(flow(entry.bucket, entry.value));
+      case (entry.action)
+        DO_INSERT, DO_UPDATE, DO_COMMIT, DO_KEYED_COMMIT: begin
+          op = entry.action == DO_INSERT ? OP_INSERT : (entry.action == DO_UPDATE ? OP_UPDATE : OP_COMMIT);
+          if (entry.action == DO_COMMIT) key = '0;
+          if (entry.action == DO_KEYED_COMMIT) key = make_key(flow(entry.bucket, entry.expected));
+          write(op, entry.bucket, entry.slot, key,
+                entry.action == DO_UPDATE ? '0 : 12'(op == OP_COMMIT ? entry.value : flow(entry.bucket, entry.value)));
+          if (entry.action != DO_KEYED_COMMIT && entry.expected >= 0
+              && (pending.size() == 0 || int'(pending[$].expected.status) != entry.expected
+                  || (entry.expected != STATUS_FULL && int'(pending[$].expected.slot) != entry.slot)))
+            fail($sformatf("bucket %0d: the case expects status %0d slot %0d from the reference",
+                           entry.bucket, entry.expected, entry.slot));
+        end
+        DO_LOOKUP: begin
+          lookup(entry.bucket, key);
+          if (entry.expected >= 0 && (pending.size() == 0 || int'(pending[$].expected.hit) != entry.expected))
+            fail($sformatf("bucket %0d: the case expects hit %0d for flow %0d from the reference",
+                           entry.bucket, entry.expected, entry.value));
+        end
+        DO_TICK: begin
+          idle(2);
+          now_tick = TICK_BITS'(entry.value);
+        end
+        DO_SETTLE:    settle();
+        DO_IDLE:      idle(entry.value);
+        DO_TIMEOUT:   cfg_timeout = TICK_BITS'(entry.value);
+        DO_AGING:     cfg_age_enable = entry.value != 0;
+        DO_EXP_READY: exp_enable = entry.value != 0;
+        DO_RESET: begin
+          reset_bank(8);
+          reported.delete();
+        end
+        default: begin
+          taken = 0;
+          for (int n = 0; n < entry.slot; n++) begin
+            if (entry.action == DO_EXP_WAIT ? exp_valid === 1'b1 : taken >= entry.value) break;
+            step();
+            while (events.size() > 0) begin
+              reported[event_id(events[0])] = reported.exists(event_id(events[0])) ? reported[event_id(events[0])] + 1 : 1;
+              retire_event(events.pop_front());
+              taken++;
+            end
+          end
+        end
+      endcase
+    end
+  endtask
+
+  // Victim choice, write and response of an insert into a full bucket
+  task automatic test_evict();
+    plan_stash(200);
+    plan_settle();
+
+    // Oldest way, and the evicted flow is gone
+    plan_fill(10, 'h0500, 'h0200, 'h0400, 'h0300);
+    plan_tick('h0600);
+    plan_insert(10, 4, STATUS_EVICTED, 1);
+    plan_settle();
+    plan_lookup(10, 1, 0);
+    plan_lookup(10, 4, 1);
+    plan_update(10, 1);
+    plan_bucket(10);
+
+    // Ties on stamp[15:8], whatever the low byte
+    plan_fill(11, 'h03F0, 'h0300, 'h03FF, 'h0301);
+    plan_tick('h0600);
+    plan_insert(11, 4, STATUS_EVICTED, 0);
+    plan_insert(11, 5, STATUS_EVICTED, 1);
+    plan_fill(12, 'h0500, 'h02FF, 'h0500, 'h0280);
+    plan_tick('h0600);
+    plan_insert(12, 4, STATUS_EVICTED, 1);
+    plan_settle();
+    plan_bucket(11);
+    plan_bucket(12);
+
+    // A migrating way is skipped until its commit
+    plan_fill(13, 'h0100, 'h0300, 'h0200, 'h0400);
+    plan_update(13, 0);
+    plan_tick('h0600);
+    plan_insert(13, 4, STATUS_EVICTED, 2);
+    plan_insert(13, 5, STATUS_EVICTED, 1);
+    plan_settle();
+    plan_commit(13, 0, 'h3d0);
+    plan_insert(13, 6, STATUS_EVICTED, 0);
+    plan_settle();
+    plan_bucket(13);
+
+    // All four ways migrating: FULL, and the stash keeps its flows. The last
+    // update is decided just before the insert.
+    plan_fill(14, 'h0100, 'h0200, 'h0300, 'h0400);
+    plan_update(14, 0);
+    plan_update(14, 1);
+    plan_settle();
+    plan_tick('h0600);
+    plan_update(14, 2);
+    plan_update(14, 3);
+    plan_insert(14, 4, STATUS_FULL);
+    plan_settle();
+    plan_bucket(14);
+    plan_bucket(200);
+
+    // A commit frees one way, and the flow installed there is the only
+    // candidate for the next insert
+    plan_commit(14, 3, 'h3e3);
+    plan_insert(14, 5, STATUS_EVICTED, 3);
+    plan_insert(14, 6, STATUS_EVICTED, 3);
+    plan_settle();
+    plan_bucket(14);
+
+    // Lookups one and two cycles after an eviction
+    plan_fill(15, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_insert(15, 4, STATUS_EVICTED, 0);
+    plan_lookup(15, 4, 1);
+    plan_lookup(15, 0, 0);
+    plan_lookup(15, 4, 1);
+    plan_lookup(15, 0, 0);
+    plan_settle();
+    plan_fill(16, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_lookup(16, 0, 1);
+    plan_insert(16, 4, STATUS_EVICTED, 0);
+    plan_lookup(16, 0, 0);
+    plan_lookup(16, 4, 1);
+    plan_settle();
+
+    // Evictions back to back, then through the write buffer and the macros
+    plan_fill(17, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_insert(17, 4, STATUS_EVICTED, 0);
+    plan_insert(17, 5, STATUS_EVICTED, 1);
+    plan_insert(17, 6, STATUS_EVICTED, 2);
+    plan_lookup(17, 4, 1);
+    plan_lookup(17, 1, 0);
+    plan_lookup(17, 6, 1);
+    plan_lookup(17, 2, 0);
+    plan_insert(17, 7, STATUS_EVICTED, 3);
+    plan_insert(17, 8, STATUS_EVICTED, 0);
+    plan_settle();
+    plan_bucket(17);
+
+    // The evicted flow inserted again in the next cycle evicts another way
+    plan_fill(18, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_insert(18, 4, STATUS_EVICTED, 0);
+    plan_insert(18, 0, STATUS_EVICTED, 1);
+    plan_lookup(18, 1, 0);
+    plan_lookup(18, 0, 1);
+    plan_settle();
+    plan_bucket(18);
+
+    // An update of the new flow in the next cycle keeps it from the insert
+    // after that
+    plan_fill(19, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_insert(19, 4, STATUS_EVICTED, 0);
+    plan_update(19, 4);
+    plan_insert(19, 5, STATUS_EVICTED, 1);
+    plan_settle();
+    plan_bucket(19);
+
+    // The second eviction sees the first in the write buffer
+    plan_fill(20, 'h0200, 'h0300, 'h0400, 'h0500);
+    plan_tick('h0600);
+    plan_insert(20, 4, STATUS_EVICTED, 0);
+    plan_lookup(10, 0);
+    plan_lookup(10, 0);
+    plan_lookup(10, 0);
+    plan_insert(20, 5, STATUS_EVICTED, 1);
+    plan_lookup(20, 0, 0);
+    plan_settle();
+    plan_bucket(20);
+
+    // Stamps above now_tick, equal stamp[15:8] on both sides of it, and the
+    // wrap of the 16-bit tick
+    plan_fill(21, 'h0400, 'h0520, 'h0600, 'h0505);
+    plan_tick('h0510);
+    plan_insert(21, 4, STATUS_EVICTED, 1);
+    plan_insert(21, 5, STATUS_EVICTED, 2);
+    plan_insert(21, 6, STATUS_EVICTED, 0);
+    plan_settle();
+    plan_fill(22, 'hFF00, 'h0000, 'hFE80, 'h0100);
+    plan_tick('h0180);
+    plan_insert(22, 4, STATUS_EVICTED, 2);
+    plan_insert(22, 5, STATUS_EVICTED, 0);
+    plan_insert(22, 6, STATUS_EVICTED, 1);
+    plan_settle();
+    plan_fill(23, 'h0500, 'h05FF, 'h0581, 'h0580);
+    plan_tick('h0580);
+    plan_insert(23, 4, STATUS_EVICTED, 1);
+    plan_insert(23, 5, STATUS_EVICTED, 2);
+    plan_insert(23, 6, STATUS_EVICTED, 0);
+    plan_settle();
+    plan_bucket(21);
+    plan_bucket(22);
+    plan_bucket(23);
+    plan_bucket(200);
+
+    // Commits of a stash flow and of a way whose key fields name stash flows
+    plan_update(200, 4);
+    plan_update(200, 1);
+    plan_settle();
+    plan_keyed_commit(200, 8, 'h001, 4);
+    plan_keyed_commit(200, 1, 'h002, 5);
+    plan_settle();
+    plan_bucket(200);
+
+    // Each stash flow committed with its own key in the key field, so that
+    // the commit meets the match of every stash entry in turn
+    for (int k = 0; k < STASH; k++) plan_update(200, WAYS + k);
+    plan_settle();
+    for (int k = 0; k < STASH; k++) plan_keyed_commit(200, 8 + k, 'h100 + k, WAYS + k);
+    plan_settle();
+    plan_bucket(200);
+
+    // Way 3 stale by 5 ticks, with bit 3 clear in the tick, the stamp and
+    // the timeout, so that the aging sum needs every carry term
+    plan_add(DO_RESET);
+    plan_add(DO_TIMEOUT, 0, 'h0100);
+    plan_fill(50, 'h1000, 'h1000, 'h1000, 'h1000);
+    plan_tick('h1105);
+    plan_add(DO_AGING, 0, 1);
+    plan_events(4, 4000);
+    plan_add(DO_AGING, 0, 0);
+    plan_events(1, 10);
+    perform();
+    for (int w = 0; w < WAYS; w++)
+      if (!reported.exists(flow(50, w))) fail($sformatf("way %0d of bucket 50 did not expire 5 ticks past the timeout", w));
+  endtask
+
+  // Evictions against the aging sweep. Each stage checks the one before it
+  // and plans its own steps, so that the steps are performed from one place.
+  task automatic test_evict_sweep();
+    int layout_a[int];
+    int layout_b[int];
+    int targets[$];
+    int status_of[int];
+    int slot_of[int];
+    int outcomes[4];
+    int stage = 0;
+    int next;
+    int bucket;
+
+    while (stage >= 0) begin
+      case (stage)
+        // The victim's hit bit is cleared: of four hit ways, only the new
+        // flow expires at the next visit. The 12 flows of bucket 200 expire
+        // too.
+        0: begin
+          plan_add(DO_TIMEOUT, 0, 'h0100);
+          plan_tick('h1000);
+          plan_stash(200);
+          plan_fill(30, 'h1000, 'h1000, 'h1000, 'h1000);
+          for (int w = 0; w < WAYS; w++) plan_lookup(30, w);
+          plan_tick('h1100);
+          plan_insert(30, 4, STATUS_EVICTED, 0);
+          plan_settle();
+          plan_tick('h1300);
+          plan_add(DO_AGING, 0, 1);
+          plan_events(13, 8000);
+          plan_add(DO_IDLE, 0, 3000);
+          plan_add(DO_AGING, 0, 0);
+          plan_events(1, 10);
+        end
+
+        // A way past the timeout that the held sweep has not reached is
+        // evicted like any other and never reported
+        1: begin
+          if (!reported.exists(flow(30, 4)) || reported[flow(30, 4)] != 1)
+            fail("the flow installed by an eviction did not expire once");
+          for (int w = 1; w < WAYS; w++)
+            if (reported.exists(flow(30, w))) fail($sformatf("hit flow %0d of bucket 30 expired", w));
+          if (reported.size() != 13) fail($sformatf("%0d flows expired, expected 13", reported.size()));
+          plan_bucket(30);
+          plan_add(DO_RESET);
+          plan_add(DO_TIMEOUT, 0, 'h0100);
+          plan_tick('h1380);
+          plan_stash(200);
+          plan_fill(40, 'h1000, 'h1000, 'h1000, 'h1000);
+          plan_fill(41, 'h1000, 'h1380, 'h1380, 'h1380);
+          plan_settle();
+          plan_tick('h1400);
+          plan_add(DO_EXP_READY, 0, 0);
+          plan_add(DO_AGING, 0, 1);
+          plan_add(DO_EXP_WAIT, 0, 0, -1, 4000);
+          plan_add(DO_IDLE, 0, 2000);
+        end
+
+        2: begin
+          if (exp_valid !== 1'b1) fail("the sweep did not stop on bucket 40");
+          plan_insert(41, 4, STATUS_EVICTED, 0);
+          plan_settle();
+          plan_add(DO_EXP_READY, 0, 1);
+          plan_events(4, 8000);
+          plan_events(1, 4000);
+          plan_add(DO_AGING, 0, 0);
+          plan_events(1, 10);
+        end
+
+        // Inserts racing the sweep's visit of their bucket. In layout A way 0
+        // is the oldest and hit, and way 2 is past the timeout. In layout B
+        // way 0 is the oldest and hit, and no way is past the timeout.
+        3: begin
+          for (int w = 0; w < WAYS; w++)
+            if (!reported.exists(flow(40, w))) fail($sformatf("flow %0d of bucket 40 did not expire", w));
+          if (reported.size() != 4) fail($sformatf("%0d flows expired, expected the 4 of bucket 40", reported.size()));
+          plan_bucket(41);
+          plan_add(DO_RESET);
+          plan_add(DO_TIMEOUT, 0, 'h0800);
+          for (int j = 0; j < 48; j++) begin
+            layout_a[60 + 3 * j] = 1;
+            layout_a[61 + 3 * j] = 1;
+            if (j < 24) layout_a[62 + 3 * j] = 1;
+            else layout_b[62 + 3 * j] = 1;
+            targets.push_back(62 + 3 * j);
+          end
+          plan_tick('h1C00);
+          plan_stash(250);
+          plan_tick('h1000);
+          foreach (layout_a[b]) plan_insert(b, 0);
+          foreach (layout_b[b]) plan_insert(b, 0);
+          plan_tick('h1C00);
+          foreach (layout_a[b]) plan_insert(b, 1);
+          foreach (layout_b[b]) plan_insert(b, 1);
+          plan_tick('h1100);
+          foreach (layout_a[b]) plan_insert(b, 2);
+          plan_tick('h1900);
+          foreach (layout_b[b]) plan_insert(b, 2);
+          plan_tick('h1C00);
+          foreach (layout_a[b]) plan_insert(b, 3);
+          foreach (layout_b[b]) plan_insert(b, 3);
+          plan_settle();
+          foreach (layout_a[b]) plan_lookup(b, 0);
+          foreach (layout_b[b]) plan_lookup(b, 0);
+          plan_settle();
+          plan_tick('h2000);
+          plan_add(DO_AGING, 0, 1);
+        end
+
+        // When the sweep reports bucket b - 2, which has layout A, the bench
+        // inserts into bucket b after 0 to 5 cycles, so that the insert falls
+        // on either side of the visit of b. Buckets b - 2 and b - 1 take no
+        // insert, so the bench is never late from the insert before.
+        4: begin
+          next = 0;
+          for (int n = 0; n < 40000 && next < targets.size(); n++) begin
+            step();
+            while (events.size() > 0) begin
+              bucket = event_bucket(events[0]);
+              reported[event_id(events[0])] = reported.exists(event_id(events[0])) ? reported[event_id(events[0])] + 1 : 1;
+              retire_event(events.pop_front());
+              if (next < targets.size() && bucket + 2 == targets[next]) begin
+                idle(next % 6);
+                write(OP_INSERT, targets[next], 0, make_key(flow(targets[next], 8)), 12'(flow(targets[next], 8)), 1'b0);
+                idle(4);
+                status_of[targets[next]] = last_status;
+                slot_of[targets[next]] = last_slot;
+                next++;
+              end
+            end
+          end
+          if (next < targets.size()) fail($sformatf("the sweep did not reach bucket %0d", targets[next]));
+          plan_events(1000, 3000);
+          plan_add(DO_AGING, 0, 0);
+          plan_events(1, 10);
+          plan_settle();
+        end
+
+        // Either order is correct, and each has its own outcome
+        default: begin
+          foreach (targets[t]) begin
+            bucket = targets[t];
+            for (int k = 0; k < 2; k++) begin
+              lookup(bucket, make_key(flow(bucket, k == 0 ? 8 : 0)), 1'b0);
+              idle(4);
+              if (k == 0 && (!last_hit || last_slot != slot_of[bucket]))
+                fail($sformatf("new flow of bucket %0d not found in its slot", bucket));
+            end
+            if (reported.exists(flow(bucket, 8)) || reported.exists(flow(bucket, 0)))
+              fail($sformatf("bucket %0d: the new flow or way 0 expired", bucket));
+            if (layout_a.exists(bucket)) begin
+              if (!reported.exists(flow(bucket, 2)) || reported[flow(bucket, 2)] != 1)
+                fail($sformatf("way 2 of bucket %0d not reported once", bucket));
+              if (status_of[bucket] == STATUS_OK && slot_of[bucket] == 2 && last_hit) outcomes[0]++;
+              else if (status_of[bucket] == STATUS_EVICTED && slot_of[bucket] == 0 && !last_hit) outcomes[1]++;
+              else fail($sformatf("bucket %0d: insert status %0d slot %0d with way 0 %s", bucket, status_of[bucket],
+                                  slot_of[bucket], last_hit ? "kept" : "gone"));
+            end else begin
+              if (reported.exists(flow(bucket, 2))) fail($sformatf("way 2 of bucket %0d expired", bucket));
+              if (status_of[bucket] == STATUS_EVICTED && slot_of[bucket] == 2 && last_hit) outcomes[2]++;
+              else if (status_of[bucket] == STATUS_EVICTED && slot_of[bucket] == 0 && !last_hit) outcomes[3]++;
+              else fail($sformatf("bucket %0d: insert status %0d slot %0d with way 0 %s", bucket, status_of[bucket],
+                                  slot_of[bucket], last_hit ? "kept" : "gone"));
+            end
+          end
+          $display("race: layout A %0d after the visit, %0d before; layout B %0d after, %0d before",
+                   outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+          for (int k = 0; k < 4; k++)
+            if (outcomes[k] == 0) fail("an order of insert and visit was never met");
+          plan_settle();
+          stage = -2;
+        end
+      endcase
+      perform();
+      stage++;
+    end
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -875,6 +1434,8 @@
       "stash":   test_stash();
       "sweep":   test_sweep();
       "init":    test_init();
+      "evict":   test_evict();
+      "evict_sweep": test_evict_sweep();
       default:   fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/model/batzen_eco_cases.py
@@ -0,0 +1,148 @@
+#!/usr/bin/env python3
+# =============================================================================
+# batzen_eco_cases.py: generates the bench runs of the ECO revision
+# =============================================================================
+import os
+import sys
+
+from batzen_cases import distinct_queues, install
+from batzen_model import (MIGRATION_ENTRIES, MISS, REG_MIGRATION_IDLE,
+                          REG_TICK_PRESCALE, STASH_ENTRIES, WAYS,
+                          idle_maximum)
+from batzen_script import Lookup, Run, drain, insert, update, wait
+
+GENERATOR = "model/batzen_eco_cases.py"
+RUNS = ["evict"]
+
+# One tick every 4 cycles, so an age unit of 256 ticks is 1,024 cycles. A
+# step of 3,200 cycles puts at least three units between the stamps of two
+# phases, while the model counts exactly three.
+PRESCALE = 3
+STEP_CYCLES = 3200
+STEP_TICKS = 0x300
+
+
+# -----------------------------------------------------------------------------
+# evict
+# -----------------------------------------------------------------------------
+def build_evict():
+    run = Run("evict", seed=141)
+    rng = run.rng
+    model = run.model
+
+    # Every migrating flow is looked up again within 1,000 ticks,
+    # so none drains by the idle rule
+    idle = idle_maximum(PRESCALE)
+    run.start(extra=[run.write_register(REG_TICK_PRESCALE, PRESCALE),
+                     run.write_register(REG_MIGRATION_IDLE, idle)])
+    banks = range(4)
+
+    def step():
+        run.phase(ctl=[wait(STEP_CYCLES)], settle=8)
+        model.now_tick += STEP_TICKS
+
+    def ways_of(bank_index, bucket):
+        return [entry.key for entry in model.banks[bank_index].ways[bucket]]
+
+    buckets = rng.sample(range(256), 8)
+    crowded = dict(zip(banks, buckets[:4]))
+    target = dict(zip(banks, buckets[4:]))
+    queues = iter(distinct_queues(run, 160))
+
+    # Full stash in every bank, all of it in one bucket beside four ways
+    crowd = {n: [run.key(n, crowded[n]) for _ in range(WAYS + STASH_ENTRIES)]
+             for n in banks}
+    flows = [crowd[n][k] for k in range(WAYS + STASH_ENTRIES) for n in banks]
+    install(run, flows, [next(queues) for _ in flows])
+    step()
+
+    # Target ways stamped one step apart, way 0 the oldest
+    for _ in range(WAYS):
+        fresh = [run.key(n, target[n]) for n in banks]
+        install(run, fresh, [next(queues) for _ in fresh])
+        step()
+    resident = {n: ways_of(n, target[n]) for n in banks}
+
+    # The oldest ways migrate: none in bank 0, one to all four in the others
+    movers = [resident[n][w] for n in banks for w in range(WAYS)
+              if w < [0, 1, 2, 4][n]]
+    run.phase(writes=[update(k, next(queues)) for k in movers])
+    assert len(model.open_migrations()) == len(movers) <= MIGRATION_ENTRIES
+    step()
+
+    def evict_phase(newcomers):
+        """Inserts with lookups of every way of their buckets behind them."""
+        watched = []
+        for key in newcomers:
+            bank_index, bucket = model.hasher.place(key)
+            watched += [key] + ways_of(bank_index, bucket)
+        stream = [Lookup(k) for k in watched for _ in range(2)]
+        rng.shuffle(stream)
+        run.phase(lookups=stream,
+                  writes=[insert(k, next(queues)) for k in newcomers],
+                  lookup_start=1)
+        run.phase(lookups=[Lookup(k) for k in watched])
+
+    # First eviction: way 0, 1, 2 and FULL in banks 0 to 3, and way 0 of
+    # the crowded bucket of bank 0, whose stash entries are as old
+    first = [run.key(n, target[n]) for n in banks] + [run.key(0, crowded[0])]
+    before = {n: ways_of(n, target[n]) for n in banks}
+    evict_phase(first)
+    for n, way in zip(banks, [0, 1, 2, None]):
+        if way is None:
+            assert ways_of(n, target[n]) == before[n]
+            assert model.peek(first[n]) is MISS
+        else:
+            assert ways_of(n, target[n])[way] == first[n]
+            assert model.peek(before[n][way]) is MISS
+    assert ways_of(0, crowded[0])[0] == first[4]
+    step()
+
+    # Second eviction one step later takes the next oldest way, and the
+    # flow evicted first comes back into the one after it
+    second = [run.key(n, target[n]) for n in banks]
+    evict_phase(second + [before[0][0]])
+    assert ways_of(0, target[0]) == [first[0], second[0], before[0][0],
+                                     before[0][3]]
+    assert ways_of(1, target[1])[2] == second[1]
+    assert ways_of(2, target[2])[3] == second[2]
+    assert model.peek(second[3]) is MISS
+    step()
+
+    # Commits end the migrations of bank 3, whose oldest way then goes
+    ctl = []
+    for migration in model.open_migrations():
+        if migration.bank == 3:
+            index = migration.last_tag & 0xFFFF
+            ctl.append(drain(migration.old_queue, index))
+            assert model.drain_report(migration.old_queue, index)
+    run.phase(ctl=ctl + [wait(200)], settle=32)
+    third = [run.key(3, target[3])]
+    evict_phase(third)
+    assert ways_of(3, target[3])[0] == third[0]
+
+    everything = set(flows + first + second + third)
+    for n in banks:
+        everything.update(resident[n])
+    run.phase(lookups=[Lookup(k) for k in sorted(everything)])
+    run.finish()
+    return run
+
+
+BUILDERS = {
+    "evict": build_evict,
+}
+
+
+def main():
+    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/top"
+    names = sys.argv[2:] or RUNS
+    os.makedirs(folder, exist_ok=True)
+    for name in names:
+        run = BUILDERS[name]()
+        run.write_file(os.path.join(folder, name + ".hex"), GENERATOR)
+        print("%-12s %7d records" % (name, len(run.records)))
+
+
+if __name__ == "__main__":
+    main()
