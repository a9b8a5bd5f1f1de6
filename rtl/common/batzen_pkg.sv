// ============================================================================
// batzen_pkg.sv: shared widths, operation and status codes
// ============================================================================
package batzen_pkg;

  // Widths
  localparam int KEY_BITS    = 120;
  localparam int TAG_BITS    = 16;
  localparam int QUEUE_BITS  = 12;
  localparam int BUCKET_BITS = 8;
  localparam int SLOT_BITS   = 4;
  localparam int TICK_BITS   = 16;
  localparam int PARITY_BITS = 8;
  localparam int SECRET_BITS = 129;
  localparam int BANK_EVENT_BITS = 62;
  localparam int EVENT_BITS  = 64;

  // Bank operations on req_op
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  // Bank results on rsp_status
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_DUPLICATE = 2'd1;
  localparam logic [1:0] STATUS_FULL      = 2'd2;
  localparam logic [1:0] STATUS_EVICTED   = 2'd3;

  // Operations on ins_op
  localparam logic INS_OP_INSERT = 1'b0;
  localparam logic INS_OP_UPDATE = 1'b1;

endpackage
