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

  logic busy;

  logic write_fire;
  logic read_fire;
  logic b_done;
  logic r_done;
  logic write_presented;
  logic response_arrived;
  logic busy_next;
  logic idle_next;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------
  // awready and wready always rise and fall together, so the address and
  // data of a write are taken at the same edge.
  assign write_fire = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
  assign read_fire  = s_axil_arvalid & s_axil_arready;
  assign b_done     = s_axil_bvalid & s_axil_bready;
  assign r_done     = s_axil_rvalid & s_axil_rready;

  assign write_presented  = s_axil_awvalid & s_axil_wvalid;
  assign response_arrived = busy & ~s_axil_bvalid & ~s_axil_rvalid & (response_toggle == request_toggle);

  assign busy_next = (busy & ~b_done & ~r_done) | write_fire | read_fire;
  assign idle_next = core_ready & ~busy_next;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  // Ready is raised only for a request already presented, since valid must
  // then stay high until the transfer. A read waits while a whole write is
  // presented, so the write goes first. Every channel is closed while the
  // core is in reset or initializing.
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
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
      s_axil_rdata   <= '0;
    end else begin
      busy <= busy_next;

      if (write_fire || read_fire) begin
        request_toggle <= ~request_toggle;
        request_write  <= write_fire;
      end

      // A request taken before the core reset is answered with SLVERR.
      request_abort <= busy_next & (request_abort | ~core_ready);

      s_axil_awready <= idle_next & write_presented;
      s_axil_wready  <= idle_next & write_presented;
      s_axil_arready <= idle_next & s_axil_arvalid & ~write_presented;

      if (response_arrived && request_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= {response_error, 1'b0};
      end else if (b_done) begin
        s_axil_bvalid <= 1'b0;
        s_axil_bresp  <= 2'b00;
      end

      if (response_arrived && !request_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= {response_error, 1'b0};
        s_axil_rdata  <= response_data;
      end else if (r_done) begin
        s_axil_rvalid <= 1'b0;
        s_axil_rresp  <= 2'b00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address and data
  // --------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (write_fire) begin
      write_address <= s_axil_awaddr[11:2];
      write_data    <= s_axil_wdata;
      write_strobe  <= s_axil_wstrb;
    end
    if (read_fire) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

endmodule
