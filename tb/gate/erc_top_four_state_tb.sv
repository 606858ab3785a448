// Four-state run of the top netlist from reset

`timescale 1ns/1ps

module erc_top_four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         lite_phase = 1'b0;
  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic [63:0]  lkp_data = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [16:0]  m_axis_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [19:0]  scan_out;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Core clock, and a lite_clk edge on every other core edge
  always #0.5 clk = !clk;

  always @(negedge clk)
    lite_phase <= !lite_phase;

  // Copy of the gate's enable. At a falling edge it tells whether the next rising edge is a
  // lite_clk edge.
  logic lite_open = 1'b0;

  always @(posedge clk)
    lite_open <= lite_phase;

  int cycle = 0;
  int errors = 0;
  bit released = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Check every control output in every cycle after the release, and the payloads while valid
  task automatic unknown(input string port, input logic [511:0] value, input int width);
    logic [511:0] mask;
    logic [511:0] shifted;
    string        text;
    mask = (width == 512) ? '1 : ((512'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      errors++;
      text = "";
      for (int digit = (width - 1) / 4; digit >= 0; digit--) begin
        shifted = value >> (4 * digit);
        text = {text, $sformatf("%h", shifted[3:0])};
      end
      $display("four-state: cycle %0d: %s is %s", cycle, port, text);
      $fflush;
      if (errors == 20) begin
        $display("FOUR-STATE FAIL: stopped at 20 unknown values");
        $finish;
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      unknown("lkp_ready", lkp_ready, 1);
      unknown("m_axi_arvalid", m_axi_arvalid, 1);
      unknown("m_axi_arlen", m_axi_arlen, 8);
      unknown("m_axi_arsize", m_axi_arsize, 3);
      unknown("m_axi_arburst", m_axi_arburst, 2);
      unknown("m_axi_rready", m_axi_rready, 1);
      unknown("m_axis_tvalid", m_axis_tvalid, 1);
      unknown("m_axis_tlast", m_axis_tlast, 1);
      unknown("s_axil_awready", s_axil_awready, 1);
      unknown("s_axil_wready", s_axil_wready, 1);
      unknown("s_axil_bvalid", s_axil_bvalid, 1);
      unknown("s_axil_arready", s_axil_arready, 1);
      unknown("s_axil_rvalid", s_axil_rvalid, 1);
      if (m_axi_arvalid === 1'b1)
        unknown("m_axi_araddr", m_axi_araddr, 40);
      if (m_axis_tvalid === 1'b1) begin
        unknown("m_axis_tuser", m_axis_tuser, 17);
        unknown("m_axis_tdata", m_axis_tdata, 512);
      end
      if (s_axil_bvalid === 1'b1)
        unknown("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1) begin
        unknown("s_axil_rresp", s_axil_rresp, 2);
        unknown("s_axil_rdata", s_axil_rdata, 32);
      end
    end
  end

  // Hold every ready low for 30 cycles after the release, so that a valid flop without its
  // reset keeps its unknown value, then take about three transfers in four cycles. The readies
  // change just after the rising edge, so at the falling edge they show what the next rising
  // edge will take.
  int released_cycles = 0;

  always @(posedge clk) begin
    #0.1;
    if (released)
      released_cycles++;
    m_axi_arready = released_cycles > 30 && released_cycles % 4 != 1;
    m_axis_tready = released_cycles > 30 && released_cycles % 4 != 2;
    s_axil_bready = released_cycles > 30 && released_cycles % 8 < 6;
    s_axil_rready = released_cycles > 30 && released_cycles % 8 < 6;
  end

  // Read memory: five beats a burst, two cycles after the address
  logic [39:0] addresses [0:15];
  int          reads = 0;
  int          served = 0;
  int          beat = 0;
  int          delay = 2;
  bit          beat_fires = 0;
  logic [31:0] word;

  always @(negedge clk) begin
    if (!rst_n) begin
      served = reads;
      beat = 0;
      delay = 2;
      beat_fires = 0;
    end
    if (rst_n && m_axi_arvalid === 1'b1 && m_axi_arready) begin
      addresses[reads % 16] = m_axi_araddr;
      reads++;
    end

    if (beat_fires) begin
      beat++;
      if (beat == 5) begin
        beat = 0;
        served++;
        delay = 2;
      end
    end
    m_axi_rvalid = 1'b0;
    m_axi_rlast = 1'b0;
    if (served < reads && delay > 0)
      delay--;
    else if (served < reads) begin
      m_axi_rvalid = 1'b1;
      m_axi_rlast = beat == 4;
      word = addresses[served % 16][31:0] ^ (32'h9E37_79B9 * 32'(beat + 1));
      m_axi_rdata = {8{word}};
      if (beat == 4)
        m_axi_rdata[31:0] = 32'h6C6A_6866;
    end
    beat_fires = m_axi_rvalid && m_axi_rready === 1'b1;
  end

  // Result stream
  int stream_beats = 0;

  always @(negedge clk)
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      stream_beats++;

  // Register access on lite_clk edges
  // A handshake is judged at the falling edge before a lite_clk edge, and the channel is
  // released at the falling edge after it.
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_fire;
    bit data_fire;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_fire = lite_open && s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = lite_open && s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge clk);
      if (address_fire)
        s_axil_awvalid = 1'b0;
      if (data_fire)
        s_axil_wvalid = 1'b0;
    end
    while (!(lite_open && s_axil_bvalid === 1'b1 && s_axil_bready))
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    bit address_fire;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      address_fire = lite_open && s_axil_arready === 1'b1;
      @(negedge clk);
      if (address_fire)
        s_axil_arvalid = 1'b0;
    end
    while (!(lite_open && s_axil_rvalid === 1'b1 && s_axil_rready))
      @(negedge clk);
    data = s_axil_rdata;
    @(negedge clk);
  endtask

  // Lookups, one a cycle while lkp_ready allows
  task automatic send(input logic [31:0] row, input logic [15:0] bag, input bit last);
    lkp_data = {11'd0, last, bag, 4'd0, row};
    lkp_valid = 1'b1;
    while (lkp_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    lkp_valid = 1'b0;
  endtask

  task automatic wait_results(input int count);
    int start;
    int target;
    start = cycle;
    target = stream_beats + 4 * count;
    while (stream_beats < target && cycle - start < 600)
      @(negedge clk);
    if (stream_beats < target) begin
      errors++;
      $display("four-state: only %0d of %0d result beats", stream_beats - target + 4 * count, 4 * count);
    end
  endtask

  // Reset, configure, a bag of misses and a merge, a bag of hits, register reads, then each
  // reset alone with traffic inside
  initial begin
    logic [31:0] value;
    int          reads_before;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    released = 1;
    $display("four-state: cycle %0d: resets released", cycle);
    $fflush;

    lite_write(12'h100, 32'h0000_0100);
    lite_write(12'h200, 32'd100);
    lite_write(12'h000, 32'h1);
    $display("four-state: cycle %0d: table 0 set, enabled", cycle);
    $fflush;

    send(32'd5, 16'd1, 1'b0);
    send(32'd5, 16'd1, 1'b0);
    send(32'd9, 16'd1, 1'b1);
    wait_results(1);
    $display("four-state: cycle %0d: bag of two misses and a merge done, %0d reads", cycle, reads);
    $fflush;

    send(32'd9, 16'd2, 1'b0);
    send(32'd5, 16'd2, 1'b0);
    send(32'd5, 16'd2, 1'b0);
    send(32'd9, 16'd2, 1'b1);
    wait_results(1);
    $display("four-state: cycle %0d: bag of four hits done", cycle);
    $fflush;

    lite_read(12'h010, value);
    $display("four-state: cycle %0d: HIT_COUNT %0d", cycle, value);
    if (value !== 32'd4) begin
      errors++;
      $display("four-state: HIT_COUNT reads %h, want 4", value);
    end
    lite_read(12'h004, value);
    $display("four-state: cycle %0d: STATUS %h", cycle, value);
    if (reads != 2) begin
      errors++;
      $display("four-state: %0d reads issued, want 2", reads);
    end

    // Core reset alone with a read outstanding
    reads_before = reads;
    send(32'd17, 16'd3, 1'b1);
    while (reads == reads_before)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (12)
      @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: cycle %0d: core reset released with a read outstanding", cycle);
    $fflush;
    send(32'd17, 16'd4, 1'b0);
    send(32'd5, 16'd4, 1'b1);
    wait_results(1);
    $display("four-state: cycle %0d: bag after the core reset done", cycle);
    $fflush;

    // Control reset alone, then enable again
    lite_rst_n = 1'b0;
    repeat (12)
      @(negedge clk);
    lite_rst_n = 1'b1;
    $display("four-state: cycle %0d: control reset released", cycle);
    $fflush;
    lite_write(12'h000, 32'h1);
    send(32'd9, 16'd5, 1'b0);
    send(32'd21, 16'd5, 1'b1);
    wait_results(1);
    $display("four-state: cycle %0d: bag after the control reset done, %0d reads in all", cycle, reads);
    $fflush;
    repeat (20)
      @(negedge clk);

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown or wrong values", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.0);
    $display("FOUR-STATE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
