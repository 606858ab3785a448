// Ambriz-ERC top-level testbench

module erc_tb;

  import erc_tb_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] HIT_COUNT = 12'h010;
  localparam logic [11:0] MISS_COUNT = 12'h014;
  localparam logic [11:0] MERGE_COUNT = 12'h018;
  localparam logic [11:0] BAG_COUNT = 12'h01C;
  localparam logic [11:0] ERROR_COUNT = 12'h020;
  localparam logic [11:0] BASE = 12'h100;
  localparam logic [11:0] ANCHOR = 12'h200;

  localparam longint WATCHDOG_CYCLES = 400000;

  typedef struct packed {
    logic [3:0]  table_index;
    logic [31:0] row;
  } key_t;

  // Clock, resets and lite_phase
  real    period_ns = 0.943;
  string  test_name = "workload";
  int     seed = 1;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   lite_rst_n = 1'b0;
  logic   lite_phase = 1'b0;
  logic   lite_edge = 1'b0;
  longint cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps * 1.0e-3);
      clk = 1'b0;
      #((period_ps - high_ps) * 1.0e-3);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Put a lite_clk edge on every other core edge. Read at a core edge, before its update,
  // lite_edge tells whether that edge is a lite_clk edge.
  always @(negedge clk)
    lite_phase <= !lite_phase;

  always @(posedge clk)
    lite_edge <= lite_phase;

  // Design under test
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

  // Lookup driver and its feed
  typedef struct {
    logic [63:0] data;
    logic        expect_error;
    int          gap;
  } lookup_item_t;

  lookup_item_t lookup_outbox [$];
  logic         feed_valid = 1'b0;
  logic [63:0]  feed_data = '0;
  logic         feed_error = 1'b0;
  logic [15:0]  feed_gap = '0;
  logic         driver_pause = 1'b0;
  logic [15:0]  hold_first_table = '0;
  logic [15:0]  first_table_presented;
  logic         accept_valid;
  logic [63:0]  accept_data;
  logic         accept_error;

  erc_lookup_driver driver (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lkp_valid             (lkp_valid),
    .lkp_ready             (lkp_ready),
    .lkp_data              (lkp_data),
    .push_valid            (feed_valid),
    .push_data             (feed_data),
    .push_error            (feed_error),
    .push_gap              (feed_gap),
    .pause                 (driver_pause),
    .hold_first_table      (hold_first_table),
    .accept_valid          (accept_valid),
    .accept_data           (accept_data),
    .accept_error          (accept_error),
    .first_table_presented (first_table_presented)
  );

  // Memory model and its settings
  typedef struct {
    logic [39:0] address;
    int          times;
    fail_kind_t  kind;
    int          beat;
  } fail_item_t;

  fail_item_t fail_outbox [$];
  int         memory_arready_percent = 100;
  int         memory_beat_percent = 100;
  int         memory_latency_min = 2;
  int         memory_latency_max = 2;
  logic       memory_hold = 1'b0;
  int         release_pending = 0;
  int         memory_release = 0;
  logic       fail_valid = 1'b0;
  logic [39:0] fail_address = '0;
  int         fail_times = 0;
  fail_kind_t fail_kind = FAIL_NONE;
  int         fail_beat = 0;
  int         memory_reads;
  int         memory_failed;
  int         memory_outstanding;
  int         memory_errors;

  erc_axi_memory memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .arready_percent (memory_arready_percent),
    .beat_percent    (memory_beat_percent),
    .latency_min     (memory_latency_min),
    .latency_max     (memory_latency_max),
    .hold            (memory_hold),
    .release_count   (memory_release),
    .fail_valid      (fail_valid),
    .fail_address    (fail_address),
    .fail_times      (fail_times),
    .fail_kind_in    (fail_kind),
    .fail_beat_in    (fail_beat),
    .reads_total     (memory_reads),
    .failed_total    (memory_failed),
    .outstanding     (memory_outstanding),
    .errors          (memory_errors)
  );

  // Stream sink and its settings
  int   sink_ready_percent = 100;
  logic sink_stall = 1'b0;
  int   sink_stall_after_beats = -1;
  int   sink_stall_cycles = 0;
  int   sink_beats;
  int   sink_errors;

  erc_stream_sink sink (
    .clk               (clk),
    .rst_n             (rst_n),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .ready_percent     (sink_ready_percent),
    .stall             (sink_stall),
    .stall_after_beats (sink_stall_after_beats),
    .stall_cycles      (sink_stall_cycles),
    .beats_taken       (sink_beats),
    .errors            (sink_errors)
  );

  // AXI4-Lite master and its requests
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          delay;
  } lite_item_t;

  lite_item_t  lite_outbox [$];
  int          lite_posted = 0;
  int          control_writes_open = 0;
  int          lite_completed = 0;
  lite_item_t  lite_requests [int];
  logic [31:0] lite_data [int];
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  int          request_order = 0;
  int          request_delay = 0;
  logic        done_valid;
  logic [31:0] done_data;
  logic [1:0]  done_response;
  int          master_errors;

  erc_lite_master master (
    .clk             (clk),
    .lite_phase      (lite_phase),
    .lite_rst_n      (lite_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .request_order   (request_order),
    .request_delay   (request_delay),
    .done_valid      (done_valid),
    .done_data       (done_data),
    .done_response   (done_response),
    .errors          (master_errors)
  );

  // Scoreboard and the reference model's results
  typedef struct {
    result_t     data;
    logic [16:0] user;
  } reference_item_t;

  reference_item_t   reference_outbox [$];
  logic              reference_valid = 1'b0;
  result_t           reference_data = '0;
  logic [16:0]       reference_user = '0;
  logic [15:0][31:0] shadow_base = '0;
  logic [15:0][7:0]  shadow_anchor = '0;
  logic              shadow_enable = 1'b0;
  int                results_received;
  int                results_flagged;
  int                bags_dropped;
  int                scoreboard_pending;
  int                references_left;
  int                scoreboard_errors;

  erc_scoreboard scoreboard (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept_valid     (accept_valid),
    .accept_data      (accept_data),
    .accept_error     (accept_error),
    .table_base       (shadow_base),
    .table_anchor     (shadow_anchor),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .reference_valid  (reference_valid),
    .reference_data   (reference_data),
    .reference_user   (reference_user),
    .results_received (results_received),
    .results_flagged  (results_flagged),
    .bags_dropped     (bags_dropped),
    .pending          (scoreboard_pending),
    .references_left  (references_left),
    .errors           (scoreboard_errors)
  );

  // Move queued work to the components, one item a cycle each
  always @(posedge clk) begin
    lookup_item_t    lookup_item;
    fail_item_t      fail_item;
    lite_item_t      lite_item;
    reference_item_t reference_item;

    feed_valid <= 1'b0;
    if (rst_n && lookup_outbox.size() > 0) begin
      lookup_item = lookup_outbox.pop_front();
      feed_valid <= 1'b1;
      feed_data <= lookup_item.data;
      feed_error <= lookup_item.expect_error;
      feed_gap <= 16'(lookup_item.gap);
    end

    fail_valid <= 1'b0;
    if (fail_outbox.size() > 0) begin
      fail_item = fail_outbox.pop_front();
      fail_valid <= 1'b1;
      fail_address <= fail_item.address;
      fail_times <= fail_item.times;
      fail_kind <= fail_item.kind;
      fail_beat <= fail_item.beat;
    end

    memory_release <= release_pending;
    release_pending = 0;

    request_valid <= 1'b0;
    if (lite_outbox.size() > 0) begin
      lite_item = lite_outbox.pop_front();
      request_valid <= 1'b1;
      request_write <= lite_item.write;
      request_address <= lite_item.address;
      request_data <= lite_item.data;
      request_strobe <= lite_item.strobe;
      request_order <= lite_item.order;
      request_delay <= lite_item.delay;
    end

    reference_valid <= 1'b0;
    if (rst_n && reference_outbox.size() > 0) begin
      reference_item = reference_outbox.pop_front();
      reference_valid <= 1'b1;
      reference_data <= reference_item.data;
      reference_user <= reference_item.user;
    end
  end

  // Count transfers at the ports
  int          lookups_posted = 0;
  int          lookups_accepted = 0;
  bit          measuring = 0;
  int          measured_accepted = 0;
  longint      measured_offered = 0;
  int          reads_total = 0;
  int          read_count [logic [39:0]];
  int          fail_times_of [logic [39:0]];
  longint      ready_rise_cycle = -1;
  longint      first_accept_cycle = -1;
  bit          watch_first_accept = 0;

  always @(posedge clk) begin
    if (rst_n && lkp_valid) begin
      if (measuring)
        measured_offered++;
      if (lkp_ready) begin
        lookups_accepted++;
        if (measuring)
          measured_accepted++;
        if (watch_first_accept) begin
          first_accept_cycle = cycle;
          watch_first_accept = 0;
        end
      end
    end
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      reads_total++;
      read_count[m_axi_araddr] = read_count.exists(m_axi_araddr) ? read_count[m_axi_araddr] + 1 : 1;
    end
    if (done_valid) begin
      complete_access(lite_requests[lite_completed], done_response);
      lite_data[lite_completed] = done_data;
      lite_requests.delete(lite_completed);
      lite_completed++;
    end
  end

  // Failures and progress
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR bench cycle %0d: %s", cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  function automatic int total_errors();
    return errors + scoreboard_errors + memory_errors + sink_errors + master_errors;
  endfunction

  task automatic finish_run();
    note($sformatf("%0d lookups, %0d results (%0d flagged), %0d reads (%0d failed), %0d bags dropped by resets",
                   lookups_accepted, results_received, results_flagged, reads_total, memory_failed, bags_dropped));
    if (scoreboard_pending != 0)
      fail($sformatf("%0d bags still without a result", scoreboard_pending));
    if (memory_reads != reads_total)
      fail($sformatf("the memory model took %0d reads, the port monitor saw %0d", memory_reads, reads_total));
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL: watchdog");
      $finish;
    end


  // Port rules around resets and the enable
  // Outputs must reach their reset values within 5 cycles of the reset's own clock, and no
  // lookup may be accepted later than two cycles after the B response of an ENABLE = 0 write.
  longint core_reset_age = 0;
  longint lite_reset_edges = 0;
  longint lite_reset_age = 0;
  longint enable_low_age = 0;
  longint walk_cycles = 0;
  bit     walk_pending = 0;
  logic   bvalid_seen = 1'b0;
  longint bvalid_rise_cycle = 0;
  longint last_accept_cycle = -1;

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    lite_reset_age <= lite_rst_n ? 0 : lite_reset_age + 1;
    if (lite_rst_n)
      lite_reset_edges <= 0;
    else if (lite_edge)
      lite_reset_edges <= lite_reset_edges + 1;
    enable_low_age <= (shadow_enable || control_writes_open > 0) ? 0 : enable_low_age + 1;
    bvalid_seen <= s_axil_bvalid === 1'b1;
    if (s_axil_bvalid === 1'b1 && !bvalid_seen)
      bvalid_rise_cycle <= cycle;
    if (rst_n && lkp_valid && lkp_ready === 1'b1)
      last_accept_cycle <= cycle;

    if (!rst_n && core_reset_age >= 5) begin
      if (lkp_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("core reset: lkp_ready %b arvalid %b rready %b tvalid %b", lkp_ready, m_axi_arvalid,
                       m_axi_rready, m_axis_tvalid));
    end
    if (!lite_rst_n && lite_reset_edges >= 5) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("control reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                       s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    if (rst_n && core_reset_age == 0 && lkp_ready !== 1'b0
        && ((lite_rst_n && enable_low_age >= 8) || (!lite_rst_n && lite_reset_edges >= 6)))
      fail("lkp_ready is high while ENABLE is 0");

    // Count the tag walk after a core reset
    if (!rst_n) begin
      walk_pending <= 1;
      walk_cycles <= 0;
    end else if (walk_pending) begin
      walk_cycles <= walk_cycles + 1;
      if (lkp_ready === 1'b1) begin
        walk_pending <= 0;
        ready_rise_cycle <= cycle;
        if (walk_cycles < 128)
          fail($sformatf("lkp_ready rose %0d cycles after the core reset, before a 128-set walk", walk_cycles));
      end
    end
  end

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address == CTRL && strobe[0])
      shadow_enable = data[0];
    if (address >= BASE && address < BASE + 12'h40)
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          shadow_base[(address - BASE) >> 2][8*byte_index +: 8] = data[8*byte_index +: 8];
    if (address >= ANCHOR && address < ANCHOR + 12'h40 && strobe[0])
      shadow_anchor[(address - ANCHOR) >> 2] = data[7:0];
  endfunction

  // Check an answered access and follow the registers it wrote
  task automatic complete_access(input lite_item_t item, input logic [1:0] response);
    if (response !== 2'b00)
      fail($sformatf("access to %h answered %b", item.address, response));
    if (item.write)
      shadow_write(item.address, item.data, item.strobe);
    if (item.write && item.address == CTRL) begin
      control_writes_open--;
      if (item.strobe[0] && !item.data[0] && last_accept_cycle > bvalid_rise_cycle + 1)
        fail($sformatf("lookup accepted in cycle %0d, after the B response of ENABLE = 0 in cycle %0d",
                       last_accept_cycle, bvalid_rise_cycle - 1));
    end
  endtask

  // Register access
  function automatic int lite_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input int order, input int delay = 0);
    lite_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    item.order = order;
    item.delay = delay;
    lite_outbox.push_back(item);
    if (write && address == CTRL)
      control_writes_open++;
    lite_requests[lite_posted] = item;
    lite_posted++;
    return lite_posted - 1;
  endfunction

  task automatic lite_wait(input int ticket);
    while (lite_completed <= ticket)
      @(posedge clk);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input int order = 0);
    lite_wait(lite_post(1, address, data, strobe, order));
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, input int ready_delay = 0);
    int ticket;
    ticket = lite_post(0, address, 32'd0, 4'h0, 0, ready_delay);
    lite_wait(ticket);
    data = lite_data[ticket];
  endtask

  task automatic lite_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    lite_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, want %h under mask %h", address, data, want, mask));
  endtask

  // Write an anchor while no bag of that table is being opened
  task automatic write_anchor(input logic [3:0] table_index, input logic [7:0] value);
    hold_first_table[table_index] = 1'b1;
    repeat (2)
      @(posedge clk);
    while (first_table_presented[table_index])
      @(posedge clk);
    lite_write(ANCHOR + {6'd0, table_index, 2'b00}, {24'd0, value});
    hold_first_table[table_index] = 1'b0;
  endtask

  // Write a table register with one channel taken long before the other, and offer a bag of
  // lookups in between, which must still use the old value
  task automatic write_around_lookups(input logic [11:0] address, input logic [31:0] data, input key_t keys [$],
                                      input int order);
    int ticket;
    int accepted;
    accepted = lookups_accepted;
    ticket = lite_post(1, address, data, 4'hF, order, 40);
    do
      @(posedge clk);
    while (!(lite_edge && (order == 1 ? (s_axil_awvalid && s_axil_awready === 1'b1)
                                      : (s_axil_wvalid && s_axil_wready === 1'b1))));
    bag(keys);
    wait_accepted(accepted + keys.size(), 60);
    if (order == 1 ? s_axil_wvalid : s_axil_awvalid)
      fail("the second channel of the write was offered before the lookups were taken");
    lite_wait(ticket);
  endtask

  // Default tables
  function automatic logic [31:0] default_base(input int table_index);
    return 32'h0100_0000 + table_index * 32'h0011_2230;
  endfunction

  function automatic logic [7:0] default_anchor(input int table_index);
    return 8'(96 + (table_index * 5) % 16);
  endfunction

  task automatic program_tables();
    for (int t = 0; t < 16; t++) begin
      lite_write(BASE + 12'(4 * t), default_base(t));
      lite_write(ANCHOR + 12'(4 * t), {24'd0, default_anchor(t)});
    end
  endtask

  task automatic start(input bit configure = 1);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    shadow_base = '0;
    shadow_anchor = '0;
    shadow_enable = 1'b0;
    note("reset released");
    if (configure) begin
      program_tables();
      lite_write(CTRL, 32'h1);
      note("tables programmed, enabled");
    end
  endtask

  // Memory faults and holds
  function automatic void set_fail(input logic [39:0] address, input int times, input fail_kind_t kind,
                                   input int beat);
    fail_item_t item;
    item.address = address;
    item.times = times;
    item.kind = kind;
    item.beat = beat;
    fail_outbox.push_back(item);
    fail_times_of[address] = times;
  endfunction

  function automatic void hold_fills();
    memory_hold = 1'b1;
  endfunction

  function automatic void release_fills(input int count);
    if (count < 0)
      memory_hold = 1'b0;
    else
      release_pending += count;
  endfunction

  // Keys and lookups
  logic [15:0] next_bag = 16'h0100;
  int          next_tag = 1;

  function automatic key_t make_key(input int table_index, input int set, input int tag);
    key_t key;
    key.table_index = 4'(table_index);
    key.row = {25'(tag), 7'(set) ^ {4'(table_index), 3'b000}};
    return key;
  endfunction

  function automatic key_t fresh_key(input int table_index, input int set);
    next_tag++;
    return make_key(table_index, set, next_tag * 7919);
  endfunction

  function automatic logic [39:0] key_address(input key_t key);
    return row_address(shadow_base[key.table_index], key.row);
  endfunction

  function automatic int reads_of(input key_t key);
    logic [39:0] address;
    address = key_address(key);
    return read_count.exists(address) ? read_count[address] : 0;
  endfunction

  function automatic bit poisoned(input key_t key);
    logic [39:0] address;
    address = key_address(key);
    return fail_times_of.exists(address) && fail_times_of[address] < 0;
  endfunction

  function automatic void feed(input logic [63:0] data, input bit expect_error, input int gap);
    lookup_item_t item;
    item.data = data;
    item.expect_error = expect_error;
    item.gap = gap;
    lookup_outbox.push_back(item);
    lookups_posted++;
  endfunction

  function automatic int lookups_pending();
    return lookups_posted - lookups_accepted;
  endfunction

  function automatic void lookup(input key_t key, input logic [15:0] bag, input bit last,
                                 input int gap = 0, input int error = -1);
    feed(lookup_word(key.row, key.table_index, bag, last), (error < 0) ? poisoned(key) : error[0], gap);
  endfunction

  // Queue one bag of keys
  function automatic void bag(input key_t keys [$], input int gap = 0, input int error = -1);
    for (int i = 0; i < keys.size(); i++)
      lookup(keys[i], next_bag, i == keys.size() - 1, (i == 0) ? gap : 0, error);
    next_bag++;
  endfunction

  function automatic key_t pick(input key_t pool [$]);
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_accepted(input int count, input int limit = 20000);
    int start_cycle;
    start_cycle = int'(cycle);
    while (lookups_accepted < count && int'(cycle) - start_cycle < limit)
      @(posedge clk);
    if (lookups_accepted < count)
      fail($sformatf("only %0d of %0d lookups accepted", lookups_accepted, count));
  endtask

  task automatic wait_reads(input int count, input int limit = 5000);
    int start_cycle;
    start_cycle = int'(cycle);
    while (reads_total < count && int'(cycle) - start_cycle < limit)
      @(posedge clk);
    if (reads_total < count)
      fail($sformatf("only %0d of %0d reads issued", reads_total, count));
  endtask

  // Wait until every queued lookup is taken and every bag has its result, for four cycles running
  task automatic wait_results(input int limit = 40000);
    int start_cycle;
    int quiet;
    start_cycle = int'(cycle);
    quiet = 0;
    while (quiet < 4 && int'(cycle) - start_cycle < limit) begin
      @(posedge clk);
      if (lookups_pending() == 0 && scoreboard_pending == 0 && reference_outbox.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 4)
      fail($sformatf("timed out with %0d lookups queued and %0d bags without a result", lookups_pending(),
                     scoreboard_pending));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    wait_results();
    polls = 0;
    do begin
      lite_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("STATUS.BUSY stays 1 with nothing in flight");
    if (memory_outstanding != 0)
      fail($sformatf("%0d reads never taken", memory_outstanding));
  endtask

  task automatic wait_flush_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      lite_read(CTRL, value);
      polls++;
    end while (value[1] && polls < 400);
    if (value[1])
      fail("CTRL.FLUSH stays 1");
  endtask

  task automatic wait_failed(input int count, input int limit = 2000);
    int start_cycle;
    start_cycle = int'(cycle);
    while (memory_failed < count && int'(cycle) - start_cycle < limit)
      @(posedge clk);
    if (memory_failed < count)
      fail($sformatf("only %0d of %0d failed fills delivered", memory_failed, count));
  endtask

  // Counters against the bench's own counts
  int epoch_lookups = 0;
  int epoch_reads = 0;
  int epoch_results = 0;
  int epoch_failed = 0;

  function automatic void mark_epoch();
    epoch_lookups = lookups_accepted;
    epoch_reads = reads_total;
    epoch_results = results_received;
    epoch_failed = memory_failed;
  endfunction

  task automatic clear_counters();
    for (logic [11:0] address = HIT_COUNT; address <= ERROR_COUNT; address += 4)
      lite_write(address, $urandom);
    mark_epoch();
  endtask

  task automatic check_counters(input int hits = -1, input int merges = -1);
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] merge;
    logic [31:0] bags;
    logic [31:0] failed;
    lite_read(HIT_COUNT, hit);
    lite_read(MISS_COUNT, miss);
    lite_read(MERGE_COUNT, merge);
    lite_read(BAG_COUNT, bags);
    lite_read(ERROR_COUNT, failed);
    note($sformatf("counters: hit %0d miss %0d merge %0d bag %0d error %0d", hit, miss, merge, bags, failed));
    if (miss != 32'(reads_total - epoch_reads))
      fail($sformatf("MISS_COUNT %0d, reads issued %0d", miss, reads_total - epoch_reads));
    if (hit + miss + merge != 32'(lookups_accepted - epoch_lookups))
      fail($sformatf("hits, misses and merges add to %0d, lookups accepted %0d", hit + miss + merge,
                     lookups_accepted - epoch_lookups));
    if (bags != 32'(results_received - epoch_results))
      fail($sformatf("BAG_COUNT %0d, results received %0d", bags, results_received - epoch_results));
    if (failed != 32'(memory_failed - epoch_failed))
      fail($sformatf("ERROR_COUNT %0d, failed fills %0d", failed, memory_failed - epoch_failed));
    if (hits >= 0 && hit != 32'(hits))
      fail($sformatf("HIT_COUNT %0d, want %0d", hit, hits));
    if (merges >= 0 && merge != 32'(merges))
      fail($sformatf("MERGE_COUNT %0d, want %0d", merge, merges));
  endtask

  // Warm a pool of keys, per_set keys in each set from first_set on
  task automatic warm(output key_t pool [$], input int count, input int first_set = 0, input int per_set = 1);
    key_t keys [$];
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back(fresh_key(i % 16, (first_set + i / per_set) % 128));
    for (int i = 0; i < count; i += 4) begin
      keys.delete();
      for (int j = i; j < i + 4 && j < count; j++)
        keys.push_back(pool[j]);
      bag(keys);
    end
    wait_idle();
  endtask

  // Random bags of hits
  function automatic void hit_bags(input key_t pool [$], input int bags, input int min_size, input int max_size);
    key_t keys [$];
    for (int b = 0; b < bags; b++) begin
      keys.delete();
      for (int i = $urandom_range(max_size, min_size); i > 0; i--)
        keys.push_back(pick(pool));
      bag(keys);
    end
  endfunction

  // Groups of keys for one bag
  key_t group [$];

  function automatic void add(input key_t key, input int times = 1);
    repeat (times)
      group.push_back(key);
  endfunction

  function automatic void send(input int gap = 0, input int error = -1);
    bag(group, gap, error);
    group.delete();
  endfunction

  // Sustained hits
  task automatic test_workload();
    key_t pool [$];
    real  rate;
    int   lookups;
    start();
    note("warming 64 rows, all four ways of 16 sets");
    warm(pool, 64, 0, 4);
    clear_counters();

    note("bags of four or more hits at one lookup a cycle, stream always ready");
    lookups = 0;
    for (int b = 0; b < 480; b++) begin
      for (int i = (b % 8 == 7) ? 8 : 4; i > 0; i--)
        add(pick(pool));
      lookups += group.size();
      send();
    end
    measuring = 1;
    $display("FIGURE hit_window_start_ns %0.1f", $realtime);
    while (lookups_pending() > 0)
      @(posedge clk);
    measuring = 0;
    $display("FIGURE hit_window_end_ns %0.1f", $realtime);

    rate = real'(measured_accepted) / real'(measured_offered);
    note($sformatf("%0d lookups accepted in %0d cycles offered", measured_accepted, measured_offered));
    $display("FIGURE hit_rows_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", measured_offered);
    if (measured_accepted != lookups || rate < 1.0)
      fail($sformatf("hit rate %0.4f rows a cycle, below 1.0", rate));
    wait_idle();
    check_counters(lookups, 0);
  endtask

  // Replacement model
  typedef struct {
    key_t       keys [4];
    bit         valid [4];
    logic [2:0] bits;
  } lru_set_t;

  lru_set_t lru_sets [128];

  function automatic void lru_clear();
    for (int set = 0; set < 128; set++) begin
      lru_sets[set].valid = '{4{1'b0}};
      lru_sets[set].bits = 3'b000;
    end
  endfunction

  // Point the bits away from a way just hit or allocated
  function automatic void lru_touch(input int set, input int way);
    lru_sets[set].bits[0] = way < 2;
    if (way < 2)
      lru_sets[set].bits[1] = way == 0;
    else
      lru_sets[set].bits[2] = way == 2;
  endfunction

  function automatic int lru_victim(input int set);
    for (int way = 0; way < 4; way++)
      if (!lru_sets[set].valid[way])
        return way;
    if (lru_sets[set].bits[0])
      return 2 + int'(lru_sets[set].bits[2]);
    return int'(lru_sets[set].bits[1]);
  endfunction

  function automatic int lru_way(input key_t key);
    int set;
    set = int'(set_index(key.table_index, key.row));
    for (int way = 0; way < 4; way++)
      if (lru_sets[set].valid[way] && lru_sets[set].keys[way] == key)
        return way;
    return -1;
  endfunction

  // Look a key up in the model and return 1 for a miss
  function automatic bit lru_lookup(input key_t key);
    int set;
    int way;
    set = int'(set_index(key.table_index, key.row));
    way = lru_way(key);
    if (way >= 0) begin
      lru_touch(set, way);
      return 0;
    end

    way = lru_victim(set);
    lru_sets[set].keys[way] = key;
    lru_sets[set].valid[way] = 1'b1;
    lru_touch(set, way);
    return 1;
  endfunction

  // Send one bag for each set and compare every key's reads with the model
  task automatic replacement_step(input key_t keys [$], inout int hits);
    int   reads_before [$];
    bit   miss [$];
    key_t members [$];
    for (int i = 0; i < keys.size(); i++) begin
      reads_before.push_back(reads_of(keys[i]));
      miss.push_back(lru_lookup(keys[i]));
      if (!miss[i])
        hits++;
    end

    for (int i = 0; i < keys.size(); i++) begin
      members.push_back(keys[i]);
      if (i == keys.size() - 1 || set_index(keys[i + 1].table_index, keys[i + 1].row)
                                  != set_index(keys[i].table_index, keys[i].row)) begin
        bag(members);
        members.delete();
      end
    end
    wait_idle();

    for (int i = 0; i < keys.size(); i++)
      if (reads_of(keys[i]) - reads_before[i] != int'(miss[i]))
        fail($sformatf("table %0d key of set %0d read %0d times, the replacement rule wants %0d",
                       keys[i].table_index, set_index(keys[i].table_index, keys[i].row),
                       reads_of(keys[i]) - reads_before[i], miss[i]));
  endtask

  // Victim choice after a core reset
  // Every set differs in history from its neighbours at set ^ 1 and set ^ 16, so pseudo-LRU
  // bits read or written at a neighbour's index replace another way. All 128 sets take part
  // because a fault can sit in the bits of one set only.
  task automatic check_replacement();
    int   first_hit [4] = '{1, 2, 0, 3};
    int   second_hit [4] = '{-1, 0, 2, -1};
    key_t cold [128][4];
    key_t keys [$];
    int   history;
    int   hits;
    lru_clear();
    clear_counters();
    hits = 0;

    note("replacement: four cold keys in each set");
    for (int set = 0; set < 128; set++)
      for (int k = 0; k < 4; k++) begin
        cold[set][k] = fresh_key(k, set);
        keys.push_back(cold[set][k]);
      end
    replacement_step(keys, hits);

    note("replacement: one or two hits in each set");
    keys.delete();
    for (int set = 0; set < 128; set++) begin
      history = 2 * ((set >> 4) % 2) + set % 2;
      keys.push_back(cold[set][first_hit[history]]);
      if (second_hit[history] >= 0)
        keys.push_back(cold[set][second_hit[history]]);
    end
    replacement_step(keys, hits);

    note("replacement: a fifth key in each set");
    keys.delete();
    for (int set = 0; set < 128; set++) begin
      if (set < 32 && set % 16 < 2)
        note($sformatf("set %0d: the rule replaces way %0d", set, lru_victim(set)));
      keys.push_back(fresh_key(4, set));
    end
    replacement_step(keys, hits);

    // Look up the kept keys before the replaced one, whose miss would move the victim
    note("replacement: the first four keys again");
    keys.delete();
    for (int set = 0; set < 128; set++) begin
      for (int k = 0; k < 4; k++)
        if (lru_way(cold[set][k]) >= 0)
          keys.push_back(cold[set][k]);
      for (int k = 0; k < 4; k++)
        if (lru_way(cold[set][k]) < 0)
          keys.push_back(cold[set][k]);
    end
    replacement_step(keys, hits);
    check_counters(hits, 0);
  endtask

  // Misses, merges and replays
  task automatic test_misses();
    key_t pool [$];
    key_t twice;
    key_t thrice;
    key_t across;
    key_t same_set [$];
    key_t cluster [$];
    key_t all [$];
    int   reads;
    start();
    check_replacement();

    warm(pool, 32, 64);
    clear_counters();

    note("one cold key two and three times back to back");
    twice = fresh_key(1, 3);
    thrice = fresh_key(2, 5);
    across = fresh_key(3, 7);
    add(twice, 2);
    send();
    add(thrice, 3);
    send();
    add(pool[0]);
    add(across);
    send();
    add(across);
    add(pool[1]);
    send();
    wait_idle();
    if (reads_of(twice) != 1 || reads_of(thrice) != 1 || reads_of(across) != 1)
      fail($sformatf("back-to-back lookups of one cold key read it %0d, %0d and %0d times", reads_of(twice),
                     reads_of(thrice), reads_of(across)));
    check_counters(2, 4);

    note("five keys of one set with the fills held");
    for (int i = 0; i < 5; i++)
      same_set.push_back(fresh_key(i, 40));
    reads = reads_total;
    hold_fills();
    for (int i = 0; i < 5; i++)
      add(same_set[i]);
    send();
    add(same_set[0]);
    add(pool[2]);
    send();
    wait_reads(reads + 4);
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      if (reads_of(same_set[i]) != 1)
        fail($sformatf("key %0d of the locked set read %0d times", i, reads_of(same_set[i])));
    if (reads_of(same_set[4]) != 0)
      fail("the fifth key of a set took a way while all four were locked");
    release_fills(-1);
    wait_idle();
    if (reads_of(same_set[4]) != 1)
      fail($sformatf("the fifth key read %0d times", reads_of(same_set[4])));

    note("merges and replays under random fill latency, five keys a set");
    memory_latency_min = 3;
    memory_latency_max = 40;
    memory_beat_percent = 70;
    memory_arready_percent = 60;
    for (int i = 0; i < 15; i++)
      cluster.push_back(fresh_key(i, 100 + i % 3));
    all = cluster;
    for (int i = 0; i < 8; i++)
      all.push_back(pool[i]);
    for (int b = 0; b < 80; b++) begin
      for (int i = $urandom_range(6, 3); i > 0; i--)
        add(pick(all));
      send($urandom_range(3));
    end
    wait_idle();
    check_counters();
  endtask

  // Failed fills
  task automatic test_errors();
    key_t pool [$];
    key_t poison [$];
    key_t failing;
    key_t slow;
    key_t locked [$];
    fail_kind_t kinds [8];
    int   beats [8];
    int   reads;
    int   failed;
    start();
    warm(pool, 24, 64);
    clear_counters();

    note("every kind of failed fill, on keys that always fail");
    kinds = '{FAIL_SLVERR, FAIL_SLVERR, FAIL_DECERR, FAIL_DECERR, FAIL_LAST_EARLY, FAIL_LAST_EARLY,
              FAIL_LAST_MISSING, FAIL_LAST_EVERY};
    beats = '{0, 3, 4, 1, 2, 0, 0, 0};
    for (int i = 0; i < 8; i++) begin
      poison.push_back(fresh_key(13, 10 + i));
      set_fail(key_address(poison[i]), -1, kinds[i], beats[i]);
      add(pick(pool));
      add(poison[i]);
      add(pick(pool));
      send();
      add(poison[i], 2);
      send();
      for (int j = 0; j < 4; j++)
        add(pick(pool));
      send();
    end
    wait_idle();
    lite_expect(STATUS, 32'h4, 32'h4);
    check_counters();

    note("FILL_ERROR stays until a write of 1 clears it");
    lite_write(STATUS, 32'h0);
    lite_expect(STATUS, 32'h4, 32'h4);
    lite_write(STATUS, 32'h4);
    lite_expect(STATUS, 32'h0, 32'h4);

    note("a failed key looked up after its commit, with its replays held back");
    failing = fresh_key(5, 20);
    slow = fresh_key(6, 21);
    set_fail(key_address(failing), 1, FAIL_SLVERR, 2);
    reads = reads_total;
    failed = memory_failed;
    hold_fills();
    add(failing);
    add(slow);
    add(failing);
    send(0, 1);
    wait_reads(reads + 2);
    release_fills(1);
    wait_failed(failed + 1);
    wait_cycles(16);
    add(failing);
    add(pick(pool));
    send(0, 0);
    wait_cycles(60);
    if (reads_of(failing) != 2)
      fail($sformatf("a failed row was used again before its replays drained (%0d reads)", reads_of(failing)));
    release_fills(-1);
    wait_idle();

    note("a failed key looked up again while its set is fully locked");
    for (int i = 0; i < 4; i++)
      locked.push_back(fresh_key(i, 30));
    set_fail(key_address(locked[0]), 1, FAIL_DECERR, 0);
    reads = reads_total;
    failed = memory_failed;
    hold_fills();
    for (int i = 0; i < 4; i++)
      add(locked[i]);
    add(locked[0]);
    send(0, 1);
    wait_reads(reads + 4);
    release_fills(1);
    wait_failed(failed + 1);
    wait_cycles(16);
    add(locked[0]);
    add(pick(pool));
    send(0, 0);
    wait_cycles(100);
    if (reads_of(locked[0]) != 1)
      fail("a failed key took a way of a fully locked set");
    release_fills(-1);
    wait_idle();
    if (reads_of(locked[0]) != 2)
      fail($sformatf("the failed key was read %0d times, want 2", reads_of(locked[0])));

    note("model case: a key read again after its failed fill, then while its replay waits");
    for (int round = 0; round < 2; round++) begin
      failing = fresh_key(9, 40 + round);
      set_fail(key_address(failing), 1, FAIL_SLVERR, 4);
      failed = memory_failed;
      sink_stall = round == 1;
      add(failing);
      send(0, 1);
      if (round == 0)
        wait_results();
      else begin
        wait_failed(failed + 1);
        wait_cycles(16);
      end
      add(failing);
      send(0, 0);
      wait_cycles(60);
      sink_stall = 0;
      wait_results();
      if (reads_of(failing) != 2)
        fail($sformatf("round %0d: a key after its failed fill was read %0d times, want 2", round,
                       reads_of(failing)));
    end
    wait_idle();

    note("keys that failed read cleanly once the fault is gone");
    for (int i = 0; i < 8; i++) begin
      set_fail(key_address(poison[i]), 0, FAIL_NONE, 0);
      add(poison[i]);
      add(pick(pool));
      send();
    end
    wait_idle();
    check_counters();
  endtask

  // Stream back-pressure
  task automatic test_backpressure();
    key_t pool [$];
    key_t cold [$];
    int   results;
    int   lengths [4];
    start();
    warm(pool, 48);
    clear_counters();

    note("stream stopped while bags of hits keep coming");
    results = results_received;
    sink_stall = 1;
    hit_bags(pool, 8, 4, 4);
    wait_cycles(150);
    if (results_received != results)
      fail("results moved while tready was low");
    sink_stall = 0;
    wait_results();

    note("tready low inside a drain, after each beat");
    lengths = '{1, 2, 7, 30};
    for (int position = 1; position <= 3; position++)
      for (int l = 0; l < 4; l++) begin
        sink_stall_cycles = lengths[l];
        sink_stall_after_beats = sink_beats + 4 + position;
        hit_bags(pool, 6, 4, 4);
        wait_results();
      end
    sink_stall_after_beats = -1;

    note("random tready with hits and misses");
    memory_latency_min = 2;
    memory_latency_max = 25;
    memory_beat_percent = 80;
    for (int phase = 0; phase < 3; phase++) begin
      sink_ready_percent = (phase == 0) ? 30 : (phase == 1) ? 70 : 10;
      for (int b = 0; b < 40; b++) begin
        for (int i = $urandom_range(6, 1); i > 0; i--)
          if ($urandom_range(3) == 0)
            add(fresh_key($urandom_range(15), $urandom_range(127)));
          else
            add(pick(pool));
        send($urandom_range(2));
      end
      wait_results();
    end
    sink_ready_percent = 100;
    wait_idle();
    check_counters();
  endtask

  // Bags of one to three lookups
  task automatic test_short_bags();
    key_t pool [$];
    real  rate;
    start();
    warm(pool, 40);
    clear_counters();

    // A bank drains in four cycles, so bags shorter than four hits run at size / 4 rows a cycle.
    for (int size = 1; size <= 3; size++) begin
      note($sformatf("bags of %0d hits back to back", size));
      hit_bags(pool, 40, size, size);
      measured_accepted = 0;
      measured_offered = 0;
      measuring = 1;
      while (lookups_pending() > 0)
        @(posedge clk);
      measuring = 0;
      rate = real'(measured_accepted) / real'(measured_offered);
      note($sformatf("%0d lookups in %0d cycles offered, %0.3f rows a cycle", measured_accepted,
                     measured_offered, rate));
      if (rate < real'(size) / 4.0)
        fail($sformatf("bags of %0d hits ran at %0.3f rows a cycle, below %0.2f", size, rate, real'(size) / 4.0));
      wait_results();
    end

    note("bags of one to three hits mixed");
    hit_bags(pool, 100, 1, 3);
    wait_results();

    note("short bags with misses");
    memory_latency_min = 2;
    memory_latency_max = 12;
    for (int b = 0; b < 60; b++) begin
      for (int i = $urandom_range(3, 1); i > 0; i--)
        if ($urandom_range(1) == 0)
          add(fresh_key($urandom_range(15), $urandom_range(127)));
        else
          add(pick(pool));
      send();
    end
    wait_results();

    note("single lookups between bags of eight");
    for (int b = 0; b < 40; b++)
      hit_bags(pool, 1, (b % 2 == 0) ? 1 : 8, (b % 2 == 0) ? 1 : 8);
    wait_idle();
    check_counters();
  endtask

  // Anchors sampled per bag
  task automatic test_anchors();
    key_t pool [$];
    key_t cold;
    int   accepted;
    int   reads;
    bit   stop;
    start();
    warm(pool, 32);
    clear_counters();

    note("an anchor write in the middle of a bag");
    accepted = lookups_accepted;
    lookup(pool[5], next_bag, 0);
    lookup(pool[20], next_bag, 0, 40);
    lookup(pool[5], next_bag, 0, 40);
    lookup(pool[21], next_bag, 1);
    next_bag++;
    add(pool[5]);
    add(pool[6]);
    send();
    wait_accepted(accepted + 1);
    write_anchor(5, shadow_anchor[5] + 8'd7);
    wait_results();

    note("an anchor write between a miss and its replay");
    cold = fresh_key(7, 50);
    accepted = lookups_accepted;
    reads = reads_total;
    hold_fills();
    add(cold);
    add(pool[3]);
    add(pool[4]);
    send();
    wait_accepted(accepted + 3);
    wait_reads(reads + 1);
    write_anchor(7, shadow_anchor[7] + 8'd9);
    wait_cycles(10);
    release_fills(-1);
    add(cold);
    add(pool[8]);
    send();
    wait_results();

    note("bags opened between the AW and W handshakes of an ANCHOR write use the old anchor");
    for (int order = 1; order <= 2; order++) begin
      group.delete();
      group.push_back(pool[12]);
      group.push_back(pool[13]);
      group.push_back(fresh_key(12, 60 + order));
      write_around_lookups(ANCHOR + 12'h30, {24'd0, shadow_anchor[12] + 8'd5}, group, order);
      group.delete();
      add(pool[12]);
      add(pool[1]);
      send();
      wait_results();
    end

    note("successive bags of one bank with anchors 10 apart");
    write_anchor(8, 8'd96);
    write_anchor(10, 8'd106);
    write_anchor(9, 8'd101);
    write_anchor(11, 8'd111);
    for (int b = 0; b < 120; b++) begin
      int first_table;
      first_table = 8 + (b % 2) + 2 * ((b / 2) % 2);
      add(pool[first_table]);
      for (int i = (b < 80) ? 3 : 0; i > 0; i--)
        add(pick(pool));
      send();
    end
    wait_results();

    note("anchor writes during traffic");
    stop = 0;
    fork
      begin
        while (!stop) begin
          wait_cycles($urandom_range(60, 10));
          write_anchor(4'($urandom_range(15)), 8'($urandom_range(111, 96)));
        end
      end
    join_none
    for (int b = 0; b < 160; b++) begin
      for (int i = $urandom_range(6, 1); i > 0; i--)
        if ($urandom_range(7) == 0)
          add(fresh_key($urandom_range(15), $urandom_range(127)));
        else
          add(pick(pool));
      send($urandom_range(1));
    end
    wait_results();
    stop = 1;
    wait_cycles(200);
    wait_idle();
    check_counters();
  endtask

  // Control and status registers
  task automatic test_registers();
    key_t pool [$];
    key_t cold [$];
    key_t moved;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unused [12];
    int   polls;
    int   accepted;
    int   reads;
    bit   saw_walk;
    bit   saw_flush;
    longint flush_written;
    start(0);

    note("reset values");
    polls = 0;
    do begin
      lite_read(STATUS, value);
      polls++;
    end while (value[1] && polls < 200);
    lite_expect(CTRL, 32'h0, 32'h3);
    lite_expect(STATUS, 32'h0, 32'h7);
    for (logic [11:0] address = HIT_COUNT; address <= ERROR_COUNT; address += 4)
      lite_expect(address, 32'h0);
    for (int t = 0; t < 16; t++) begin
      lite_expect(BASE + 12'(4 * t), 32'h0);
      lite_expect(ANCHOR + 12'(4 * t), 32'h0, 32'hFF);
    end

    note("every table register written and read back");
    for (int t = 0; t < 16; t++) begin
      pattern = 32'hA5C3_0F00 ^ (32'h0101_0101 * t);
      lite_write(BASE + 12'(4 * t), 32'hFFFF_FFFF);
      lite_expect(BASE + 12'(4 * t), 32'hFFFF_FFFF);
      lite_write(BASE + 12'(4 * t), pattern, 4'hF, t % 3);
      lite_expect(BASE + 12'(4 * t), pattern);
      lite_write(ANCHOR + 12'(4 * t), 32'hFFFF_FF00 | t, 4'hF, (t + 1) % 3);
      lite_expect(ANCHOR + 12'(4 * t), 32'(t), 32'hFF);
    end

    note("read data held while RREADY is low");
    for (int t = 0; t < 4; t++) begin
      pattern = 32'hA5C3_0F00 ^ (32'h0101_0101 * t);
      lite_read(BASE + 12'(4 * t), value, 1 + 3 * t);
      if (value !== pattern)
        fail($sformatf("BASE[%0d] read with RREADY held low gives %h, want %h", t, value, pattern));
    end
    void'(lite_post(0, BASE + 12'h4, 32'd0, 4'h0, 0, 6));
    lite_read(BASE + 12'h8, value);
    if (value !== (32'hA5C3_0F00 ^ 32'h0202_0202))
      fail($sformatf("a read behind one held by RREADY gives %h", value));

    note("byte strobes");
    lite_write(BASE + 12'h0C, 32'h1122_3344);
    lite_write(BASE + 12'h0C, 32'hAABB_CCDD, 4'b0101);
    lite_expect(BASE + 12'h0C, 32'h11BB_33DD);
    lite_write(BASE + 12'h0C, 32'h5566_7788, 4'b1010);
    lite_expect(BASE + 12'h0C, 32'h55BB_77DD);
    lite_write(ANCHOR + 12'h0C, 32'h0000_0077, 4'b1110);
    lite_expect(ANCHOR + 12'h0C, 32'h3, 32'hFF);

    note("unused addresses read 0 and ignore writes");
    unused = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h2FC, 12'h300,
               12'h800, 12'hFFC};
    for (int i = 0; i < 12; i++) begin
      lite_write(unused[i], 32'hFFFF_FFFF);
      lite_expect(unused[i], 32'h0);
    end
    lite_expect(BASE, 32'hA5C3_0F00);
    lite_expect(ANCHOR, 32'h0, 32'hFF);

    program_tables();
    lite_write(CTRL, 32'h1);
    lite_expect(CTRL, 32'h1, 32'h3);
    warm(pool, 16);

    note("ENABLE low holds lookups back");
    lite_write(CTRL, 32'h0);
    accepted = lookups_accepted;
    hit_bags(pool, 2, 4, 4);
    wait_cycles(80);
    if (lookups_accepted != accepted)
      fail("a lookup was accepted with ENABLE low");
    lite_write(CTRL, 32'h1);
    wait_results();

    note("counters after merges and a run of hits");
    clear_counters();
    for (int i = 0; i < 8; i++)
      cold.push_back(fresh_key(i, 64 + i));
    hold_fills();
    for (int i = 0; i < 8; i++) begin
      add(cold[i], 2);
      send();
    end
    wait_cycles(40);
    lite_expect(STATUS, 32'h1, 32'h1);
    release_fills(-1);
    wait_idle();
    lite_expect(STATUS, 32'h0, 32'h3);
    hit_bags(pool, 100, 4, 4);
    wait_idle();
    check_counters(400, 8);
    lite_expect(MISS_COUNT, 32'd8);
    lite_expect(BAG_COUNT, 32'd108);

    note("a counter write clears it");
    for (logic [11:0] address = HIT_COUNT; address <= ERROR_COUNT; address += 4) begin
      lite_write(address, $urandom);
      lite_expect(address, 32'h0);
    end
    mark_epoch();

    note("FLUSH runs a walk and the next lookups miss");
    lite_write(CTRL, 32'h3);
    saw_walk = 0;
    saw_flush = 0;
    polls = 0;
    do begin
      lite_read(CTRL, value);
      saw_flush |= value[1];
      lite_read(STATUS, pattern);
      saw_walk |= pattern[1];
      polls++;
    end while (value[1] && polls < 200);
    if (!saw_flush || !saw_walk)
      fail($sformatf("flush seen %b, walk seen %b", saw_flush, saw_walk));
    reads = reads_total;
    hit_bags(pool, 4, 4, 4);
    wait_idle();
    if (reads_total == reads)
      fail("no row was read again after a flush");

    // The second write acts while the first walk runs, so admission must stay closed for a
    // whole walk of its own after that write's B response.
    note("FLUSH written during a flush walk runs another walk");
    lite_write(CTRL, 32'h3);
    polls = 0;
    do begin
      lite_read(STATUS, pattern);
      polls++;
    end while (!pattern[1] && polls < 100);
    if (!pattern[1])
      fail("STATUS.WALK never read 1 after a FLUSH write");
    lite_write(CTRL, 32'h3);
    flush_written = cycle;
    while (lkp_ready !== 1'b1 && cycle - flush_written < 1000)
      @(posedge clk);
    if (cycle - flush_written < 128)
      fail($sformatf("lkp_ready rose %0d cycles after a FLUSH written during a walk, before a walk of its own",
                     cycle - flush_written));
    wait_flush_done();
    reads = reads_total;
    hit_bags(pool, 2, 4, 4);
    wait_idle();
    if (reads_total == reads)
      fail("no row was read again after the second flush");

    note("FLUSH after a base change reads the new row");
    moved = pool[2];
    reads = reads_of(moved);
    lite_write(BASE + 12'h8, shadow_base[2] + 32'h0004_0000);
    lite_write(CTRL, 32'h3);
    wait_flush_done();
    add(moved);
    send();
    wait_idle();
    if (reads_of(moved) != 1)
      fail($sformatf("the row at the new base was read %0d times", reads_of(moved)));

    note("lookups between the AW and W handshakes of a BASE write use the old base");
    for (int order = 1; order <= 2; order++) begin
      cold.delete();
      cold.push_back(pool[5]);
      cold.push_back(fresh_key(5, 100 + order));
      cold.push_back(pool[5]);
      cold.push_back(fresh_key(5, 102 + order));
      write_around_lookups(BASE + 12'h14, shadow_base[5] + 32'h0000_1000 * order, cold, order);
      wait_idle();
      lite_write(CTRL, 32'h3);
      wait_flush_done();
    end

    // Take every table in turn, because each BASE register has its own write enable. Only a
    // miss shows the sampled base, in its read address.
    note("every BASE register written with AW long before W, misses of its table in between");
    for (int t = 0; t < 16; t++) begin
      cold.delete();
      cold.push_back(fresh_key(t, 16 + 4 * t));
      cold.push_back(pool[t]);
      cold.push_back(fresh_key(t, 18 + 4 * t));
      write_around_lookups(BASE + 12'(4 * t), shadow_base[t] + 32'h0000_2000, cold, 1);
    end
    wait_idle();
    lite_write(CTRL, 32'h3);
    wait_flush_done();

    note("FILL_ERROR and ERROR_COUNT");
    cold.delete();
    cold.push_back(fresh_key(13, 90));
    set_fail(key_address(cold[0]), -1, FAIL_SLVERR, 1);
    add(cold[0]);
    send();
    wait_idle();
    lite_expect(STATUS, 32'h4, 32'h7);
    lite_expect(ERROR_COUNT, 32'd1);
    lite_write(STATUS, 32'h3);
    lite_expect(STATUS, 32'h4, 32'h4);
    lite_write(STATUS, 32'hFFFF_FFFF);
    lite_expect(STATUS, 32'h0, 32'h7);
    check_counters();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    key_t pool [$];
    key_t cold [$];
    key_t probe;
    key_t warm_key;
    int   probe_reads;
    int   warm_reads;
    longint release_cycle;
    logic [31:0] status;
    start();
    warm(pool, 32);

    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset %0d with reads outstanding", round));
      memory_latency_min = 10;
      memory_latency_max = 40;
      memory_beat_percent = 60;
      sink_stall = round == 1;
      cold.delete();
      for (int i = 0; i < 8; i++)
        cold.push_back(fresh_key(i, 20 * round + i));
      for (int b = 0; b < 8; b++) begin
        add(cold[b]);
        add(pick(pool));
        add(pick(pool));
        send();
      end
      wait_reads(reads_total + 2);
      if (round == 2)
        while (!(m_axi_rvalid && m_axi_rready))
          @(posedge clk);
      wait_cycles(round);
      probe = cold[0];
      warm_key = pool[round];
      probe_reads = reads_of(probe);
      warm_reads = reads_of(warm_key);

      @(negedge clk);
      rst_n = 1'b0;
      lookup_outbox.delete();
      lookups_posted = lookups_accepted;
      sink_stall = 0;
      wait_cycles(3 + 4 * round);
      add(probe);
      add(warm_key);
      send();
      watch_first_accept = 1;
      @(negedge clk);
      rst_n = 1'b1;
      release_cycle = cycle;
      mark_epoch();

      lite_read(STATUS, status);
      if (!status[1])
        fail("STATUS.WALK is 0 during the walk after a core reset");
      wait_results();
      if (first_accept_cycle != ready_rise_cycle)
        fail($sformatf("first lookup accepted in cycle %0d, lkp_ready rose in %0d", first_accept_cycle,
                       ready_rise_cycle));
      if (ready_rise_cycle - release_cycle > 140)
        fail($sformatf("lkp_ready rose %0d cycles after the core reset ended", ready_rise_cycle - release_cycle));
      wait_idle();
      if (reads_of(probe) != probe_reads + 1)
        fail($sformatf("the key read before the reset was read %0d more times, want 1", reads_of(probe) - probe_reads));
      if (reads_of(warm_key) != warm_reads + 1)
        fail("a row cached before the core reset was not read again");
      lite_expect(BASE + 12'h4, default_base(1));
      lite_expect(ANCHOR + 12'h4, {24'd0, default_anchor(1)}, 32'hFF);
      lite_expect(CTRL, 32'h1, 32'h1);
      check_counters();
      warm(pool, 32);
    end
  endtask

  // Control reset alone in mid-traffic
  task automatic test_lite_reset();
    key_t pool [$];
    key_t first;
    key_t second;
    int   accepted;
    int   reads;
    int   warm_reads;
    int   ticket;
    int   edges;
    start();
    warm(pool, 32);

    for (int round = 0; round < 2; round++) begin
      note($sformatf("control reset %0d with misses in flight", round));
      first = fresh_key(3, 60 + round);
      second = fresh_key(9, 70 + round);
      accepted = lookups_accepted;
      reads = reads_total;
      hold_fills();
      sink_stall = round == 1;
      add(first);
      add(pool[1]);
      add(pool[2]);
      send();
      add(second);
      add(pool[4]);
      add(first);
      send();
      wait_accepted(accepted + 6);
      wait_reads(reads + 2);

      @(negedge clk);
      lite_rst_n = 1'b0;
      shadow_base = '0;
      shadow_anchor = '0;
      shadow_enable = 1'b0;
      accepted = lookups_accepted;
      add(pool[5]);
      add(pool[6]);
      send();
      wait_cycles(6 + 5 * round);
      if (round == 0)
        release_fills(-1);
      sink_stall = 0;
      wait_cycles(10);

      note("access in the first lite_clk cycle after the reset");
      ticket = lite_post(1, BASE + 12'h0C, 32'h0BAD_F00D, 4'hF, 0);
      do
        @(posedge clk);
      while (!lite_edge);
      @(negedge clk);
      lite_rst_n = 1'b1;
      edges = 0;
      while (!(s_axil_awvalid && s_axil_awready === 1'b1) && edges < 20) begin
        @(posedge clk);
        if (lite_edge)
          edges++;
      end
      if (edges > 7)
        fail($sformatf("the first write after the control reset was taken on lite_clk edge %0d", edges));
      lite_wait(ticket);
      lite_expect(BASE + 12'h0C, 32'h0BAD_F00D);
      lite_expect(BASE + 12'h04, 32'h0);
      lite_expect(ANCHOR + 12'h0C, 32'h0, 32'hFF);
      lite_expect(CTRL, 32'h0, 32'h1);
      if (round == 1)
        release_fills(-1);
      wait_flush_done();
      if (lookups_accepted != accepted)
        fail("a lookup was accepted after the control reset, before ENABLE");

      program_tables();
      warm_reads = reads_of(pool[5]);
      lite_write(CTRL, 32'h1);
      wait_idle();
      if (reads_of(pool[5]) != warm_reads + 1)
        fail("a row cached before the control reset was not read again");
      check_counters();
      warm(pool, 32);
    end

    control_resets_in_traffic();
  endtask

  // Control reset in traffic
  // Lookups of cached rows are offered in every cycle while lite_rst_n falls, at each lite_clk
  // phase and at each place in a bag. The shadow registers keep the values from before the reset until the port
  // has closed, so every lookup that is still accepted is checked against the old BASE and ANCHOR.
  function automatic logic [7:0] traffic_anchor(input int table_index);
    return 8'(126 + table_index % 9);
  endfunction

  task automatic program_traffic_tables();
    for (int t = 0; t < 16; t++) begin
      lite_write(BASE + 12'(4 * t), default_base(t));
      lite_write(ANCHOR + 12'(4 * t), {24'd0, traffic_anchor(t)});
    end
    lite_write(CTRL, 32'h1);
  endtask

  task automatic control_resets_in_traffic();
    key_t pool [$];
    int   accepted;
    int   at_reset;
    int   closed;
    int   edges;
    int   lite_offset;
    int   bag_place;
    program_traffic_tables();
    warm(pool, 32);

    for (int round = 0; round < 16; round++) begin
      lite_offset = round % 2;
      bag_place = (round / 2) % 4;
      note($sformatf("control reset %0d in traffic, %0d clk cycles after a lite_clk edge, after lookup %0d of a bag", round,
                     lite_offset, bag_place));

      // Offer bags of four hits, with a cold row in bags 0, 6, 10 and 14
      // A bag with a miss holds its bank until the fill returns, so the bag two after it waits.
      // Bag 6 places a miss where the port closes, and its wait comes only after that.
      for (int b = 0; b < 16; b++) begin
        for (int i = 0; i < 4; i++)
          add((b inside {0, 6, 10, 14} && i == (round + b) % 4) ? fresh_key($urandom_range(15), $urandom_range(127))
                                                                   : pick(pool));
        send();
      end

      // Assert the control reset at the chosen place in the traffic
      accepted = lookups_accepted;
      wait_accepted(accepted + 16 + bag_place, 400);
      while (!lite_edge)
        @(posedge clk);
      repeat (lite_offset)
        @(posedge clk);
      @(negedge clk);
      lite_rst_n = 1'b0;
      at_reset = lookups_accepted;
      edges = 0;
      while (edges < 5) begin
        @(posedge clk);
        if (lite_edge)
          edges++;
      end
      @(negedge clk);
      if (lkp_ready !== 1'b0)
        fail("lkp_ready is still high 5 lite_clk cycles after lite_rst_n fell");
      closed = lookups_accepted;
      note($sformatf("%0d lookups accepted after lite_rst_n fell", closed - at_reset));
      shadow_base = '0;
      shadow_anchor = '0;
      shadow_enable = 1'b0;

      // Release, wait for the flush and program the same values again
      wait_cycles($urandom_range(12, 4));
      @(negedge clk);
      lite_rst_n = 1'b1;
      wait_flush_done();
      if (lookups_accepted != closed)
        fail("a lookup was accepted during the control reset");
      program_traffic_tables();
      wait_results();
      warm(pool, 32);
    end
    wait_idle();
    check_counters();
  endtask

  // Number format cases from the reference model
  logic [31:0]  case_setup [0:63];
  logic [255:0] case_rows [0:1023];
  logic [63:0]  case_lookups [0:1023];
  logic [511:0] case_expected [0:2047];

  task automatic test_format();
    int              warm_lookups;
    int              bag_lookups;
    int              results;
    reference_item_t expected_item;
    if ($isunknown(case_setup[32]) || $isunknown(case_setup[35])) begin
      fail("format case files missing or short");
      return;
    end
    warm_lookups = int'(case_setup[33]);
    bag_lookups = int'(case_setup[34]);
    results = int'(case_setup[35]);
    note($sformatf("%0d rows, %0d warm lookups, %0d case lookups, %0d results", case_setup[32], warm_lookups,
                   bag_lookups, results));
    for (int i = 0; i < results; i++) begin
      for (int b = 0; b < 4; b++)
        expected_item.data[b] = case_expected[5 * i + b];
      expected_item.user = case_expected[5 * i + 4][16:0];
      reference_outbox.push_back(expected_item);
    end

    start(0);
    for (int t = 0; t < 16; t++) begin
      lite_write(BASE + 12'(4 * t), case_setup[t]);
      lite_write(ANCHOR + 12'(4 * t), case_setup[16 + t]);
    end
    lite_write(CTRL, 32'h1);

    note("warming every case row with single-row bags");
    for (int i = 0; i < warm_lookups; i++)
      feed(case_lookups[i], 0, 0);
    wait_idle();
    clear_counters();

    note("case bags, all hits");
    for (int i = warm_lookups; i < warm_lookups + bag_lookups; i++)
      feed(case_lookups[i], 0, 0);
    wait_idle();
    check_counters(bag_lookups, 0);
    if (references_left != 0)
      fail($sformatf("%0d reference results never matched to a bag", references_left));
  endtask

  // Requests meeting on one key, set or slot
  task automatic test_collisions();
    key_t pool [$];
    key_t key;
    key_t other;
    key_t neighbour;
    key_t locked [$];
    int   reads;
    int   accepted;
    start();
    warm(pool, 32, 64);
    clear_counters();
    memory_latency_min = 1;
    memory_latency_max = 1;

    note("second lookup of a key in flight, swept across its fill, commit and replay");
    for (int offset = 0; offset <= 20; offset++) begin
      key = fresh_key(offset % 16, offset);
      reads = reads_total;
      hold_fills();
      lookup(key, next_bag, 0);
      wait_reads(reads + 1);
      release_fills(-1);
      wait_cycles(offset);
      lookup(key, next_bag, 1);
      next_bag++;
      wait_results();
      if (reads_of(key) != 1)
        fail($sformatf("offset %0d: key read %0d times", offset, reads_of(key)));
    end

    note("another cold key of the same set, swept across a fill");
    for (int offset = 0; offset <= 20; offset++) begin
      key = fresh_key(offset % 16, 21 + offset);
      other = fresh_key((offset + 5) % 16, 21 + offset);
      reads = reads_total;
      hold_fills();
      lookup(key, next_bag, 0);
      lookup(key, next_bag, 0);
      wait_reads(reads + 1);
      release_fills(-1);
      wait_cycles(offset);
      lookup(other, next_bag, 0);
      lookup(key, next_bag, 1);
      next_bag++;
      wait_results();
      if (reads_of(key) != 1 || reads_of(other) != 1)
        fail($sformatf("offset %0d: keys read %0d and %0d times", offset, reads_of(key), reads_of(other)));
    end

    note("a hit of the same set, swept across a commit and three replays");
    for (int offset = 0; offset <= 20; offset++) begin
      neighbour = fresh_key((offset + 3) % 16, 42 + offset % 20);
      add(neighbour);
      send();
      wait_results();
      key = fresh_key((offset + 7) % 16, 42 + offset % 20);
      reads = reads_total;
      hold_fills();
      lookup(key, next_bag, 0);
      lookup(key, next_bag, 0);
      lookup(key, next_bag, 0);
      wait_reads(reads + 1);
      release_fills(-1);
      wait_cycles(offset);
      lookup(neighbour, next_bag, 0);
      lookup(fresh_key((offset + 11) % 16, 42 + offset % 20), next_bag, 0);
      lookup(key, next_bag, 1);
      next_bag++;
      wait_results();
    end

    note("four misses lock a set, and a merge of one of them still passes");
    for (int i = 0; i < 4; i++)
      locked.push_back(fresh_key(i, 120));
    reads = reads_total;
    accepted = lookups_accepted;
    hold_fills();
    for (int i = 0; i < 4; i++)
      add(locked[i]);
    send();
    add(locked[2]);
    add(pool[0]);
    send();
    wait_reads(reads + 4);
    wait_accepted(accepted + 6, 60);
    release_fills(-1);
    wait_idle();
    check_counters();

    note("model case: a cold key closing one bag and opening the next, in consecutive cycles");
    for (int count = 2; count <= 3; count++) begin
      key = fresh_key(2, 70 + count);
      memory_latency_min = 20;
      memory_latency_max = 20;
      clear_counters();
      add(key);
      send();
      add(key, count - 1);
      send();
      wait_idle();
      check_counters(0, count - 1);
      if (reads_of(key) != 1)
        fail($sformatf("a cold key in %0d consecutive lookups was read %0d times", count, reads_of(key)));
    end
    memory_latency_min = 1;
    memory_latency_max = 1;

    note("model case: two fills returned back to back, one commit each");
    for (int round = 0; round < 4; round++) begin
      key = fresh_key(round, 80 + 2 * round);
      other = fresh_key(round + 4, 81 + 2 * round);
      reads = reads_total;
      hold_fills();
      add(key);
      send();
      add(other);
      send();
      wait_reads(reads + 2);
      wait_cycles(round);
      release_fills(-1);
      wait_results();
    end

    note("model case: a merge decided again around its fill's commit, stream stopped");
    for (int offset = 0; offset <= 12; offset++) begin
      key = fresh_key(offset % 16, 90 + offset % 8);
      other = fresh_key((offset + 1) % 16, 100 + offset % 8);
      reads = reads_total;
      sink_stall = 1;
      hold_fills();
      lookup(key, next_bag, 0);
      lookup(other, next_bag, 1);
      next_bag++;
      add(key);
      send();
      wait_reads(reads + 2);
      release_fills(1);
      wait_cycles(offset);
      sink_stall = 0;
      release_fills(-1);
      wait_idle();
      if (reads_of(key) != 1)
        fail($sformatf("offset %0d: the merged key was read %0d times", offset, reads_of(key)));
    end

    note("model case: the replay queue and miss table fill up while the fills are held");
    check_admission();
    check_counters();
  endtask

  // Fill the replay queue and the miss table with the fills held, and count what is let in
  task automatic check_admission();
    key_t key;
    key_t other;
    int   accepted;
    int   reads;

    // Fill the whole replay queue with one fill's lookups, once for each miss entry. Four new
    // keys of the same set follow, so a way freed before the last replay would be taken.
    for (int round = 0; round < 16; round++) begin
      key = fresh_key(round, 112 + round % 8);
      accepted = lookups_accepted;
      hold_fills();
      for (int i = 0; i < 140; i++)
        lookup(key, next_bag, i == 139);
      next_bag++;
      for (int i = 0; i < 4; i++)
        lookup(fresh_key((round + 1 + i) % 16, 112 + round % 8), next_bag, i == 3);
      next_bag++;
      wait_cycles(200);
      if (lookups_accepted - accepted != 128)
        fail($sformatf("round %0d: %0d lookups of one held fill let in, want 128", round,
                       lookups_accepted - accepted));
      release_fills(-1);
      wait_results();
      if (reads_of(key) != 1)
        fail($sformatf("round %0d: the key was read %0d times", round, reads_of(key)));
    end
    wait_idle();

    key = fresh_key(6, 110);
    other = fresh_key(7, 111);
    accepted = lookups_accepted;
    hold_fills();
    for (int i = 0; i < 124; i++)
      lookup(key, next_bag, 0);
    for (int i = 0; i < 4; i++)
      lookup(other, next_bag, 0);
    for (int i = 0; i < 12; i++)
      lookup(key, next_bag, i == 11);
    next_bag++;
    wait_cycles(400);
    if (lookups_accepted - accepted > 128)
      fail($sformatf("%0d lookups that each need a replay slot were let in with the fills held",
                     lookups_accepted - accepted));
    if (lookups_accepted - accepted < 120)
      fail($sformatf("only %0d lookups let in before the replay queue filled", lookups_accepted - accepted));
    release_fills(-1);
    wait_idle();

    accepted = lookups_accepted;
    reads = reads_total;
    hold_fills();
    for (int i = 0; i < 20; i++)
      lookup(fresh_key(i % 16, 20 + i), next_bag, i == 19);
    next_bag++;
    wait_cycles(300);
    if (reads_total - reads > 16 || lookups_accepted - accepted > 16)
      fail($sformatf("%0d misses let in and %0d reads issued with 16 miss entries and the fills held",
                     lookups_accepted - accepted, reads_total - reads));
    if (reads_total - reads < 16)
      fail($sformatf("only %0d reads issued before the miss table filled", reads_total - reads));
    release_fills(-1);
    wait_idle();
  endtask

  // Random traffic
  task automatic test_random();
    key_t hot [$];
    key_t cluster [$];
    key_t poison [$];
    key_t key;
    fail_kind_t kinds [3];
    int   choice;
    bit   stop;
    start();
    note("random traffic");
    for (int i = 0; i < 40; i++)
      hot.push_back(fresh_key($urandom_range(15), $urandom_range(127)));
    for (int i = 0; i < 7; i++)
      cluster.push_back(fresh_key(i, 77));
    kinds = '{FAIL_SLVERR, FAIL_DECERR, FAIL_LAST_EARLY};
    for (int i = 0; i < 3; i++) begin
      poison.push_back(fresh_key(13, $urandom_range(127)));
      set_fail(key_address(poison[i]), -1, kinds[i], $urandom_range(3));
    end
    clear_counters();

    stop = 0;
    fork
      begin
        while (!stop) begin
          wait_cycles($urandom_range(300, 50));
          choice = $urandom_range(3);
          if (choice == 0)
            lite_write(CTRL, 32'h3);
          else if (choice == 1)
            write_anchor(4'($urandom_range(15)), 8'($urandom_range(111, 96)));
          else begin
            logic [31:0] value;
            lite_read(12'(4 * $urandom_range(8)), value);
          end
        end
      end
    join_none

    for (int chunk = 0; chunk < 6; chunk++) begin
      memory_latency_min = $urandom_range(6, 1);
      memory_latency_max = memory_latency_min + $urandom_range(30);
      memory_beat_percent = $urandom_range(100, 50);
      memory_arready_percent = $urandom_range(100, 40);
      sink_ready_percent = $urandom_range(100, 40);
      note($sformatf("chunk %0d: fill latency %0d..%0d, beats %0d%%, tready %0d%%", chunk, memory_latency_min,
                     memory_latency_max, memory_beat_percent, sink_ready_percent));
      for (int b = 0; b < 70; b++) begin
        for (int i = $urandom_range(8, 1); i > 0; i--) begin
          choice = $urandom_range(99);
          if (choice < 55)
            key = pick(hot);
          else if (choice < 70)
            key = pick(cluster);
          else if (choice < 73)
            key = pick(poison);
          else
            key = fresh_key($urandom_range(12), $urandom_range(127));
          add(key);
        end
        send(($urandom_range(4) == 0) ? $urandom_range(4, 1) : 0);
      end
      wait_results();
      if (chunk % 2 == 1) begin
        int table_index;
        table_index = $urandom_range(11);
        note($sformatf("base of table %0d moved, then a flush", table_index));
        wait_idle();
        lite_write(BASE + 12'(4 * table_index), shadow_base[table_index] + 32'h0010_0000);
        lite_write(CTRL, 32'h3);
        wait_flush_done();
      end
    end
    stop = 1;
    wait_cycles(400);
    wait_idle();
    check_counters();
  endtask

  // Run selection
  initial begin
    row_image_t image;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Load the reference model's cases into the row contents
    if (test_name == "format") begin
      $readmemh("tests/cases/format_setup.hex", case_setup);
      $readmemh("tests/cases/format_rows.hex", case_rows);
      $readmemh("tests/cases/format_lookups.hex", case_lookups);
      $readmemh("tests/cases/format_expected.hex", case_expected);
      for (int r = 0; r < int'(case_setup[32]) && r < 170; r++) begin
        for (int b = 0; b < 5; b++)
          image[b] = case_rows[6 * r + 1 + b];
        row_override[case_rows[6 * r][39:8]] = image;
      end
    end

    wait_cycles(1);
    note($sformatf("seed %0d, period %0.3f ns", seed, period_ns));
    if (!(test_name inside {"workload", "misses", "errors", "backpressure", "short_bags", "anchors", "registers", "core_reset", "lite_reset", "format", "collisions", "random"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  // One process for each run keeps the compiled bench small enough to build quickly.
  initial begin
    wait_cycles(2);
    if (test_name == "workload") begin
      void'($urandom(seed));
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "misses") begin
      void'($urandom(seed));
      test_misses();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "errors") begin
      void'($urandom(seed));
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "backpressure") begin
      void'($urandom(seed));
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "short_bags") begin
      void'($urandom(seed));
      test_short_bags();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "anchors") begin
      void'($urandom(seed));
      test_anchors();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "registers") begin
      void'($urandom(seed));
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "core_reset") begin
      void'($urandom(seed));
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "lite_reset") begin
      void'($urandom(seed));
      test_lite_reset();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "format") begin
      void'($urandom(seed));
      test_format();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "collisions") begin
      void'($urandom(seed));
      test_collisions();
      finish_run();
    end
  end

  initial begin
    wait_cycles(2);
    if (test_name == "random") begin
      void'($urandom(seed));
      test_random();
      finish_run();
    end
  end

endmodule
