// ============================================================================
// batzen_fst.sv: flow-steering table top level
// ============================================================================
module batzen_fst
  import batzen_pkg::*;
(
  input  logic                  clk,
  input  logic                  aclk,
  input  logic                  rst_n,
  input  logic                  aresetn,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  lkp_valid,
  output logic                  lkp_ready,
  input  logic [KEY_BITS-1:0]   lkp_key,
  input  logic [TAG_BITS-1:0]   lkp_tag,

  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic                  ins_op,
  input  logic [KEY_BITS-1:0]   ins_key,
  input  logic [QUEUE_BITS-1:0] ins_queue,

  output logic                  dec_valid,
  output logic                  dec_miss,
  output logic [QUEUE_BITS-1:0] dec_queue,
  output logic [TAG_BITS-1:0]   dec_tag,

  input  logic                  drn_valid,
  input  logic [QUEUE_BITS-1:0] drn_queue,
  input  logic [TAG_BITS-1:0]   drn_index,

  output logic                  exp_valid,
  input  logic                  exp_ready,
  output logic [EVENT_BITS-1:0] exp_data,

  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [11:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic       reset_sync_n;
  logic       core_reset_n;
  logic       frontend_reset_n;
  logic [3:0] bank_reset_n;
  logic       axi_reset_n;
  logic       core_ready;
  logic [3:0] bank_ready;

  batzen_reset u_reset (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .bank_ready       (bank_ready),
    .reset_sync_n     (reset_sync_n),
    .core_reset_n     (core_reset_n),
    .frontend_reset_n (frontend_reset_n),
    .bank_reset_n     (bank_reset_n),
    .axi_reset_n      (axi_reset_n),
    .core_ready       (core_ready)
  );

  // --------------------------------------------------------------------------
  // West ports
  // --------------------------------------------------------------------------
  localparam int LOOKUP_BITS = KEY_BITS + TAG_BITS;
  localparam int INSERT_BITS = 1 + KEY_BITS + QUEUE_BITS;

  logic                   cfg_enable;
  logic                   fe_lkp_valid;
  logic                   fe_lkp_ready;
  logic [KEY_BITS-1:0]    fe_lkp_key;
  logic [TAG_BITS-1:0]    fe_lkp_tag;
  logic                   fe_ins_valid;
  logic                   fe_ins_ready;
  logic                   fe_ins_op;
  logic [KEY_BITS-1:0]    fe_ins_key;
  logic [QUEUE_BITS-1:0]  fe_ins_queue;

  // Ready falls one cycle ahead of the core reset register, so that no
  // transfer is taken at an edge where the port stage is being reset.
  batzen_port_skid #(
    .WIDTH (LOOKUP_BITS)
  ) u_lookup_port (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .accept_enable (reset_sync_n & core_ready),
    .in_valid      (lkp_valid),
    .in_ready      (lkp_ready),
    .in_data       ({lkp_key, lkp_tag}),
    .out_valid     (fe_lkp_valid),
    .out_ready     (fe_lkp_ready),
    .out_data      ({fe_lkp_key, fe_lkp_tag})
  );

  // An accepted insert goes on at the next edge and never waits here, where
  // no lookup would search it.
  batzen_insert_port #(
    .WIDTH (INSERT_BITS)
  ) u_insert_port (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .accept_enable  (reset_sync_n & core_ready & cfg_enable),
    .frontend_ready (fe_ins_ready),
    .in_valid       (ins_valid),
    .in_ready       (ins_ready),
    .in_data        ({ins_op, ins_key, ins_queue}),
    .out_valid      (fe_ins_valid),
    .out_data       ({fe_ins_op, fe_ins_key, fe_ins_queue})
  );

  // --------------------------------------------------------------------------
  // East ports
  // --------------------------------------------------------------------------
  logic                  fe_dec_valid;
  logic                  fe_dec_miss;
  logic [QUEUE_BITS-1:0] fe_dec_queue;
  logic [TAG_BITS-1:0]   fe_dec_tag;
  logic                  fe_drn_valid;
  logic [QUEUE_BITS-1:0] fe_drn_queue;
  logic [TAG_BITS-1:0]   fe_drn_index;

  batzen_east_port u_east_port (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .frontend_dec_valid (fe_dec_valid),
    .frontend_dec_miss  (fe_dec_miss),
    .frontend_dec_queue (fe_dec_queue),
    .frontend_dec_tag   (fe_dec_tag),
    .dec_valid          (dec_valid),
    .dec_miss           (dec_miss),
    .dec_queue          (dec_queue),
    .dec_tag            (dec_tag),
    .drn_valid          (drn_valid),
    .drn_queue          (drn_queue),
    .drn_index          (drn_index),
    .frontend_drn_valid (fe_drn_valid),
    .frontend_drn_queue (fe_drn_queue),
    .frontend_drn_index (fe_drn_index)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite and registers
  // --------------------------------------------------------------------------
  logic                   request_toggle;
  logic                   request_write;
  logic                   request_abort;
  logic [9:0]             write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic [9:0]             read_address;
  logic                   response_toggle;
  logic                   response_error;
  logic [31:0]            response_data;

  logic                   cfg_age_enable;
  logic [TICK_BITS-1:0]   cfg_tick_prescale;
  logic [TICK_BITS-1:0]   cfg_timeout;
  logic [TICK_BITS-1:0]   cfg_migration_idle;
  logic [SECRET_BITS-1:0] cfg_secret;
  logic [TICK_BITS-1:0]   now_tick;

  logic [14:0][47:0]      count;

  batzen_axil_slave u_axil (
    .aclk            (aclk),
    .axi_reset_n     (axi_reset_n),
    .core_ready      (core_ready),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_abort   (request_abort),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_address    (read_address),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  batzen_regs u_regs (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .axi_reset_n        (axi_reset_n),
    .core_ready         (core_ready),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_abort      (request_abort),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .response_toggle    (response_toggle),
    .response_error     (response_error),
    .response_data      (response_data),
    .count              (count),
    .now_tick           (now_tick),
    .cfg_enable         (cfg_enable),
    .cfg_age_enable     (cfg_age_enable),
    .cfg_tick_prescale  (cfg_tick_prescale),
    .cfg_timeout        (cfg_timeout),
    .cfg_migration_idle (cfg_migration_idle),
    .cfg_secret         (cfg_secret)
  );

  // --------------------------------------------------------------------------
  // Tick and counters
  // --------------------------------------------------------------------------
  logic        evt_lookup;
  logic        evt_hit;
  logic        evt_insert;
  logic        evt_installed;
  logic        evt_duplicate;
  logic        evt_full;
  logic        evt_evicted;
  logic        evt_update;
  logic        evt_update_miss;
  logic        evt_update_drop;
  logic        evt_commit;
  logic        evt_drain_report;
  logic        evt_drain_idle;
  logic        expiry_sent;
  logic [3:0]  bank_parity;

  batzen_tick u_tick (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .prescale (cfg_tick_prescale),
    .now_tick (now_tick)
  );

  batzen_counters u_counters (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .event_pulse  ({expiry_sent,
                    evt_drain_idle,
                    evt_drain_report,
                    evt_commit,
                    evt_update_drop,
                    evt_update_miss,
                    evt_update,
                    evt_evicted,
                    evt_full,
                    evt_duplicate,
                    evt_installed,
                    evt_insert,
                    evt_hit,
                    evt_lookup}),
    .parity_error (bank_parity),
    .count        (count)
  );

  // --------------------------------------------------------------------------
  // Expiry stream
  // --------------------------------------------------------------------------
  logic [3:0]                      bank_exp_valid;
  logic [3:0]                      bank_exp_ready;
  logic [3:0][BANK_EVENT_BITS-1:0] bank_exp_data;

  batzen_expiry_arbiter u_expiry (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .bank_valid (bank_exp_valid),
    .bank_ready (bank_exp_ready),
    .bank_data  (bank_exp_data),
    .out_valid  (exp_valid),
    .out_ready  (exp_ready),
    .out_data   (exp_data),
    .event_sent (expiry_sent)
  );

  // --------------------------------------------------------------------------
  // Bank buses
  // --------------------------------------------------------------------------
  // Plain wires: the frontend's issue register and each bank's response
  // register sit at the pins, so every path is one cycle across the top.
  logic [3:0]                   bank_req_valid;
  logic [3:0][1:0]              bank_req_op;
  logic [3:0][BUCKET_BITS-1:0]  bank_req_bucket;
  logic [3:0][SLOT_BITS-1:0]    bank_req_slot;
  logic [3:0][KEY_BITS-1:0]     bank_req_key;
  logic [3:0][QUEUE_BITS-1:0]   bank_req_queue;
  logic [3:0]                   bank_rsp_valid;
  logic [3:0]                   bank_rsp_hit;
  logic [3:0][QUEUE_BITS-1:0]   bank_rsp_queue;
  logic [3:0][SLOT_BITS-1:0]    bank_rsp_slot;
  logic [3:0]                   bank_rsp_migrating;
  logic [3:0][1:0]              bank_rsp_status;
  logic [3:0][1:0]              bank_rsp_credit;

  // Scan chain order
  logic [3:0]                   frontend_scan_out;
  logic [3:0][3:0]              bank_scan_out;

  assign scan_out = bank_scan_out[3];

  // --------------------------------------------------------------------------
  // Frontend
  // --------------------------------------------------------------------------
  batzen_frontend u_frontend (
    .clk                (clk),
    .rst_n              (frontend_reset_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (frontend_scan_out),
    .lkp_valid          (fe_lkp_valid),
    .lkp_ready          (fe_lkp_ready),
    .lkp_key            (fe_lkp_key),
    .lkp_tag            (fe_lkp_tag),
    .ins_valid          (fe_ins_valid),
    .ins_ready          (fe_ins_ready),
    .ins_op             (fe_ins_op),
    .ins_key            (fe_ins_key),
    .ins_queue          (fe_ins_queue),
    .dec_valid          (fe_dec_valid),
    .dec_miss           (fe_dec_miss),
    .dec_queue          (fe_dec_queue),
    .dec_tag            (fe_dec_tag),
    .drn_valid          (fe_drn_valid),
    .drn_queue          (fe_drn_queue),
    .drn_index          (fe_drn_index),
    .cfg_enable         (cfg_enable),
    .cfg_secret         (cfg_secret),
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
    .b0_req_valid       (bank_req_valid[0]),
    .b0_req_op          (bank_req_op[0]),
    .b0_req_bucket      (bank_req_bucket[0]),
    .b0_req_slot        (bank_req_slot[0]),
    .b0_req_key         (bank_req_key[0]),
    .b0_req_queue       (bank_req_queue[0]),
    .b0_rsp_valid       (bank_rsp_valid[0]),
    .b0_rsp_hit         (bank_rsp_hit[0]),
    .b0_rsp_queue       (bank_rsp_queue[0]),
    .b0_rsp_slot        (bank_rsp_slot[0]),
    .b0_rsp_migrating   (bank_rsp_migrating[0]),
    .b0_rsp_status      (bank_rsp_status[0]),
    .b0_rsp_credit      (bank_rsp_credit[0]),
    .b0_bank_ready      (bank_ready[0]),
    .b1_req_valid       (bank_req_valid[1]),
    .b1_req_op          (bank_req_op[1]),
    .b1_req_bucket      (bank_req_bucket[1]),
    .b1_req_slot        (bank_req_slot[1]),
    .b1_req_key         (bank_req_key[1]),
    .b1_req_queue       (bank_req_queue[1]),
    .b1_rsp_valid       (bank_rsp_valid[1]),
    .b1_rsp_hit         (bank_rsp_hit[1]),
    .b1_rsp_queue       (bank_rsp_queue[1]),
    .b1_rsp_slot        (bank_rsp_slot[1]),
    .b1_rsp_migrating   (bank_rsp_migrating[1]),
    .b1_rsp_status      (bank_rsp_status[1]),
    .b1_rsp_credit      (bank_rsp_credit[1]),
    .b1_bank_ready      (bank_ready[1]),
    .b2_req_valid       (bank_req_valid[2]),
    .b2_req_op          (bank_req_op[2]),
    .b2_req_bucket      (bank_req_bucket[2]),
    .b2_req_slot        (bank_req_slot[2]),
    .b2_req_key         (bank_req_key[2]),
    .b2_req_queue       (bank_req_queue[2]),
    .b2_rsp_valid       (bank_rsp_valid[2]),
    .b2_rsp_hit         (bank_rsp_hit[2]),
    .b2_rsp_queue       (bank_rsp_queue[2]),
    .b2_rsp_slot        (bank_rsp_slot[2]),
    .b2_rsp_migrating   (bank_rsp_migrating[2]),
    .b2_rsp_status      (bank_rsp_status[2]),
    .b2_rsp_credit      (bank_rsp_credit[2]),
    .b2_bank_ready      (bank_ready[2]),
    .b3_req_valid       (bank_req_valid[3]),
    .b3_req_op          (bank_req_op[3]),
    .b3_req_bucket      (bank_req_bucket[3]),
    .b3_req_slot        (bank_req_slot[3]),
    .b3_req_key         (bank_req_key[3]),
    .b3_req_queue       (bank_req_queue[3]),
    .b3_rsp_valid       (bank_rsp_valid[3]),
    .b3_rsp_hit         (bank_rsp_hit[3]),
    .b3_rsp_queue       (bank_rsp_queue[3]),
    .b3_rsp_slot        (bank_rsp_slot[3]),
    .b3_rsp_migrating   (bank_rsp_migrating[3]),
    .b3_rsp_status      (bank_rsp_status[3]),
    .b3_rsp_credit      (bank_rsp_credit[3]),
    .b3_bank_ready      (bank_ready[3])
  );

  // --------------------------------------------------------------------------
  // Bank 0
  // --------------------------------------------------------------------------
  batzen_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (frontend_scan_out),
    .scan_out       (bank_scan_out[0]),
    .req_valid      (bank_req_valid[0]),
    .req_op         (bank_req_op[0]),
    .req_bucket     (bank_req_bucket[0]),
    .req_slot       (bank_req_slot[0]),
    .req_key        (bank_req_key[0]),
    .req_queue      (bank_req_queue[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_hit        (bank_rsp_hit[0]),
    .rsp_queue      (bank_rsp_queue[0]),
    .rsp_slot       (bank_rsp_slot[0]),
    .rsp_migrating  (bank_rsp_migrating[0]),
    .rsp_status     (bank_rsp_status[0]),
    .rsp_credit     (bank_rsp_credit[0]),
    .bank_ready     (bank_ready[0]),
    .cfg_age_enable (cfg_age_enable),
    .cfg_timeout    (cfg_timeout),
    .now_tick       (now_tick),
    .exp_valid      (bank_exp_valid[0]),
    .exp_ready      (bank_exp_ready[0]),
    .exp_data       (bank_exp_data[0]),
    .evt_parity     (bank_parity[0])
  );

  // --------------------------------------------------------------------------
  // Bank 1
  // --------------------------------------------------------------------------
  batzen_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[0]),
    .scan_out       (bank_scan_out[1]),
    .req_valid      (bank_req_valid[1]),
    .req_op         (bank_req_op[1]),
    .req_bucket     (bank_req_bucket[1]),
    .req_slot       (bank_req_slot[1]),
    .req_key        (bank_req_key[1]),
    .req_queue      (bank_req_queue[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_hit        (bank_rsp_hit[1]),
    .rsp_queue      (bank_rsp_queue[1]),
    .rsp_slot       (bank_rsp_slot[1]),
    .rsp_migrating  (bank_rsp_migrating[1]),
    .rsp_status     (bank_rsp_status[1]),
    .rsp_credit     (bank_rsp_credit[1]),
    .bank_ready     (bank_ready[1]),
    .cfg_age_enable (cfg_age_enable),
    .cfg_timeout    (cfg_timeout),
    .now_tick       (now_tick),
    .exp_valid      (bank_exp_valid[1]),
    .exp_ready      (bank_exp_ready[1]),
    .exp_data       (bank_exp_data[1]),
    .evt_parity     (bank_parity[1])
  );

  // --------------------------------------------------------------------------
  // Bank 2
  // --------------------------------------------------------------------------
  batzen_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[1]),
    .scan_out       (bank_scan_out[2]),
    .req_valid      (bank_req_valid[2]),
    .req_op         (bank_req_op[2]),
    .req_bucket     (bank_req_bucket[2]),
    .req_slot       (bank_req_slot[2]),
    .req_key        (bank_req_key[2]),
    .req_queue      (bank_req_queue[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_hit        (bank_rsp_hit[2]),
    .rsp_queue      (bank_rsp_queue[2]),
    .rsp_slot       (bank_rsp_slot[2]),
    .rsp_migrating  (bank_rsp_migrating[2]),
    .rsp_status     (bank_rsp_status[2]),
    .rsp_credit     (bank_rsp_credit[2]),
    .bank_ready     (bank_ready[2]),
    .cfg_age_enable (cfg_age_enable),
    .cfg_timeout    (cfg_timeout),
    .now_tick       (now_tick),
    .exp_valid      (bank_exp_valid[2]),
    .exp_ready      (bank_exp_ready[2]),
    .exp_data       (bank_exp_data[2]),
    .evt_parity     (bank_parity[2])
  );

  // --------------------------------------------------------------------------
  // Bank 3
  // --------------------------------------------------------------------------
  batzen_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[2]),
    .scan_out       (bank_scan_out[3]),
    .req_valid      (bank_req_valid[3]),
    .req_op         (bank_req_op[3]),
    .req_bucket     (bank_req_bucket[3]),
    .req_slot       (bank_req_slot[3]),
    .req_key        (bank_req_key[3]),
    .req_queue      (bank_req_queue[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_hit        (bank_rsp_hit[3]),
    .rsp_queue      (bank_rsp_queue[3]),
    .rsp_slot       (bank_rsp_slot[3]),
    .rsp_migrating  (bank_rsp_migrating[3]),
    .rsp_status     (bank_rsp_status[3]),
    .rsp_credit     (bank_rsp_credit[3]),
    .bank_ready     (bank_ready[3]),
    .cfg_age_enable (cfg_age_enable),
    .cfg_timeout    (cfg_timeout),
    .now_tick       (now_tick),
    .exp_valid      (bank_exp_valid[3]),
    .exp_ready      (bank_exp_ready[3]),
    .exp_data       (bank_exp_data[3]),
    .evt_parity     (bank_parity[3])
  );

endmodule
