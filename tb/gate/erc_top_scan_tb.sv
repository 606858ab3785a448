// Scan shift testbench of the top netlist

`timescale 1ns/1ps

module erc_top_scan_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         lite_rst_n;
  logic         lite_phase;
  logic         lkp_valid;
  logic         lkp_ready;
  logic [63:0]  lkp_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [16:0]  m_axis_tuser;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         done;
  int           errors;

  // Shift clock, 100 MHz
  always #5 clk = !clk;

  erc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_phase     (lite_phase),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_data       (lkp_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  erc_scan_shift #(.CHAINS(20)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // Drive every functional input at random, resets included, which shifting must ignore
  always @(negedge clk) begin
    rst_n = $random;
    lite_rst_n = $random;
    lite_phase = $random;
    lkp_valid = $random;
    lkp_data = {$random, $random};
    m_axi_arready = $random;
    m_axi_rvalid = $random;
    m_axi_rdata = {8{$random}};
    m_axi_rresp = $random;
    m_axi_rlast = $random;
    m_axis_tready = $random;
    s_axil_awvalid = $random;
    s_axil_awaddr = $random;
    s_axil_wvalid = $random;
    s_axil_wdata = $random;
    s_axil_wstrb = $random;
    s_axil_bready = $random;
    s_axil_arvalid = $random;
    s_axil_araddr = $random;
    s_axil_rready = $random;
  end

  initial begin
    wait (done);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

endmodule
