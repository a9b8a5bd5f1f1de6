// ============================================================================
// batzen_east_port.sv: decision output and drain input registers
// ============================================================================
module batzen_east_port
  import batzen_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  frontend_dec_valid,
  input  logic                  frontend_dec_miss,
  input  logic [QUEUE_BITS-1:0] frontend_dec_queue,
  input  logic [TAG_BITS-1:0]   frontend_dec_tag,
  output logic                  dec_valid,
  output logic                  dec_miss,
  output logic [QUEUE_BITS-1:0] dec_queue,
  output logic [TAG_BITS-1:0]   dec_tag,

  input  logic                  drn_valid,
  input  logic [QUEUE_BITS-1:0] drn_queue,
  input  logic [TAG_BITS-1:0]   drn_index,
  output logic                  frontend_drn_valid,
  output logic [QUEUE_BITS-1:0] frontend_drn_queue,
  output logic [TAG_BITS-1:0]   frontend_drn_index
);

  // Decision
  // The frontend leaves its reset one edge after this register does and
  // presents decisions meanwhile, so the queue and tag are reset with the
  // valid to keep them 0 while it is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_miss  <= 1'b0;
      dec_queue <= '0;
      dec_tag   <= '0;
    end else begin
      dec_valid <= frontend_dec_valid;
      dec_miss  <= frontend_dec_valid & frontend_dec_miss;
      dec_queue <= frontend_dec_queue;
      dec_tag   <= frontend_dec_tag;
    end
  end

  // Drain valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frontend_drn_valid <= 1'b0;
    end else begin
      frontend_drn_valid <= drn_valid;
    end
  end

  // Drain data
  always_ff @(posedge clk) begin
    frontend_drn_queue <= drn_queue;
    frontend_drn_index <= drn_index;
  end

endmodule
