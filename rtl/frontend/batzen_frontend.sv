// ============================================================================
// batzen_frontend.sv: lookup and insert front end of the flow table
// ============================================================================
module batzen_frontend
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
#(
  parameter int PENDING_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   lkp_valid,
  output logic                   lkp_ready,
  input  logic [KEY_BITS-1:0]    lkp_key,
  input  logic [TAG_BITS-1:0]    lkp_tag,

  input  logic                   ins_valid,
  output logic                   ins_ready,
  input  logic                   ins_op,
  input  logic [KEY_BITS-1:0]    ins_key,
  input  logic [QUEUE_BITS-1:0]  ins_queue,

  output logic                   dec_valid,
  output logic                   dec_miss,
  output logic [QUEUE_BITS-1:0]  dec_queue,
  output logic [TAG_BITS-1:0]    dec_tag,

  input  logic                   drn_valid,
  input  logic [QUEUE_BITS-1:0]  drn_queue,
  input  logic [TAG_BITS-1:0]    drn_index,

  input  logic                   cfg_enable,
  input  logic [SECRET_BITS-1:0] cfg_secret,
  input  logic [TICK_BITS-1:0]   cfg_migration_idle,
  input  logic [TICK_BITS-1:0]   now_tick,

  output logic                   evt_lookup,
  output logic                   evt_hit,
  output logic                   evt_insert,
  output logic                   evt_installed,
  output logic                   evt_duplicate,
  output logic                   evt_full,
  output logic                   evt_evicted,
  output logic                   evt_update,
  output logic                   evt_update_miss,
  output logic                   evt_update_drop,
  output logic                   evt_commit,
  output logic                   evt_drain_report,
  output logic                   evt_drain_idle,

  output logic                   b0_req_valid,
  output logic [1:0]             b0_req_op,
  output logic [BUCKET_BITS-1:0] b0_req_bucket,
  output logic [SLOT_BITS-1:0]   b0_req_slot,
  output logic [KEY_BITS-1:0]    b0_req_key,
  output logic [QUEUE_BITS-1:0]  b0_req_queue,
  input  logic                   b0_rsp_valid,
  input  logic                   b0_rsp_hit,
  input  logic [QUEUE_BITS-1:0]  b0_rsp_queue,
  input  logic [SLOT_BITS-1:0]   b0_rsp_slot,
  input  logic                   b0_rsp_migrating,
  input  logic [1:0]             b0_rsp_status,
  input  logic [1:0]             b0_rsp_credit,
  input  logic                   b0_bank_ready,
  output logic                   b1_req_valid,
  output logic [1:0]             b1_req_op,
  output logic [BUCKET_BITS-1:0] b1_req_bucket,
  output logic [SLOT_BITS-1:0]   b1_req_slot,
  output logic [KEY_BITS-1:0]    b1_req_key,
  output logic [QUEUE_BITS-1:0]  b1_req_queue,
  input  logic                   b1_rsp_valid,
  input  logic                   b1_rsp_hit,
  input  logic [QUEUE_BITS-1:0]  b1_rsp_queue,
  input  logic [SLOT_BITS-1:0]   b1_rsp_slot,
  input  logic                   b1_rsp_migrating,
  input  logic [1:0]             b1_rsp_status,
  input  logic [1:0]             b1_rsp_credit,
  input  logic                   b1_bank_ready,
  output logic                   b2_req_valid,
  output logic [1:0]             b2_req_op,
  output logic [BUCKET_BITS-1:0] b2_req_bucket,
  output logic [SLOT_BITS-1:0]   b2_req_slot,
  output logic [KEY_BITS-1:0]    b2_req_key,
  output logic [QUEUE_BITS-1:0]  b2_req_queue,
  input  logic                   b2_rsp_valid,
  input  logic                   b2_rsp_hit,
  input  logic [QUEUE_BITS-1:0]  b2_rsp_queue,
  input  logic [SLOT_BITS-1:0]   b2_rsp_slot,
  input  logic                   b2_rsp_migrating,
  input  logic [1:0]             b2_rsp_status,
  input  logic [1:0]             b2_rsp_credit,
  input  logic                   b2_bank_ready,
  output logic                   b3_req_valid,
  output logic [1:0]             b3_req_op,
  output logic [BUCKET_BITS-1:0] b3_req_bucket,
  output logic [SLOT_BITS-1:0]   b3_req_slot,
  output logic [KEY_BITS-1:0]    b3_req_key,
  output logic [QUEUE_BITS-1:0]  b3_req_queue,
  input  logic                   b3_rsp_valid,
  input  logic                   b3_rsp_hit,
  input  logic [QUEUE_BITS-1:0]  b3_rsp_queue,
  input  logic [SLOT_BITS-1:0]   b3_rsp_slot,
  input  logic                   b3_rsp_migrating,
  input  logic [1:0]             b3_rsp_status,
  input  logic [1:0]             b3_rsp_credit,
  input  logic                   b3_bank_ready
);

  // --------------------------------------------------------------------------
  // Reset, configuration and drain pin registers
  // --------------------------------------------------------------------------
  logic                   reset_n;
  logic                   enable;
  logic [SECRET_BITS-1:0] secret;
  logic [TICK_BITS-1:0]   idle_limit;
  logic [TICK_BITS-1:0]   tick;
  logic                   drain_valid;
  logic [QUEUE_BITS-1:0]  drain_queue;
  logic [TAG_BITS-1:0]    drain_index;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    enable      <= cfg_enable;
    secret      <= cfg_secret;
    idle_limit  <= cfg_migration_idle;
    tick        <= now_tick;
    drain_valid <= drn_valid;
    drain_queue <= drn_queue;
    drain_index <= drn_index;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Bank buses
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                  request_valid;
  logic [BANKS-1:0][1:0]             request_op;
  logic [BANKS-1:0][BUCKET_BITS-1:0] request_bucket;
  logic [BANKS-1:0][SLOT_BITS-1:0]   request_slot;
  logic [BANKS-1:0][KEY_BITS-1:0]    request_key;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  request_queue;
  logic [BANKS-1:0]                  response_valid;
  logic [BANKS-1:0]                  response_hit;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  response_queue;
  logic [BANKS-1:0][SLOT_BITS-1:0]   response_slot;
  logic [BANKS-1:0]                  response_migrating;
  logic [BANKS-1:0][1:0]             response_status;
  logic [BANKS-1:0][CREDIT_BITS-1:0] response_credit;
  logic [BANKS-1:0]                  response_bank_ready;

  assign b0_req_valid  = request_valid[0];
  assign b0_req_op     = request_op[0];
  assign b0_req_bucket = request_bucket[0];
  assign b0_req_slot   = request_slot[0];
  assign b0_req_key    = request_key[0];
  assign b0_req_queue  = request_queue[0];
  assign b1_req_valid  = request_valid[1];
  assign b1_req_op     = request_op[1];
  assign b1_req_bucket = request_bucket[1];
  assign b1_req_slot   = request_slot[1];
  assign b1_req_key    = request_key[1];
  assign b1_req_queue  = request_queue[1];
  assign b2_req_valid  = request_valid[2];
  assign b2_req_op     = request_op[2];
  assign b2_req_bucket = request_bucket[2];
  assign b2_req_slot   = request_slot[2];
  assign b2_req_key    = request_key[2];
  assign b2_req_queue  = request_queue[2];
  assign b3_req_valid  = request_valid[3];
  assign b3_req_op     = request_op[3];
  assign b3_req_bucket = request_bucket[3];
  assign b3_req_slot   = request_slot[3];
  assign b3_req_key    = request_key[3];
  assign b3_req_queue  = request_queue[3];

  assign response_valid      = {b3_rsp_valid, b2_rsp_valid, b1_rsp_valid, b0_rsp_valid};
  assign response_hit        = {b3_rsp_hit, b2_rsp_hit, b1_rsp_hit, b0_rsp_hit};
  assign response_migrating  = {b3_rsp_migrating, b2_rsp_migrating, b1_rsp_migrating, b0_rsp_migrating};
  assign response_bank_ready = {b3_bank_ready, b2_bank_ready, b1_bank_ready, b0_bank_ready};
  assign response_queue      = {b3_rsp_queue, b2_rsp_queue, b1_rsp_queue, b0_rsp_queue};
  assign response_slot       = {b3_rsp_slot, b2_rsp_slot, b1_rsp_slot, b0_rsp_slot};
  assign response_status     = {b3_rsp_status, b2_rsp_status, b1_rsp_status, b0_rsp_status};
  assign response_credit     = {b3_rsp_credit, b2_rsp_credit, b1_rsp_credit, b0_rsp_credit};

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------
  localparam int COUNT_BITS = $clog2(PENDING_DEPTH + 1);

  logic                  lookup_valid;
  logic [KEY_BITS-1:0]   lookup_key;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic                  lookup_take;
  logic                  insert_valid;
  logic                  insert_op;
  logic [KEY_BITS-1:0]   insert_key;
  logic [QUEUE_BITS-1:0] insert_queue;
  logic [COUNT_BITS-1:0] occupancy;
  logic [BANKS-1:0]      bank_ready;

  batzen_fe_intake #(
    .DEPTH (PENDING_DEPTH)
  ) u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .banks_ready  (&bank_ready),
    .lkp_valid    (lkp_valid),
    .lkp_ready    (lkp_ready),
    .lkp_key      (lkp_key),
    .lkp_tag      (lkp_tag),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_op       (ins_op),
    .ins_key      (ins_key),
    .ins_queue    (ins_queue),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .lookup_tag   (lookup_tag),
    .lookup_take  (lookup_take),
    .insert_valid (insert_valid),
    .insert_op    (insert_op),
    .insert_key   (insert_key),
    .insert_queue (insert_queue),
    .occupancy    (occupancy),
    .evt_insert   (evt_insert),
    .evt_update   (evt_update)
  );

  // --------------------------------------------------------------------------
  // Hash units
  // --------------------------------------------------------------------------
  logic [HASH_BITS-1:0] lookup_hash;
  logic [HASH_BITS-1:0] insert_hash;

  batzen_toeplitz u_lookup_hash (
    .key    (lookup_key),
    .secret (secret),
    .hash   (lookup_hash)
  );

  batzen_toeplitz u_insert_hash (
    .key    (insert_key),
    .secret (secret),
    .hash   (insert_hash)
  );

  // --------------------------------------------------------------------------
  // Pending inserts
  // --------------------------------------------------------------------------
  logic [PENDING_DEPTH-1:0] search_hits;
  logic [PENDING_DEPTH-1:0] resolve_hits;
  logic [QUEUE_BITS-1:0]    resolve_queue;
  logic [BANKS-1:0]         pending_consume;
  logic [BANKS-1:0]         bank_busy;
  logic [BANKS-1:0]         credit_ok_next;
  logic                     pending_take;
  logic                     pending_valid;
  logic                     pending_op;
  logic [KEY_BITS-1:0]      pending_key;
  logic [QUEUE_BITS-1:0]    pending_queue;
  logic [HASH_BITS-1:0]     pending_hash;
  logic [BANKS-1:0]         pending_starved;
  logic                     free_valid;

  batzen_fe_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .insert_valid   (insert_valid),
    .insert_op      (insert_op),
    .insert_key     (insert_key),
    .insert_queue   (insert_queue),
    .insert_hash    (insert_hash),
    .occupancy      (occupancy),
    .search_key     (lookup_key),
    .search_hits    (search_hits),
    .resolve_hits   (resolve_hits),
    .resolve_queue  (resolve_queue),
    .bank_busy      (bank_busy),
    .credit_ok_next (credit_ok_next),
    .free_valid     (free_valid),
    .issue_take     (pending_take),
    .issue_consume  (pending_consume),
    .issue_valid    (pending_valid),
    .issue_op       (pending_op),
    .issue_key      (pending_key),
    .issue_queue    (pending_queue),
    .issue_hash     (pending_hash),
    .starved_banks  (pending_starved)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic                              commit_valid;
  logic [HASH_BITS-1:0]              commit_hash;
  logic [SLOT_BITS-1:0]              commit_slot;
  logic [QUEUE_BITS-1:0]             commit_queue;
  logic [MIGRATION_BITS-1:0]         commit_entry;
  logic [BANKS-1:0]                  commit_starved;
  logic [MIGRATION_BITS-1:0]         free_entry;
  logic                              reserve;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_return;

  logic                      issued_lookup_valid;
  logic                      issued_lookup_disabled;
  logic [HASH_BITS-1:0]      issued_lookup_hash;
  logic [TAG_BITS-1:0]       issued_lookup_tag;
  logic                      issued_lookup_match;
  logic [QUEUE_BITS-1:0]     issued_lookup_match_queue;
  logic                      issued_write_valid;
  logic                      issued_write_drop;
  logic [1:0]                issued_write_op;
  logic [HASH_BITS-1:0]      issued_write_hash;
  logic [MIGRATION_BITS-1:0] issued_write_entry;
  logic [QUEUE_BITS-1:0]     issued_write_queue;

  batzen_fe_issue #(
    .DEPTH (PENDING_DEPTH)
  ) u_issue (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .scan_en                   (scan_en),
    .lookup_valid              (lookup_valid),
    .lookup_disabled           (!enable),
    .lookup_key                (lookup_key),
    .lookup_tag                (lookup_tag),
    .lookup_hash               (lookup_hash),
    .lookup_hits               (search_hits),
    .lookup_take               (lookup_take),
    .resolve_hits              (resolve_hits),
    .resolve_queue             (resolve_queue),
    .pending_valid             (pending_valid),
    .pending_op                (pending_op),
    .pending_key               (pending_key),
    .pending_queue             (pending_queue),
    .pending_hash              (pending_hash),
    .pending_starved           (pending_starved),
    .pending_consume           (pending_consume),
    .pending_take              (pending_take),
    .commit_valid              (commit_valid),
    .commit_hash               (commit_hash),
    .commit_slot               (commit_slot),
    .commit_queue              (commit_queue),
    .commit_entry              (commit_entry),
    .commit_starved            (commit_starved),
    .free_valid                (free_valid),
    .free_entry                (free_entry),
    .reserve                   (reserve),
    .bank_ready                (bank_ready),
    .credit_return             (credit_return),
    .bank_busy                 (bank_busy),
    .credit_ok_next            (credit_ok_next),
    .issued_lookup_valid       (issued_lookup_valid),
    .issued_lookup_disabled    (issued_lookup_disabled),
    .issued_lookup_hash        (issued_lookup_hash),
    .issued_lookup_tag         (issued_lookup_tag),
    .issued_lookup_match       (issued_lookup_match),
    .issued_lookup_match_queue (issued_lookup_match_queue),
    .issued_write_valid        (issued_write_valid),
    .issued_write_drop         (issued_write_drop),
    .issued_write_op           (issued_write_op),
    .issued_write_hash         (issued_write_hash),
    .issued_write_entry        (issued_write_entry),
    .issued_write_queue        (issued_write_queue),
    .request_valid             (request_valid),
    .request_op                (request_op),
    .request_bucket            (request_bucket),
    .request_slot              (request_slot),
    .request_key               (request_key),
    .request_queue             (request_queue)
  );

  // --------------------------------------------------------------------------
  // In-flight operations
  // --------------------------------------------------------------------------
  logic                      lookup_result_valid;
  logic                      lookup_result_disabled;
  logic                      lookup_result_hit;
  logic [QUEUE_BITS-1:0]     lookup_result_queue;
  logic [SLOT_BITS-1:0]      lookup_result_slot;
  logic [HASH_BITS-1:0]      lookup_result_hash;
  logic [TAG_BITS-1:0]       lookup_result_tag;
  logic                      lookup_result_match;
  logic [QUEUE_BITS-1:0]     lookup_result_match_queue;
  logic                      write_result_valid;
  logic                      write_result_drop;
  logic [1:0]                write_result_op;
  logic [HASH_BITS-1:0]      write_result_hash;
  logic [MIGRATION_BITS-1:0] write_result_entry;
  logic [QUEUE_BITS-1:0]     write_result_queue;
  logic                      write_result_hit;
  logic [QUEUE_BITS-1:0]     write_result_response_queue;
  logic [SLOT_BITS-1:0]      write_result_slot;
  logic                      write_result_migrating;
  logic [1:0]                write_result_status;

  batzen_fe_inflight u_inflight (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .issued_lookup_valid       (issued_lookup_valid),
    .issued_lookup_disabled    (issued_lookup_disabled),
    .issued_lookup_hash        (issued_lookup_hash),
    .issued_lookup_tag         (issued_lookup_tag),
    .issued_lookup_match       (issued_lookup_match),
    .issued_lookup_match_queue (issued_lookup_match_queue),
    .issued_write_valid        (issued_write_valid),
    .issued_write_drop         (issued_write_drop),
    .issued_write_op           (issued_write_op),
    .issued_write_hash         (issued_write_hash),
    .issued_write_entry        (issued_write_entry),
    .issued_write_queue        (issued_write_queue),
    .response_valid            (response_valid),
    .response_hit              (response_hit),
    .response_queue            (response_queue),
    .response_slot             (response_slot),
    .response_migrating        (response_migrating),
    .response_status           (response_status),
    .response_credit           (response_credit),
    .response_bank_ready       (response_bank_ready),
    .bank_ready                (bank_ready),
    .credit_return             (credit_return),
    .lookup_valid              (lookup_result_valid),
    .lookup_disabled           (lookup_result_disabled),
    .lookup_hit                (lookup_result_hit),
    .lookup_queue              (lookup_result_queue),
    .lookup_slot               (lookup_result_slot),
    .lookup_hash               (lookup_result_hash),
    .lookup_tag                (lookup_result_tag),
    .lookup_match              (lookup_result_match),
    .lookup_match_queue        (lookup_result_match_queue),
    .write_valid               (write_result_valid),
    .write_drop                (write_result_drop),
    .write_op                  (write_result_op),
    .write_hash                (write_result_hash),
    .write_entry               (write_result_entry),
    .write_queue               (write_result_queue),
    .write_hit                 (write_result_hit),
    .write_response_queue      (write_result_response_queue),
    .write_slot                (write_result_slot),
    .write_migrating           (write_result_migrating),
    .write_status              (write_result_status)
  );

  // --------------------------------------------------------------------------
  // Migration table
  // --------------------------------------------------------------------------
  logic                     lookup_use_new;
  logic [QUEUE_BITS-1:0]    lookup_new_queue;
  logic [SEQUENCE_BITS-1:0] lookup_sequence;
  logic [SEQUENCE_BITS-1:0] newest_sequence;
  logic                     event_update_miss;
  logic                     event_update_drop;
  logic                     event_commit;
  logic                     event_drain_report;
  logic                     event_drain_idle;

  batzen_fe_migration u_migration (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .reserve              (reserve),
    .bank_busy            (bank_busy),
    .credit_ok_next       (credit_ok_next),
    .commit_take          (commit_valid),
    .commit_valid         (commit_valid),
    .commit_hash          (commit_hash),
    .commit_slot          (commit_slot),
    .commit_queue         (commit_queue),
    .commit_entry         (commit_entry),
    .commit_starved       (commit_starved),
    .write_valid          (write_result_valid),
    .write_drop           (write_result_drop),
    .write_op             (write_result_op),
    .write_hash           (write_result_hash),
    .write_entry          (write_result_entry),
    .write_queue          (write_result_queue),
    .write_hit            (write_result_hit),
    .write_response_queue (write_result_response_queue),
    .write_slot           (write_result_slot),
    .write_migrating      (write_result_migrating),
    .lookup_hit           (lookup_result_hit),
    .lookup_hash          (lookup_result_hash),
    .lookup_slot          (lookup_result_slot),
    .lookup_sequence      (lookup_sequence),
    .newest_sequence      (newest_sequence),
    .lookup_use_new       (lookup_use_new),
    .lookup_new_queue     (lookup_new_queue),
    .drain_valid          (drain_valid),
    .drain_queue          (drain_queue),
    .drain_index          (drain_index),
    .now_tick             (tick),
    .idle_limit           (idle_limit),
    .event_update_miss    (event_update_miss),
    .event_update_drop    (event_update_drop),
    .event_commit         (event_commit),
    .event_drain_report   (event_drain_report),
    .event_drain_idle     (event_drain_idle)
  );

  // --------------------------------------------------------------------------
  // Decision merge
  // --------------------------------------------------------------------------
  batzen_fe_decision u_decision (
    .clk                (clk),
    .rst_n              (reset_n),
    .lookup_valid       (lookup_result_valid),
    .lookup_hit         (lookup_result_hit),
    .lookup_queue       (lookup_result_queue),
    .lookup_tag         (lookup_result_tag),
    .lookup_match       (lookup_result_match),
    .lookup_match_queue (lookup_result_match_queue),
    .lookup_disabled    (lookup_result_disabled),
    .lookup_use_new     (lookup_use_new),
    .lookup_new_queue   (lookup_new_queue),
    .lookup_sequence    (lookup_sequence),
    .newest_sequence    (newest_sequence),
    .write_valid        (write_result_valid),
    .write_drop         (write_result_drop),
    .write_op           (write_result_op),
    .write_status       (write_result_status),
    .event_update_miss  (event_update_miss),
    .event_update_drop  (event_update_drop),
    .event_commit       (event_commit),
    .event_drain_report (event_drain_report),
    .event_drain_idle   (event_drain_idle),
    .dec_valid          (dec_valid),
    .dec_miss           (dec_miss),
    .dec_queue          (dec_queue),
    .dec_tag            (dec_tag),
    .evt_lookup         (evt_lookup),
    .evt_hit            (evt_hit),
    .evt_installed      (evt_installed),
    .evt_duplicate      (evt_duplicate),
    .evt_full           (evt_full),
    .evt_evicted        (evt_evicted),
    .evt_update_miss    (evt_update_miss),
    .evt_update_drop    (evt_update_drop),
    .evt_commit         (evt_commit),
    .evt_drain_report   (evt_drain_report),
    .evt_drain_idle     (evt_drain_idle)
  );

endmodule
