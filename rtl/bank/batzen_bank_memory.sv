// ============================================================================
// batzen_bank_memory.sv: six bucket macros and their port selection
// ============================================================================
module batzen_bank_memory
  import batzen_pkg::*;
  import batzen_bank_pkg::*;
(
  input  logic                               clk,

  input  logic                               init_active,
  input  logic [BUCKET_BITS-1:0]             init_bucket,

  input  logic                               read,
  input  logic [BUCKET_BITS-1:0]             read_bucket,

  input  logic                               drain,
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_write_t                         drain_write,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [WAYS-1:0][KEY_ROW_BITS-1:0]  key_rows,
  output logic [ROW_BITS-1:0]                state_row,
  output logic [ROW_BITS-1:0]                time_row
);

  logic                   write;
  logic [BUCKET_BITS-1:0] address;
  logic [WAYS-1:0]        key_enable;
  logic                   row_enable;
  logic [KEY_ROW_BITS-1:0] key_data;
  logic [ROW_BITS-1:0]    state_data;
  logic [ROW_BITS-1:0]    time_data;

  // --------------------------------------------------------------------------
  // Port selection
  // --------------------------------------------------------------------------
  // The init sweep writes zero rows at every address, so the write data is
  // forced to zero rather than taken from the buffer head.
  assign write = init_active | drain;

  always_comb begin
    if (init_active) begin
      address = init_bucket;
    end else if (read) begin
      address = read_bucket;
    end else begin
      address = drain_write.bucket;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      key_enable[w] = init_active | read | (drain & drain_write.key_write & (drain_write.key_way == 2'(w)));
    end
  end

  assign row_enable = init_active | read | drain;
  assign key_data   = init_active ? '0 : drain_write.key_row;
  assign state_data = init_active ? '0 : drain_write.state_row;
  assign time_data  = init_active ? '0 : drain_write.time_row;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WAYS; w++) begin : g_key
    batzen_sram_256x128 u_key (
      .clk          (clk),
      .enable       (key_enable[w]),
      .write_enable (write),
      .address      (address),
      .write_data   (key_data),
      .read_data    (key_rows[w])
    );
  end

  batzen_sram_256x64 u_state (
    .clk          (clk),
    .enable       (row_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (state_data),
    .read_data    (state_row)
  );

  batzen_sram_256x64 u_time (
    .clk          (clk),
    .enable       (row_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (time_data),
    .read_data    (time_row)
  );

endmodule
