// AXI4-Lite master on the lite_phase edges

module erc_lite_master (
  input  logic        clk,
  input  logic        lite_phase,
  input  logic        lite_rst_n,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  input  int          request_order,
  input  int          request_delay,
  output logic        done_valid,
  output logic [31:0] done_data,
  output logic [1:0]  done_response,
  output int          errors
);

  localparam int TIMEOUT_EDGES = 2000;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          delay;
  } request_t;

  request_t requests [$];

  initial
    errors = 0;

  // The master's own clock edge: lite_phase high at one core edge means a lite edge at the next.
  // after_edge tells, in the low phase, whether the core edge just passed was a lite edge, and
  // in_reset is lite_rst_n as the master saw it on that edge.
  logic lite_edge = 1'b0;
  logic after_edge = 1'b0;
  logic in_reset = 1'b1;
  always @(posedge clk) begin
    lite_edge <= lite_phase;
    after_edge <= lite_edge;
    if (lite_edge)
      in_reset <= !lite_rst_n;
  end

  // Queue accesses; order 0 sends AW and W together, 1 sends AW first, 2 sends W first, and the
  // second channel follows the first's handshake after delay lite_clk edges. A read holds
  // RREADY low for delay lite_clk edges of RVALID.
  always @(posedge clk)
    if (request_valid) begin
      request_t request;
      request.write = request_write;
      request.address = request_address;
      request.data = request_data;
      request.strobe = request_strobe;
      request.order = request_order;
      request.delay = request_delay;
      requests.push_back(request);
    end

  task automatic report(input string text);
    errors++;
    $display("ERROR lite master at %0t: %s", $time, text);
  endtask

  // Put noise on every channel whose valid is low, since the slave must not look at it
  task automatic scramble();
    if (!s_axil_awvalid)
      s_axil_awaddr = 12'($urandom);
    if (!s_axil_wvalid) begin
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
    end
    if (!s_axil_arvalid)
      s_axil_araddr = 12'($urandom);
  endtask

  task automatic next_edge();
    do
      @(posedge clk);
    while (!lite_edge);
  endtask

  task automatic run_write(input request_t request, output logic [1:0] answer);
    bit aw_done;
    bit w_done;
    int edges;
    int wait_edges;
    s_axil_awaddr = request.address;
    s_axil_wdata = request.data;
    s_axil_wstrb = request.strobe;
    s_axil_awvalid = request.order != 2;
    s_axil_wvalid = request.order != 1;
    s_axil_bready = 1'b1;
    scramble();
    aw_done = 0;
    w_done = 0;
    edges = 0;
    wait_edges = request.delay;
    answer = 2'bxx;
    while (1) begin
      next_edge();
      edges++;
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1;
      if (s_axil_bvalid && s_axil_bready) begin
        answer = s_axil_bresp;
        if (!(aw_done && w_done))
          report($sformatf("write response to %h before its address and data were taken", request.address));
        break;
      end
      if (edges > TIMEOUT_EDGES) begin
        report($sformatf("write to %h timed out", request.address));
        break;
      end
      @(negedge clk);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if ((request.order == 1 && aw_done && !w_done) || (request.order == 2 && w_done && !aw_done))
        wait_edges--;
      if (request.order == 1 && aw_done && !w_done && wait_edges < 0) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strobe;
      end
      if (request.order == 2 && w_done && !aw_done && wait_edges < 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = request.address;
      end
      scramble();
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    scramble();
  endtask

  task automatic run_read(input request_t request, output logic [31:0] data, output logic [1:0] answer);
    bit ar_done;
    int edges;
    int held_edges;
    s_axil_araddr = request.address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = request.delay == 0;
    held_edges = 0;
    ar_done = 0;
    edges = 0;
    data = 'x;
    answer = 2'bxx;
    while (1) begin
      next_edge();
      edges++;
      if (s_axil_arvalid && s_axil_arready)
        ar_done = 1;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        answer = s_axil_rresp;
        if (!ar_done)
          report($sformatf("read data from %h before its address was taken", request.address));
        break;
      end
      if (edges > TIMEOUT_EDGES) begin
        report($sformatf("read of %h timed out", request.address));
        break;
      end
      @(negedge clk);
      if (ar_done)
        s_axil_arvalid = 1'b0;
      if (s_axil_rvalid && !s_axil_rready) begin
        held_edges++;
        s_axil_rready = held_edges >= request.delay;
      end
      scramble();
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scramble();
  endtask

  // Serve queued accesses one at a time
  initial begin
    request_t    request;
    logic [31:0] data;
    logic [1:0]  answer;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    done_valid = 1'b0;
    forever begin
      @(negedge clk);
      done_valid = 1'b0;
      scramble();
      if (after_edge && !in_reset && requests.size() > 0) begin
        request = requests.pop_front();
        data = '0;
        if (request.write)
          run_write(request, answer);
        else
          run_read(request, data, answer);
        done_valid = 1'b1;
        done_data = data;
        done_response = answer;
      end
    end
  end

  // Check the slave's handshake rules on every lite_clk edge
  logic        bvalid_waiting = 1'b0;
  logic        rvalid_waiting = 1'b0;
  logic [31:0] held_rdata;
  always @(posedge clk) begin
    if (!lite_rst_n) begin
      bvalid_waiting <= 1'b0;
      rvalid_waiting <= 1'b0;
    end else if (lite_edge) begin
      if (bvalid_waiting && !s_axil_bvalid)
        report("bvalid fell before bready");
      if (rvalid_waiting && (!s_axil_rvalid || s_axil_rdata !== held_rdata))
        report("rvalid fell or rdata changed before rready");
      bvalid_waiting <= s_axil_bvalid && !s_axil_bready;
      rvalid_waiting <= s_axil_rvalid && !s_axil_rready;
      held_rdata <= s_axil_rdata;
    end
  end

endmodule
