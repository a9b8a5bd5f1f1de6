// ============================================================================
// batzen_bank.sv: flow table bank with stash, aging and expiry queue
// ============================================================================
module batzen_bank
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out,

  input  logic                       req_valid,
  input  logic [1:0]                 req_op,
  input  logic [BUCKET_BITS-1:0]     req_bucket,
  input  logic [SLOT_BITS-1:0]       req_slot,
  input  logic [KEY_BITS-1:0]        req_key,
  input  logic [QUEUE_BITS-1:0]      req_queue,

  output logic                       rsp_valid,
  output logic                       rsp_hit,
  output logic [QUEUE_BITS-1:0]      rsp_queue,
  output logic [SLOT_BITS-1:0]       rsp_slot,
  output logic                       rsp_migrating,
  output logic [1:0]                 rsp_status,
  output logic [1:0]                 rsp_credit,
  output logic                       bank_ready,

  input  logic                       cfg_age_enable,
  input  logic [TICK_BITS-1:0]       cfg_timeout,
  input  logic [TICK_BITS-1:0]       now_tick,

  output logic                       exp_valid,
  input  logic                       exp_ready,
  output logic [BANK_EVENT_BITS-1:0] exp_data,

  output logic                       evt_parity
);

  logic                                          reset_n;
  logic                                          age_enable;
  logic [TICK_BITS-1:0]                          timeout;
  logic [TICK_BITS-1:0]                          now;
  logic                                          ready_taken;

  logic                                          init_active;
  logic [BUCKET_BITS-1:0]                        init_bucket;

  logic                                          sweep_go;
  logic [VISIT_BITS-1:0]                         sweep_visit;

  logic                                          request_waiting;
  logic                                          stage_valid;
  logic                                          stage_read;
  logic [BUCKET_BITS-1:0]                        stage_bucket;
  logic [KEY_BITS-1:0]                           stage_key;
  logic                                          stage_key_equal;
  buffer_view_t                                  stage_view;
  logic                                          s_valid;
  bank_request_t                                 s_request;
  logic [PARITY_BITS-1:0]                        s_parity;
  buffer_view_t                                  s_view;
  logic                                          s_prev_same;
  logic                                          s_prev_key_equal;

  logic                                          drain;
  row_write_t                                    drain_write;
  logic                                          buffer_empty;
  logic                                          drain_credit;
  logic                                          drain_sweep;

  logic [WAYS-1:0][KEY_ROW_BITS-1:0]             macro_key;
  logic [ROW_BITS-1:0]                           macro_state;
  logic [ROW_BITS-1:0]                           macro_time;
  logic [WAYS-1:0]                               hit_bits;

  logic [STASH_ENTRIES-1:0]                      stash_valid;
  logic [STASH_ENTRIES-1:0]                      stash_match;
  logic [STASH_ENTRIES-1:0][QUEUE_BITS-1:0]      stash_queue;
  logic [STASH_ENTRIES-1:0]                      stash_migrating;
  logic [STASH_ENTRIES-1:0][TICK_BITS-1:0]       stash_stamp;
  logic [STASH_ENTRIES-1:0]                      stash_hit_bit;
  logic [STASH_ENTRIES-1:0][BUCKET_BITS-1:0]     stash_bucket;
  logic [STASH_ENTRIES-1:0][EVENT_KEY_BITS-1:0]  stash_key_low;
  logic                                          stash_has_free;
  logic [STASH_ENTRIES-1:0]                      stash_first_free;
  logic                                          stash_install;
  logic [STASH_ENTRIES-1:0]                      stash_refresh;
  logic [STASH_ENTRIES-1:0]                      stash_expire;

  logic [1:0]                                    free_entries;
  logic                                          queue_full;
  logic                                          push_first;
  logic                                          push_second;
  logic [AGING_SLOTS-1:0]                        first_slots;
  logic [AGING_SLOTS-1:0]                        second_slots;
  expiry_event_t                                 first_event;
  logic [AGING_SLOTS-1:0][EXPIRY_EVENT_BITS-1:0] decided_events;

  logic                                          d_post;
  row_write_t                                    d_write;
  logic                                          d_respond;
  bank_response_t                                d_response;
  logic                                          d_credit;
  logic [WAYS-1:0]                               d_hit_mask;
  logic                                          d_hit_value;
  logic                                          d_parity_error;
  logic                                          d_visit;
  logic                                          d_stay;

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_enable  <= 1'b0;
      ready_taken <= 1'b0;
    end else begin
      age_enable  <= cfg_age_enable;
      ready_taken <= exp_ready;
    end
  end

  always_ff @(posedge clk) begin
    timeout <= cfg_timeout;
    now     <= now_tick;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Init sweep and aging sweep
  // --------------------------------------------------------------------------
  batzen_bank_init u_init (
    .clk         (clk),
    .reset_n     (reset_n),
    .init_active (init_active),
    .init_bucket (init_bucket),
    .bank_ready  (bank_ready)
  );

  batzen_bank_sweep u_sweep (
    .clk             (clk),
    .reset_n         (reset_n),
    .age_enable      (age_enable),
    .init_active     (init_active),
    .request_waiting (request_waiting),
    .buffer_empty    (buffer_empty),
    .queue_full      (queue_full),
    .decided         (d_visit),
    .decided_post    (d_post),
    .decided_stay    (d_stay),
    .drain_sweep     (drain_sweep),
    .sweep_go        (sweep_go),
    .sweep_visit     (sweep_visit)
  );

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------
  batzen_bank_request u_request (
    .clk              (clk),
    .reset_n          (reset_n),
    .init_active      (init_active),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_bucket       (req_bucket),
    .req_slot         (req_slot),
    .req_key          (req_key),
    .req_queue        (req_queue),
    .sweep_go         (sweep_go),
    .sweep_visit      (sweep_visit),
    .request_waiting  (request_waiting),
    .stage_valid      (stage_valid),
    .stage_read       (stage_read),
    .stage_bucket     (stage_bucket),
    .stage_key        (stage_key),
    .stage_key_equal  (stage_key_equal),
    .stage_view       (stage_view),
    .s_valid          (s_valid),
    .s_request        (s_request),
    .s_parity         (s_parity),
    .s_view           (s_view),
    .s_prev_same      (s_prev_same),
    .s_prev_key_equal (s_prev_key_equal)
  );

  batzen_bank_write_buffer u_write_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (d_post),
    .push_write   (d_write),
    .read_busy    (stage_valid | init_active),
    .drain        (drain),
    .head         (drain_write),
    .empty        (buffer_empty),
    .drain_credit (drain_credit),
    .drain_sweep  (drain_sweep),
    .view_bucket  (stage_bucket),
    .view_key     (stage_key),
    .view         (stage_view)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  batzen_bank_memory u_memory (
    .clk         (clk),
    .init_active (init_active),
    .init_bucket (init_bucket),
    .read        (stage_read),
    .read_bucket (stage_bucket),
    .drain       (drain),
    .drain_write (drain_write),
    .key_rows    (macro_key),
    .state_row   (macro_state),
    .time_row    (macro_time)
  );

  batzen_bank_hit_map u_hit_map (
    .clk          (clk),
    .scan_en      (scan_en),
    .init_active  (init_active),
    .init_bucket  (init_bucket),
    .write_bucket (d_write.bucket),
    .write_mask   (d_hit_mask),
    .write_value  (d_hit_value),
    .read_bucket  (s_request.bucket),
    .read_bits    (hit_bits)
  );

  batzen_bank_stash u_stash (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .now_tick        (now),
    .stage_key       (stage_key),
    .stage_key_equal (stage_key_equal),
    .s_valid         (s_valid),
    .s_request       (s_request),
    .install         (stash_install),
    .refresh         (stash_refresh),
    .expire          (stash_expire),
    .entry_valid     (stash_valid),
    .match           (stash_match),
    .queue           (stash_queue),
    .migrating       (stash_migrating),
    .stamp           (stash_stamp),
    .hit             (stash_hit_bit),
    .bucket          (stash_bucket),
    .key_low         (stash_key_low),
    .has_free        (stash_has_free),
    .first_free      (stash_first_free)
  );

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  batzen_bank_decision u_decision (
    .clk              (clk),
    .reset_n          (reset_n),
    .now_tick         (now),
    .timeout          (timeout),
    .s_valid          (s_valid),
    .s_request        (s_request),
    .s_parity         (s_parity),
    .s_view           (s_view),
    .s_prev_same      (s_prev_same),
    .s_prev_key_equal (s_prev_key_equal),
    .macro_key        (macro_key),
    .macro_state      (macro_state),
    .macro_time       (macro_time),
    .hit_bits         (hit_bits),
    .stash_valid      (stash_valid),
    .stash_match      (stash_match),
    .stash_queue      (stash_queue),
    .stash_migrating  (stash_migrating),
    .stash_stamp      (stash_stamp),
    .stash_hit_bit    (stash_hit_bit),
    .stash_bucket     (stash_bucket),
    .stash_key_low    (stash_key_low),
    .stash_has_free   (stash_has_free),
    .stash_first_free (stash_first_free),
    .free_entries     (free_entries),
    .stash_install    (stash_install),
    .stash_refresh    (stash_refresh),
    .stash_expire     (stash_expire),
    .push_first       (push_first),
    .push_second      (push_second),
    .first_slots      (first_slots),
    .second_slots     (second_slots),
    .first_event      (first_event),
    .decided_events   (decided_events),
    .d_post           (d_post),
    .d_write          (d_write),
    .d_respond        (d_respond),
    .d_response       (d_response),
    .d_credit         (d_credit),
    .d_hit_mask       (d_hit_mask),
    .d_hit_value      (d_hit_value),
    .d_parity_error   (d_parity_error),
    .d_visit          (d_visit),
    .d_stay           (d_stay)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  batzen_bank_response u_response (
    .clk            (clk),
    .reset_n        (reset_n),
    .d_respond      (d_respond),
    .d_response     (d_response),
    .d_credit       (d_credit),
    .drain_credit   (drain_credit),
    .d_parity_error (d_parity_error),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_queue      (rsp_queue),
    .rsp_slot       (rsp_slot),
    .rsp_migrating  (rsp_migrating),
    .rsp_status     (rsp_status),
    .rsp_credit     (rsp_credit),
    .evt_parity     (evt_parity)
  );

  batzen_bank_expiry_queue u_expiry_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .push_first   (push_first),
    .push_second  (push_second),
    .first_slots    (first_slots),
    .second_slots   (second_slots),
    .first_event    (first_event),
    .decided_events (decided_events),
    .free_entries (free_entries),
    .full         (queue_full),
    .ready_taken  (ready_taken),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data)
  );

endmodule
