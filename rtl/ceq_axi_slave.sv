// AXI4-Lite slave of the ceq block, on clk_axi. It takes one access at a time,
// a waiting read before a waiting write, and hands it to the register file as
// a request that stays up until the register file acknowledges it. While the
// core domain is in reset, as sampled here, no access is accepted, and one
// already in flight is answered with SLVERR.
module ceq_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_reset_early_n,
  input  logic        core_reset_n,

  // write address and data
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  // write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read address
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,

  // read data
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  // register file
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic [2:0]  irq_status,
  input  logic [2:0]  irq_enable
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_active;

  // The ready, request and valid outputs are the access state, and at most
  // one of them is high at a time. With none high the slave is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      request <= 1'b0;
      irq <= 1'b0;
    end else begin
      core_active <= core_reset_early_n && core_reset_n;
      irq <= |(irq_status & irq_enable);

      if (s_axi_arready) begin
        s_axi_arready <= 1'b0;
        request <= 1'b1;
      end else if (s_axi_awready) begin
        // Every register is written as a whole word, so a partial strobe is
        // refused here and never reaches the register file.
        s_axi_awready <= 1'b0;
        s_axi_wready <= 1'b0;
        if (&s_axi_wstrb) begin
          request <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= SLVERR;
        end
      end else if (request) begin
        // A core reset seen here wins over an acknowledge in the same cycle.
        if (!core_active || acknowledge) begin
          request <= 1'b0;
          if (request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (!core_active || response_error) ? SLVERR : OKAY;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= (!core_active || response_error) ? SLVERR : OKAY;
            s_axi_rdata <= core_active ? response_data : '0;
          end
        end
      end else if (s_axi_rvalid) begin
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
          s_axi_rresp <= OKAY;
          s_axi_rdata <= '0;
        end
      end else if (s_axi_bvalid) begin
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
          s_axi_bresp <= OKAY;
        end
      end else if (core_active && s_axi_arvalid) begin
        s_axi_arready <= 1'b1;
      end else if (core_active && s_axi_awvalid && s_axi_wvalid) begin
        s_axi_awready <= 1'b1;
        s_axi_wready <= 1'b1;
      end
    end
  end

  // access capture
  logic capture_clock;

  ceq_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (s_axi_arready || s_axi_awready),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  // The capture registers load at the handshake edge of either channel and
  // are read only while the request is up, so they need no reset.
  always_ff @(posedge capture_clock) begin
    request_write <= s_axi_awready;
    request_address <= s_axi_awready ? s_axi_awaddr : s_axi_araddr;
    request_data <= s_axi_wdata;
  end

endmodule
