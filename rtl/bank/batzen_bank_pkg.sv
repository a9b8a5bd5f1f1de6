// ============================================================================
// batzen_bank_pkg.sv: bank table sizes, row layouts and records
// ============================================================================
package batzen_bank_pkg;

  import batzen_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WAYS           = 4;
  localparam int STASH_ENTRIES  = 8;
  localparam int WB_DEPTH       = 4;
  localparam int AGING_SLOTS    = WAYS + STASH_ENTRIES;
  localparam int KEY_ROW_BITS   = KEY_BITS + PARITY_BITS;
  localparam int WORD_BITS      = 16;
  localparam int ROW_BITS       = WAYS * WORD_BITS;
  localparam int EVENT_KEY_BITS = 22;
  localparam int VISIT_BITS     = BUCKET_BITS + 1;
  localparam int EXPIRY_EVENT_BITS = BUCKET_BITS + SLOT_BITS + QUEUE_BITS + TICK_BITS + EVENT_KEY_BITS;

  // --------------------------------------------------------------------------
  // State word fields
  // --------------------------------------------------------------------------
  localparam int WORD_VALID     = 15;
  localparam int WORD_MIGRATING = 14;
  localparam int WORD_PARITY    = 13;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                   sweep;
    logic                   stash_visit;
    logic [1:0]             op;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS-1:0]   slot;
    logic [KEY_BITS-1:0]    key;
    logic [QUEUE_BITS-1:0]  queue;
  } bank_request_t;

  typedef struct packed {
    logic                   sweep;
    logic [BUCKET_BITS-1:0] bucket;
    logic                   key_write;
    logic [1:0]             key_way;
    logic [KEY_ROW_BITS-1:0] key_row;
    logic [ROW_BITS-1:0]    state_row;
    logic [ROW_BITS-1:0]    time_row;
  } row_write_t;

  typedef struct packed {
    logic                                  row_hit;
    logic [ROW_BITS-1:0]                   state_row;
    logic [ROW_BITS-1:0]                   time_row;
    logic [WAYS-1:0]                       key_override;
    logic [WAYS-1:0]                       key_match;
    logic [WAYS-1:0][EVENT_KEY_BITS-1:0]   key_low;
  } buffer_view_t;

  typedef struct packed {
    logic                   hit;
    logic [QUEUE_BITS-1:0]  queue;
    logic [SLOT_BITS-1:0]   slot;
    logic                   migrating;
    logic [1:0]             status;
  } bank_response_t;

  typedef struct packed {
    logic [BUCKET_BITS-1:0]    bucket;
    logic [SLOT_BITS-1:0]      slot;
    logic [QUEUE_BITS-1:0]     queue;
    logic [TICK_BITS-1:0]      stamp;
    logic [EVENT_KEY_BITS-1:0] key_low;
  } expiry_event_t;

endpackage
