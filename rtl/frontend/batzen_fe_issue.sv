// ============================================================================
// batzen_fe_issue.sv: lookup and write issue to the banks
// ============================================================================
module batzen_fe_issue
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              lookup_valid,
  input  logic                              lookup_disabled,
  input  logic [KEY_BITS-1:0]               lookup_key,
  input  logic [TAG_BITS-1:0]               lookup_tag,
  input  logic [HASH_BITS-1:0]              lookup_hash,
  input  logic [DEPTH-1:0]                  lookup_hits,
  output logic                              lookup_take,
  output logic [DEPTH-1:0]                  resolve_hits,
  input  logic [QUEUE_BITS-1:0]             resolve_queue,

  input  logic                              pending_valid,
  input  logic                              pending_op,
  input  logic [KEY_BITS-1:0]               pending_key,
  input  logic [QUEUE_BITS-1:0]             pending_queue,
  input  logic [HASH_BITS-1:0]              pending_hash,
  input  logic [BANKS-1:0]                  pending_starved,
  input  logic [BANKS-1:0]                  pending_consume,
  output logic                              pending_take,

  input  logic                              commit_valid,
  input  logic [HASH_BITS-1:0]              commit_hash,
  input  logic [SLOT_BITS-1:0]              commit_slot,
  input  logic [QUEUE_BITS-1:0]             commit_queue,
  input  logic [MIGRATION_BITS-1:0]         commit_entry,
  input  logic [BANKS-1:0]                  commit_starved,
  input  logic                              free_valid,
  input  logic [MIGRATION_BITS-1:0]         free_entry,
  output logic                              reserve,

  input  logic [BANKS-1:0]                  bank_ready,
  input  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_return,
  output logic [BANKS-1:0]                  bank_busy,
  output logic [BANKS-1:0]                  credit_ok_next,

  output logic                              issued_lookup_valid,
  output logic                              issued_lookup_disabled,
  output logic [HASH_BITS-1:0]              issued_lookup_hash,
  output logic [TAG_BITS-1:0]               issued_lookup_tag,
  output logic                              issued_lookup_match,
  output logic [QUEUE_BITS-1:0]             issued_lookup_match_queue,

  output logic                              issued_write_valid,
  output logic                              issued_write_drop,
  output logic [1:0]                        issued_write_op,
  output logic [HASH_BITS-1:0]              issued_write_hash,
  output logic [MIGRATION_BITS-1:0]         issued_write_entry,
  output logic [QUEUE_BITS-1:0]             issued_write_queue,

  output logic [BANKS-1:0]                  request_valid,
  output logic [BANKS-1:0][1:0]             request_op,
  output logic [BANKS-1:0][BUCKET_BITS-1:0] request_bucket,
  output logic [BANKS-1:0][SLOT_BITS-1:0]   request_slot,
  output logic [BANKS-1:0][KEY_BITS-1:0]    request_key,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]  request_queue
);

  // --------------------------------------------------------------------------
  // Lookup head register
  // --------------------------------------------------------------------------
  logic                  head_valid;
  logic [BANKS-1:0]      head_target;
  logic                  head_disabled;
  logic [KEY_BITS-1:0]   head_key;
  logic [TAG_BITS-1:0]   head_tag;
  logic [HASH_BITS-1:0]  head_hash;
  logic [DEPTH-1:0]      head_hits;
  logic                  head_resolved;
  logic [QUEUE_BITS-1:0] head_match_queue;
  logic [QUEUE_BITS-1:0] match_queue;
  logic [BANKS-1:0]      hold;
  logic                  head_go;

  // A write that has waited too long for its bank holds lookups to that bank
  assign hold        = pending_starved | commit_starved;
  assign head_go     = head_valid && !(|(head_target & hold));
  assign bank_busy   = head_target & ~hold;
  assign lookup_take = !head_valid || head_go;

  // Pending hits resolve in the head cycle and are kept while the head waits
  assign resolve_hits = head_hits;
  assign match_queue  = head_resolved ? head_match_queue : resolve_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_target   <= '0;
      head_resolved <= 1'b0;
    end else if (lookup_take) begin
      head_valid    <= lookup_valid;
      head_target   <= lookup_valid && !lookup_disabled ? BANKS'(1) << lookup_hash[HASH_BITS-1 -: BANK_BITS] : '0;
      head_resolved <= 1'b0;
    end else begin
      head_resolved <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take && lookup_valid) begin
      head_disabled <= lookup_disabled;
      head_key      <= lookup_key;
      head_tag      <= lookup_tag;
      head_hash     <= lookup_hash;
      head_hits     <= lookup_hits;
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_take) begin
      head_match_queue <= match_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Write choice
  // --------------------------------------------------------------------------
  // Commits take fixed priority over pending entries. At most eight can wait
  // and each needs a drain first, so they cannot starve the buffer.
  logic                  pending_update;
  logic                  write_valid;
  logic                  write_drop;
  logic [1:0]            write_op;
  logic [HASH_BITS-1:0]  write_hash;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [BANKS-1:0]      write_bank;
  logic [BANKS-1:0]      consume;

  assign pending_take   = pending_valid && !commit_valid;
  assign pending_update = pending_op == INS_OP_UPDATE;
  assign write_drop     = pending_take && pending_update && !free_valid;
  assign reserve        = pending_take && pending_update && free_valid;
  assign write_valid    = commit_valid || pending_valid;

  always_comb begin
    if (commit_valid) begin
      write_op    = OP_COMMIT;
      write_hash  = commit_hash;
      write_slot  = commit_slot;
      write_queue = commit_queue;
    end else begin
      write_op    = pending_update ? OP_UPDATE : OP_INSERT;
      write_hash  = pending_hash;
      write_slot  = '0;
      write_queue = pending_queue;
    end
  end

  assign write_bank = write_valid && !write_drop ? BANKS'(1) << write_hash[HASH_BITS-1 -: BANK_BITS] : '0;
  assign consume    = commit_valid ? BANKS'(1) << commit_hash[HASH_BITS-1 -: BANK_BITS] : pending_consume;

  // --------------------------------------------------------------------------
  // Write credits
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;

  for (genvar b = 0; b < BANKS; b++) begin : gen_credit
    logic [CREDIT_BITS:0] available;

    assign available         = (CREDIT_BITS + 1)'(credit[b]) + (CREDIT_BITS + 1)'(bank_ready[b] ? credit_return[b] : '0);
    assign credit_ok_next[b] = bank_ready[b] && (consume[b] ? available >= 2 : available != 0);

    // A bank that is not ready is in reset or its init sweep, so its write
    // buffer is empty and every credit is home.
    always_ff @(posedge clk) begin
      if (!rst_n || !bank_ready[b]) begin
        credit[b] <= CREDIT_BITS'(CREDITS);
      end else begin
        credit[b] <= CREDIT_BITS'(available - (CREDIT_BITS + 1)'(consume[b]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank request registers
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : gen_request
    logic                   load;
    logic                   gated_clk;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS-1:0]   slot;
    logic [KEY_BITS-1:0]    key;
    logic [QUEUE_BITS-1:0]  queue;

    assign load = bank_busy[b] || write_bank[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[b] <= 1'b0;
        request_op[b]    <= OP_LOOKUP;
      end else begin
        request_valid[b] <= load;
        request_op[b]    <= write_bank[b] ? write_op : OP_LOOKUP;
      end
    end

    batzen_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (bank_busy[b]) begin
        bucket <= head_hash[BUCKET_BITS-1:0];
        slot   <= '0;
        key    <= head_key;
        queue  <= '0;
      end else begin
        bucket <= write_hash[BUCKET_BITS-1:0];
        slot   <= write_slot;
        key    <= pending_key;
        queue  <= write_queue;
      end
    end

    assign request_bucket[b] = bucket;
    assign request_slot[b]   = slot;
    assign request_key[b]    = key;
    assign request_queue[b]  = queue;
  end

  // --------------------------------------------------------------------------
  // Issued operations
  // --------------------------------------------------------------------------
  assign issued_lookup_valid       = head_go;
  assign issued_lookup_disabled    = head_disabled;
  assign issued_lookup_hash        = head_hash;
  assign issued_lookup_tag         = head_tag;
  assign issued_lookup_match       = |head_hits;
  assign issued_lookup_match_queue = match_queue;

  assign issued_write_valid = write_valid;
  assign issued_write_drop  = write_drop;
  assign issued_write_op    = write_op;
  assign issued_write_hash  = write_hash;
  assign issued_write_entry = commit_valid ? commit_entry : free_entry;
  assign issued_write_queue = write_queue;

endmodule
