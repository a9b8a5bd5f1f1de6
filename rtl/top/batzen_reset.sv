// ============================================================================
// batzen_reset.sv: reset synchronizers, partition resets and core readiness
// ============================================================================
module batzen_reset (
  input  logic       clk,
  input  logic       aclk,
  input  logic       rst_n,
  input  logic       aresetn,
  input  logic [3:0] bank_ready,

  output logic       reset_sync_n,
  output logic       core_reset_n,
  output logic       frontend_reset_n,
  output logic [3:0] bank_reset_n,
  output logic       axi_reset_n,
  output logic       core_ready
);

  // Synchronizers
  batzen_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  batzen_sync u_axi_sync (
    .clk      (aclk),
    .async_in (aresetn),
    .sync_out (axi_reset_n)
  );

  // Core and partition resets
  // Each partition gets its own register so that the flow can place it at
  // that partition's rst_n pin.
  always_ff @(posedge clk) begin
    core_reset_n     <= reset_sync_n;
    frontend_reset_n <= reset_sync_n;
    bank_reset_n     <= {4{reset_sync_n}};
  end

  // Core ready
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &bank_ready;
    end
  end

endmodule
