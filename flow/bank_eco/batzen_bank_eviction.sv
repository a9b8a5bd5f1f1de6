// ============================================================================
// batzen_bank_eviction.sv: eviction pick inserted into the routed bank
// ============================================================================
module batzen_bank_eviction (
  input  logic [3:0]      first_free,
  input  logic [1:0]      free_way,
  input  logic            any_free,
  input  logic            stash_room,
  input  logic            found,
  input  logic            insert_op,
  input  logic            request_valid_n,
  input  logic            request_sweep_n,
  input  logic            respond,
  input  logic [3:0]      way_migrating,
  input  logic [3:0]      no_wrap,
  input  logic [3:0][7:0] stamp_high,

  input  logic            base_install_way,
  input  logic            base_insert_room,
  input  logic            base_queue_select,
  input  logic [1:0]      base_status,
  input  logic [1:0]      base_slot,
  input  logic            base_post,
  input  logic            base_credit,
  input  logic [2:0]      base_hit_mask,

  output logic [3:0]      install_mask,
  output logic [1:0]      install_index,
  output logic            install_way,
  output logic            insert_room,
  output logic            queue_select,
  output logic [1:0]      status,
  output logic [1:0]      slot,
  output logic            post,
  output logic            credit,
  output logic [2:0]      hit_mask
);

  logic [5:0]      above;
  logic [3:0]      wrapped;
  logic [3:0]      candidate;
  logic [3:0][3:0] chosen_over;
  logic [3:0]      victim;
  logic [1:0]      victim_way;
  logic            any_candidate;
  logic            evict;
  logic            evict_insert;
  logic            evict_post;
  logic            visit;

  // ------------------------------------------------------------------------
  // Pairwise age order
  // ------------------------------------------------------------------------
  // The wrap bits come from the aging unit's 16-bit compares and arrive
  // after the stamp compares, so each pair meets its wrap bits in its last
  // select. The upper way of a pair is older when it alone has wrapped, or
  // when both or neither have and its stamp is smaller.
  batzen_bank_age_order u_age_order (
    .stamp_high (stamp_high),
    .above      (above)
  );

  assign wrapped   = ~no_wrap;
  assign candidate = ~way_migrating;

  for (genvar i = 0; i < 4; i++) begin : g_row
    assign chosen_over[i][i] = 1'b1;
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      localparam int PAIR = (i == 0) ? j - 1 : i + j;
      logic upper_older;

      assign upper_older       = wrapped[i] ? (wrapped[j] & above[PAIR]) : (wrapped[j] | above[PAIR]);
      assign chosen_over[i][j] = ~upper_older;
      assign chosen_over[j][i] = upper_older;
    end
  end

  // ------------------------------------------------------------------------
  // Victim
  // ------------------------------------------------------------------------
  for (genvar w = 0; w < 4; w++) begin : g_victim
    assign victim[w] = candidate[w] & (&(chosen_over[w] | ~candidate));
  end

  assign victim_way    = {victim[2] | victim[3], victim[1] | victim[3]};
  assign any_candidate = |candidate;
  assign evict         = ~any_free & ~stash_room & any_candidate;
  assign evict_insert  = insert_op & ~found & evict;

  // respond is the decision's own active & reset_n, the term that gates the
  // registers with a reset.
  assign evict_post = respond & evict_insert;
  assign visit      = ~request_valid_n & ~request_sweep_n;

  // ------------------------------------------------------------------------
  // Install nets
  // ------------------------------------------------------------------------
  assign install_mask  = any_free ? first_free : victim;
  assign install_index = any_free ? free_way : victim_way;
  assign install_way   = base_install_way | (~found & evict);
  assign insert_room   = base_insert_room | any_candidate;

  // ------------------------------------------------------------------------
  // Terms that the base forms without the install nets
  // ------------------------------------------------------------------------
  // An eviction finds every way valid and the slot, post, credit and hit
  // mask of a dropped insert, so each term only adds the victim to the base
  // value. The queue-field select of way 1's state word is the same select
  // as install_mask[1] in the changed RTL.
  assign queue_select = base_queue_select | (~visit & insert_op & ~any_free & victim[1]);
  assign status       = base_status | {2{evict_insert}};
  assign slot         = base_slot | ({2{evict_insert}} & victim_way);
  assign post         = base_post | evict_post;
  assign credit       = base_credit & ~evict_post;
  assign hit_mask     = base_hit_mask | ({3{evict_post}} & victim[2:0]);

endmodule
