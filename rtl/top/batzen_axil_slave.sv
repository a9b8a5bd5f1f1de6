// ============================================================================
// batzen_axil_slave.sv: AXI4-Lite slave, aclk side of the register access
// ============================================================================
module batzen_axil_slave (
  input  logic        aclk,
  input  logic        axi_reset_n,
  input  logic        core_ready,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Address bits 1:0 are ignored: every register is a whole word and
  // wstrb selects the bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic        request_abort,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic aw_held;
  logic w_held;
  logic ar_held;
  logic busy;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_done;
  logic r_done;
  logic aw_held_now;
  logic w_held_now;
  logic ar_held_now;
  logic issue_write;
  logic issue_read;
  logic response_arrived;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic busy_next;
  logic involved_next;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire  = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign b_done  = s_axil_bvalid & s_axil_bready;
  assign r_done  = s_axil_rvalid & s_axil_rready;

  assign aw_held_now = aw_held | aw_fire;
  assign w_held_now  = w_held | w_fire;
  assign ar_held_now = ar_held | ar_fire;

  // Issue, write first
  assign issue_write = ~busy & aw_held_now & w_held_now;
  assign issue_read  = ~busy & ar_held_now & ~aw_held_now & ~w_held_now;

  assign response_arrived = busy & ~s_axil_bvalid & ~s_axil_rvalid & (response_toggle == request_toggle);

  assign aw_held_next  = aw_held_now & ~issue_write;
  assign w_held_next   = w_held_now & ~issue_write;
  assign ar_held_next  = ar_held_now & ~issue_read;
  assign busy_next     = (busy & ~b_done & ~r_done) | issue_write | issue_read;
  assign involved_next = aw_held_next | w_held_next | ar_held_next | busy_next;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  // A held read closes the address and data channels until it has issued,
  // and a held half of a write opens only its other half. Every channel is
  // closed while the core is in reset or initializing.
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      ar_held        <= 1'b0;
      busy           <= 1'b0;
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      request_abort  <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= 2'b00;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= 2'b00;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
      busy    <= busy_next;

      if (issue_write || issue_read) begin
        request_toggle <= ~request_toggle;
        request_write  <= issue_write;
      end

      // Any part accepted before the core reset is answered with SLVERR.
      request_abort <= involved_next & (request_abort | ~core_ready);

      s_axil_awready <= core_ready & ~busy_next & ~aw_held_next & (w_held_next | ~ar_held_next);
      s_axil_wready  <= core_ready & ~busy_next & ~w_held_next & (aw_held_next | ~ar_held_next);
      s_axil_arready <= core_ready & ~busy_next & ~ar_held_next & ~aw_held_next & ~w_held_next;

      if (response_arrived && request_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= {response_error, 1'b0};
      end else if (b_done) begin
        s_axil_bvalid <= 1'b0;
      end

      if (response_arrived && !request_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= {response_error, 1'b0};
      end else if (r_done) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address and data
  // --------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_fire) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (response_arrived && !request_write) begin
      s_axil_rdata <= response_data;
    end
  end

endmodule
