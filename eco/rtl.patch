--- a/rtl/bank/batzen_bank_aging.sv
+++ b/rtl/bank/batzen_bank_aging.sv
@@ -21,6 +21,7 @@
   output logic [SLOTS-1:0]                  expire,
   output logic [SLOTS-1:0]                  first,
   output logic [SLOTS-1:0]                  second,
+  output logic [SLOTS-1:0]                  wrapped,
   output logic                              stay
 );
 
@@ -50,6 +51,7 @@
     assign total      = (TICK_BITS+2)'(save_sum) + (TICK_BITS+2)'({save_carry, 1'b1});
     assign no_wrap    = now_tick >= stamp[i];
     assign stale[i]   = total[TICK_BITS+1] | (~no_wrap & total[TICK_BITS]);
+    assign wrapped[i] = ~no_wrap;
 
     assign refresh[i]   = enable & valid[i] & hit[i];
     assign candidate[i] = enable & valid[i] & ~hit[i] & ~migrating[i] & stale[i];
--- a/rtl/bank/batzen_bank_decision.sv
+++ b/rtl/bank/batzen_bank_decision.sv
@@ -92,10 +92,10 @@
   (* keep *)
   logic                                   install_way;
 
-  // Install nets for the revision
-  // The eviction of the ECO revision re-drives these nets in the routed bank,
-  // so they are kept through synthesis with their own names. In the base
-  // they only repeat the free-way pick.
+  // Install nets
+  // They carry the first free way, or the victim when no way is free. The
+  // names are kept through synthesis, because the revision is made as a
+  // netlist edit of the routed base bank at these nets.
   (* keep *)
   logic [WAYS-1:0]                        install_mask;
   (* keep *)
@@ -103,6 +103,13 @@
   (* keep *)
   logic                                   stash_room;
 
+  logic [WAYS-1:0][WAYS-1:0]              chosen_over;
+  logic [WAYS-1:0]                        candidate;
+  logic [WAYS-1:0]                        victim;
+  logic [1:0]                             victim_way;
+  logic                                   any_candidate;
+  logic                                   evict;
+
   logic [QUEUE_BITS-1:0]                  hit_queue;
   logic [SLOT_BITS-1:0]                   hit_slot;
   logic                                   hit_migrating;
@@ -127,6 +134,10 @@
   logic [AGING_SLOTS-1:0]                 expire;
   logic [AGING_SLOTS-1:0]                 first;
   logic [AGING_SLOTS-1:0]                 second;
+  // The stash half is unused, because the stash is never evicted from.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [AGING_SLOTS-1:0]                 wrapped;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic                                   stay;
   logic                                   way_stay;
   logic                                   stash_stay;
@@ -280,10 +291,11 @@
 
   assign any_free    = ~&way_valid;
   assign free_way    = {first_free[2] | first_free[3], first_free[1] | first_free[3]};
-  assign install_way = ~found & any_free;
+  assign install_way = ~found & (any_free | evict);
 
-  assign install_mask  = first_free;
-  assign install_index = free_way;
+  // The victim joins the free-way pick in the last select of these nets
+  assign install_mask  = any_free ? first_free : victim;
+  assign install_index = any_free ? free_way : victim_way;
   assign stash_room    = stash_has_free;
 
   always_comb begin
@@ -298,6 +310,53 @@
   assign stash_install = active && s_request.op == OP_INSERT && !found && !any_free;
 
   // --------------------------------------------------------------------------
+  // Eviction victim
+  // --------------------------------------------------------------------------
+  // No age is formed by subtraction. A wrapped stamp is older than every
+  // stamp that has not wrapped, and within each group the smaller
+  // stamp[15:8] is older. The wrapped bits are the aging unit's own compares.
+  // Each pair compares its stamps in a tree of greater and at-least terms,
+  // three levels over the 8 bits, and meets its wrapped bits in the last
+  // select.
+  function automatic logic above(input logic [7:0] left, input logic [7:0] right);
+    logic [7:0] greater;
+    logic [7:0] at_least;
+    greater  = left & ~right;
+    at_least = left | ~right;
+    for (int width = 4; width >= 1; width = width / 2) begin
+      for (int j = 0; j < width; j++) begin
+        greater[j]  = greater[2*j+1] | (at_least[2*j+1] & greater[2*j]);
+        at_least[j] = greater[2*j+1] | (at_least[2*j+1] & at_least[2*j]);
+      end
+    end
+    return greater[0];
+  endfunction
+
+  // Ties go to the lower way
+  for (genvar i = 0; i < WAYS; i++) begin : g_pair_row
+    assign chosen_over[i][i] = 1'b1;
+    for (genvar j = i + 1; j < WAYS; j++) begin : g_pair
+      logic stamp_above;
+      logic upper_older;
+
+      assign stamp_above       = above(way_stamp[i][15:8], way_stamp[j][15:8]);
+      assign upper_older       = wrapped[i] ? (wrapped[j] & stamp_above) : (wrapped[j] | stamp_above);
+      assign chosen_over[i][j] = ~upper_older;
+      assign chosen_over[j][i] = upper_older;
+    end
+  end
+
+  assign candidate = ~way_migrating;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_victim
+    assign victim[w] = candidate[w] & (&(chosen_over[w] | ~candidate));
+  end
+
+  assign any_candidate = |candidate;
+  assign victim_way    = {victim[2] | victim[3], victim[1] | victim[3]};
+  assign evict         = ~any_free & ~stash_room & any_candidate;
+
+  // --------------------------------------------------------------------------
   // Hit fields
   // --------------------------------------------------------------------------
   // The hit fields are masked for a commit on the data side, so the late hit
@@ -341,6 +400,7 @@
     .expire       (expire[WAYS-1:0]),
     .first        (first[WAYS-1:0]),
     .second       (second[WAYS-1:0]),
+    .wrapped      (wrapped[WAYS-1:0]),
     .stay         (way_stay)
   );
 
@@ -359,6 +419,7 @@
     .expire       (expire[AGING_SLOTS-1:WAYS]),
     .first        (first[AGING_SLOTS-1:WAYS]),
     .second       (second[AGING_SLOTS-1:WAYS]),
+    .wrapped      (wrapped[AGING_SLOTS-1:WAYS]),
     .stay         (stash_stay)
   );
 
