// Ambriz-ERC top level

module erc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_rst_n,
  input  logic          lite_phase,

  input  logic          lkp_valid,
  output logic          lkp_ready,
  input  logic [63:0]   lkp_data,

  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [511:0]  m_axis_tdata,
  output logic          m_axis_tlast,
  output logic [16:0]   m_axis_tuser,

  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic                  lite_clock_enable;
  logic                  lite_clk;
  logic                  core_reset_n;
  logic                  lite_reset_n;

  logic                  lookup_enable;
  logic [15:0][31:0]     table_base;
  logic [15:0][7:0]      table_anchor;
  logic                  flush_request;
  logic                  flush_busy;
  logic                  walk_active;
  logic                  lookup_busy;
  logic                  engine_busy;
  logic                  event_hit;
  logic                  event_miss;
  logic                  event_merge;
  logic                  event_bag;
  logic                  event_fill_error;

  logic                  read_request_valid;
  logic                  read_request_ready;
  logic [39:0]           read_request_address;
  logic [3:0]            read_request_entry;
  logic                  commit_request;
  logic [3:0]            commit_entry;
  logic                  commit_error;
  logic                  commit_grant;
  logic                  fill_valid;
  logic [2:0]            fill_beat;
  logic [255:0]          fill_data;

  logic                  accept_valid;
  logic [3:0]            accept_table;
  logic [15:0]           accept_bag;
  logic                  accept_last;
  logic                  accept_ready;
  logic                  accept_bank;
  logic                  lookup_done_valid;
  logic                  lookup_done_bank;
  logic                  lookup_done_last;
  logic                  lookup_done_queued;
  logic                  row_read_valid;
  logic                  row_read_bank;
  logic                  row_read_replay;
  logic                  row_read_error;
  logic                  row_allow_next;
  logic                  bags_idle;

  logic                  access_read;
  logic                  access_write;
  logic [6:0]            access_set;
  logic [1:0]            access_way;
  logic                  row_bank;
  logic                  row_first;
  logic [7:0]            row_anchor;
  logic                  hold;
  logic                  drain_valid;
  logic                  drain_bank;
  logic [1:0]            drain_group;
  logic [7:0]            drain_anchor;
  logic [3:0][511:0]     column_result;

  // Divide the control clock
  // lite_phase high at edge n opens the gate for a lite_clk edge at n+1.
  always_ff @(posedge clk) begin
    lite_clock_enable <= lite_phase;
  end

  erc_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // Synchronize resets
  erc_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_reset_n)
  );

  erc_reset_sync u_lite_reset (
    .clk          (lite_clk),
    .reset_n      (lite_rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (lite_reset_n)
  );

  // Serve the control registers
  assign engine_busy = lookup_busy || !bags_idle;

  erc_control_regs u_control_regs (
    .clk               (clk),
    .lite_clk          (lite_clk),
    .rst_n             (core_reset_n),
    .lite_rst_n        (lite_reset_n),
    .lite_clock_enable (lite_clock_enable),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .lookup_enable     (lookup_enable),
    .table_base        (table_base),
    .table_anchor      (table_anchor),
    .flush_request     (flush_request),
    .flush_busy        (flush_busy),
    .busy              (engine_busy),
    .walk_active       (walk_active),
    .event_hit         (event_hit),
    .event_miss        (event_miss),
    .event_merge       (event_merge),
    .event_bag         (event_bag),
    .event_fill_error  (event_fill_error)
  );

  // Look up tags and track misses
  erc_lookup_control u_lookup_control (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .lkp_valid            (lkp_valid),
    .lkp_ready            (lkp_ready),
    .lkp_data             (lkp_data),
    .enable               (lookup_enable),
    .table_base           (table_base),
    .flush_request        (flush_request),
    .flush_busy           (flush_busy),
    .walk_active          (walk_active),
    .lookup_busy          (lookup_busy),
    .accept_valid         (accept_valid),
    .accept_table         (accept_table),
    .accept_bag           (accept_bag),
    .accept_last          (accept_last),
    .accept_ready         (accept_ready),
    .accept_bank          (accept_bank),
    .lookup_done_valid    (lookup_done_valid),
    .lookup_done_bank     (lookup_done_bank),
    .lookup_done_last     (lookup_done_last),
    .lookup_done_queued   (lookup_done_queued),
    .row_read_valid       (row_read_valid),
    .row_read_bank        (row_read_bank),
    .row_read_replay      (row_read_replay),
    .row_read_error       (row_read_error),
    .row_allow_next       (row_allow_next),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_address (read_request_address),
    .read_request_entry   (read_request_entry),
    .commit_request       (commit_request),
    .commit_entry         (commit_entry),
    .commit_error         (commit_error),
    .commit_grant         (commit_grant),
    .access_read          (access_read),
    .access_write         (access_write),
    .access_set           (access_set),
    .access_way           (access_way),
    .event_hit            (event_hit),
    .event_miss           (event_miss),
    .event_merge          (event_merge)
  );

  // Fetch missed rows
  erc_fill_master u_fill_master (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_address (read_request_address),
    .read_request_entry   (read_request_entry),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .fill_valid           (fill_valid),
    .fill_beat            (fill_beat),
    .fill_data            (fill_data),
    .commit_request       (commit_request),
    .commit_entry         (commit_entry),
    .commit_error         (commit_error),
    .commit_grant         (commit_grant),
    .event_fill_error     (event_fill_error)
  );

  // Drain bags to the result stream
  erc_bag_control u_bag_control (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .table_anchor       (table_anchor),
    .accept_valid       (accept_valid),
    .accept_table       (accept_table),
    .accept_bag         (accept_bag),
    .accept_last        (accept_last),
    .accept_ready       (accept_ready),
    .accept_bank        (accept_bank),
    .lookup_done_valid  (lookup_done_valid),
    .lookup_done_bank   (lookup_done_bank),
    .lookup_done_last   (lookup_done_last),
    .lookup_done_queued (lookup_done_queued),
    .row_read_valid     (row_read_valid),
    .row_read_bank      (row_read_bank),
    .row_read_replay    (row_read_replay),
    .row_read_error     (row_read_error),
    .row_allow_next     (row_allow_next),
    .bags_idle          (bags_idle),
    .row_bank           (row_bank),
    .row_first          (row_first),
    .row_anchor         (row_anchor),
    .hold               (hold),
    .drain_valid        (drain_valid),
    .drain_bank         (drain_bank),
    .drain_group        (drain_group),
    .drain_anchor       (drain_anchor),
    .column_result      (column_result),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .event_bag          (event_bag)
  );

  // Connect the four columns
  // Tie off chains 16 to 19 of the top, which scan insertion stitches.
  assign scan_out[19:16] = 4'b0000;

  erc_column u_column0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .column_index (2'd0),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .row_bank     (row_bank),
    .row_first    (row_first),
    .row_anchor   (row_anchor),
    .hold         (hold),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_group  (drain_group),
    .drain_anchor (drain_anchor),
    .result_data  (column_result[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  erc_column u_column1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .column_index (2'd1),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .row_bank     (row_bank),
    .row_first    (row_first),
    .row_anchor   (row_anchor),
    .hold         (hold),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_group  (drain_group),
    .drain_anchor (drain_anchor),
    .result_data  (column_result[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  erc_column u_column2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .column_index (2'd2),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .row_bank     (row_bank),
    .row_first    (row_first),
    .row_anchor   (row_anchor),
    .hold         (hold),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_group  (drain_group),
    .drain_anchor (drain_anchor),
    .result_data  (column_result[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  erc_column u_column3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .column_index (2'd3),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .row_bank     (row_bank),
    .row_first    (row_first),
    .row_anchor   (row_anchor),
    .hold         (hold),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_group  (drain_group),
    .drain_anchor (drain_anchor),
    .result_data  (column_result[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

endmodule
