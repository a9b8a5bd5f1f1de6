// ============================================================================
// batzen_fe_pending.sv: pending-insert buffer with age order
// ============================================================================
module batzen_fe_pending
  import batzen_pkg::*;
  import batzen_fe_pkg::*;
#(
  parameter int DEPTH      = 16,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  insert_valid,
  input  logic                  insert_op,
  input  logic [KEY_BITS-1:0]   insert_key,
  input  logic [QUEUE_BITS-1:0] insert_queue,
  input  logic [HASH_BITS-1:0]  insert_hash,
  output logic [COUNT_BITS-1:0] occupancy,

  input  logic [KEY_BITS-1:0]   search_key,
  output logic [DEPTH-1:0]      search_hits,
  input  logic [DEPTH-1:0]      resolve_hits,
  output logic [QUEUE_BITS-1:0] resolve_queue,

  input  logic [BANKS-1:0]      bank_busy,
  input  logic [BANKS-1:0]      credit_ok_next,
  input  logic                  free_valid,
  input  logic                  issue_take,
  output logic [BANKS-1:0]      issue_consume,
  output logic                  issue_valid,
  output logic                  issue_op,
  output logic [KEY_BITS-1:0]   issue_key,
  output logic [QUEUE_BITS-1:0] issue_queue,
  output logic [HASH_BITS-1:0]  issue_hash,
  output logic [BANKS-1:0]      starved_banks
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair_index(int low, int high);
    return low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_eligible;
  logic [DEPTH-1:0]      entry_op;
  logic [KEY_BITS-1:0]   entry_key      [DEPTH];
  logic [QUEUE_BITS-1:0] entry_queue    [DEPTH];
  logic [HASH_BITS-1:0]  entry_hash     [DEPTH];
  logic [BANKS-1:0]      entry_bank     [DEPTH];
  logic [WAIT_BITS-1:0]  entry_wait     [DEPTH];

  logic [DEPTH-1:0] allocate;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                  gated_clk;
    logic                  op;
    logic [KEY_BITS-1:0]   key;
    logic [QUEUE_BITS-1:0] queue;
    logic [HASH_BITS-1:0]  hash;

    batzen_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      op    <= insert_op;
      key   <= insert_key;
      queue <= insert_queue;
      hash  <= insert_hash;
    end

    assign entry_op[i]    = op;
    assign entry_key[i]   = key;
    assign entry_queue[i] = queue;
    assign entry_hash[i]  = hash;

    assign entry_bank[i] = BANKS'(1) << hash[HASH_BITS-1 -: BANK_BITS];
  end

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  // Each pair of entries keeps one age bit, written when either entry of the
  // pair is allocated. A bit whose entry is free is stale and is masked by
  // that entry's valid bit.
  logic [PAIRS-1:0] pair_first_older;
  logic [DEPTH-1:0] older            [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_row
    for (genvar j = 0; j < DEPTH; j++) begin : gen_column
      if (i < j) begin : gen_upper
        assign older[i][j] = !pair_first_older[pair_index(i, j)];
      end else if (i > j) begin : gen_lower
        assign older[i][j] = pair_first_older[pair_index(j, i)];
      end else begin : gen_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_pair_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : gen_pair
      always_ff @(posedge clk) begin
        if (allocate[i]) begin
          pair_first_older[pair_index(i, j)] <= !entry_valid[j];
        end else if (allocate[j]) begin
          pair_first_older[pair_index(i, j)] <= entry_valid[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] free_entries;

  assign free_entries = ~entry_valid;
  assign allocate     = insert_valid ? free_entries & (~free_entries + 1'b1) : '0;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  // The hits are registered with the lookup and resolved to the oldest hit in
  // the next cycle. Their entries cannot be reallocated before the edge that
  // ends that cycle, so the stored queues and age bits are still theirs.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      search_hits[i] = entry_valid[i] && entry_op[i] == INS_OP_INSERT && entry_key[i] == search_key;
    end
  end

  always_comb begin
    resolve_queue = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (resolve_hits[i] && !(|(resolve_hits & older[i]))) begin
        resolve_queue |= entry_queue[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue pick
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] grant;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidates[i] = entry_eligible[i] && !(|(entry_bank[i] & bank_busy));
    end
  end

  always_comb begin
    issue_op    = 1'b0;
    issue_key   = '0;
    issue_queue = '0;
    issue_hash  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = candidates[i] && !(|(candidates & older[i]));
      issue_op    |= grant[i] & entry_op[i];
      issue_key   |= grant[i] ? entry_key[i] : '0;
      issue_queue |= grant[i] ? entry_queue[i] : '0;
      issue_hash  |= grant[i] ? entry_hash[i] : '0;
    end
  end

  assign issue_valid = |candidates;

  // Credit use is taken from the grant directly to keep the eligibility path
  // short. An update that finds no free migration entry is dropped and uses none.
  always_comb begin
    issue_consume = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (grant[i] && !(entry_op[i] == INS_OP_UPDATE && !free_valid)) begin
        issue_consume |= entry_bank[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  // Eligibility depends only on the bank, so entries of one bank become
  // eligible together and the age pick keeps their arrival order. Bucket and
  // key order therefore need no tracking of their own.
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] eligible_next;
  logic [DEPTH-1:0] waiting;
  logic [BANKS-1:0] insert_bank;
  logic [BANKS-1:0] starved_next;

  assign kept        = entry_valid & ~(issue_take ? grant : '0);
  assign insert_bank = BANKS'(1) << insert_hash[HASH_BITS-1 -: BANK_BITS];

  always_comb begin
    starved_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      eligible_next[i] = allocate[i] ? |(insert_bank & credit_ok_next) : kept[i] && |(entry_bank[i] & credit_ok_next);
      waiting[i]       = entry_valid[i] && entry_wait[i] != WAIT_BITS'(STARVE_CYCLES);
      if (kept[i] && (entry_wait[i] == WAIT_BITS'(STARVE_CYCLES) || entry_wait[i] == WAIT_BITS'(STARVE_CYCLES - 1))) begin
        starved_next |= entry_bank[i];
      end
    end
  end

  // Valid, eligibility and wait counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_eligible <= '0;
      starved_banks  <= '0;
      occupancy      <= '0;
    end else begin
      entry_valid    <= kept | allocate;
      entry_eligible <= eligible_next;
      starved_banks  <= starved_next;
      occupancy      <= occupancy + COUNT_BITS'(|allocate) - COUNT_BITS'(issue_take && issue_valid);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_wait
    always_ff @(posedge clk) begin
      if (!rst_n || allocate[i]) begin
        entry_wait[i] <= '0;
      end else if (waiting[i]) begin
        entry_wait[i] <= entry_wait[i] + 1'b1;
      end
    end
  end

endmodule