@@ -443,7 +504,7 @@
 
   // Response fields as the hit terms ORed with terms that the found bit
   // gates. A sweep visit gives no response, so its fields are left free.
-  assign insert_room  = any_free | stash_room;
+  assign insert_room  = any_free | stash_room | any_candidate;
   assign insert_slot  = (~any_free & stash_room) ? {1'b1, free_entry} : {2'b00, install_index};
   assign miss_queue   = {QUEUE_BITS{insert_op & insert_room}} & s_request.queue;
   assign miss_slot    = {SLOT_BITS{insert_op}} & insert_slot;
@@ -454,7 +515,9 @@
   assign next_queue     = hit_queue | ({QUEUE_BITS{~found}} & miss_queue) | commit_queue;
   assign next_slot      = hit_slot | ({SLOT_BITS{~found}} & miss_slot) | commit_slot;
   assign next_migrating = hit_migrating | (commit_op & commit_migrating);
-  assign next_status    = (insert_op & found) ? STATUS_DUPLICATE : ((insert_op & ~insert_room) ? STATUS_FULL : STATUS_OK);
+  // An eviction has room and no match, so the base terms give OK and
+  // STATUS_EVICTED (both bits set) is ORed over it.
+  assign next_status    = ((insert_op & found) ? STATUS_DUPLICATE : ((insert_op & ~insert_room) ? STATUS_FULL : STATUS_OK)) | ({2{insert_op & ~found & evict}} & STATUS_EVICTED);
 
   assign next_write    = {visit, s_request.bucket, next_key_write, install_index, request_row, next_state_row, next_time_row};
   assign next_response = {next_hit, next_queue, next_slot, next_migrating, next_status};
