// Lookup latency monitor

module erc_latency_monitor (
  input logic            clk,
  input logic            rst_n,
  input logic            window,
  input int              window_accepted,
  input logic            lkp_valid,
  input logic            lkp_ready,
  input logic [63:0]     lkp_data,
  input logic            m_axi_arvalid,
  input logic            m_axi_arready,
  input logic            access_read,
  input logic [6:0]      access_set,
  input logic [3:0]      column_hold,
  input logic [3:0]      column_write,
  input logic [3:0][1:0] column_add
);

  import erc_tb_pkg::*;

  typedef struct {
    longint     accepted;
    logic [6:0] set;
    bit         contended;
  } timed_lookup_t;

  timed_lookup_t waiting [$];
  timed_lookup_t reading [$];
  longint        edges = 0;
  bit            opened = 0;
  bit            closed = 0;
  bit            reported = 0;
  int            accepted = 0;
  int            added = 0;
  int            clear = 0;
  int            reads = 0;
  longint        best = -1;
  longint        worst = -1;

  task automatic fault(input string text);
    erc_tb.fail({"latency: ", text});
  endtask

  always @(posedge clk) begin
    timed_lookup_t item;
    longint        latency;
    edges++;

    // Open the window with the workload's timed phase, and close it when that phase ends
    if (!opened && window) begin
      opened = 1;
      $display("latency: timed phase opened at clk edge %0d", edges);
    end
    if (opened && !closed && !window) begin
      closed = 1;
      $display("latency: timed phase closed at clk edge %0d, %0d lookups accepted, %0d rows added",
               edges, accepted, added);
    end

    if (opened && !reported) begin
      // Mark every lookup in flight that this edge stalls
      if (column_hold !== 4'b0000 || column_write !== 4'b0000) begin
        foreach (waiting[i])
          waiting[i].contended = 1;
        foreach (reading[i])
          reading[i].contended = 1;
      end

      // Take the add of the oldest row read
      if (column_add[1] !== column_add[0] || column_add[2] !== column_add[0] || column_add[3] !== column_add[0])
        fault($sformatf("the columns add at different edges (bank enables %b %b %b %b)", column_add[0],
                        column_add[1], column_add[2], column_add[3]));
      if (column_add[0] !== 2'b00) begin
        if (reading.size() == 0) begin
          fault("a row was added with no timed lookup read");
        end else begin
          item = reading.pop_front();
          latency = edges - item.accepted;
          added++;
          if (best < 0 || latency < best)
            best = latency;
          if (!item.contended) begin
            clear++;
            if (latency > worst)
              worst = latency;
          end
        end
      end

      // Pair the row read at C2 with the oldest lookup
      if (access_read !== 1'b0) begin
        if (waiting.size() == 0) begin
          fault("a row was read at C2 with no timed lookup waiting");
        end else begin
          item = waiting.pop_front();
          if (access_set !== item.set)
            fault($sformatf("row read at C2 in set %0d, the lookup accepted at clk edge %0d is in set %0d",
                            access_set, item.accepted, item.set));
          reading.push_back(item);
        end
      end

      // Count reads on the AXI4 port, which would put fills between the timed rows
      if (rst_n && m_axi_arvalid && m_axi_arready === 1'b1)
        reads++;

      // Queue the lookup accepted at this edge
      if (!closed && rst_n && lkp_valid && lkp_ready === 1'b1) begin
        item.accepted = edges;
        item.set = set_index(lkp_data[35:32], lkp_data[31:0]);
        item.contended = 0;
        waiting.push_back(item);
        accepted++;
      end

      // Report once the last timed lookup is added
      if (closed && waiting.size() == 0 && reading.size() == 0) begin
        reported = 1;
        $display("latency: %0d lookups timed, %0d added, %0d without contention, %0d to %0d clk cycles",
                 accepted, added, clear, best, worst);
        if (reads != 0)
          fault($sformatf("%0d reads issued in the timed phase, so its adds cannot be paired in order", reads));
        if (accepted != window_accepted)
          fault($sformatf("%0d lookups timed, the bench counted %0d in its timed phase", accepted,
                          window_accepted));
        if (clear == 0)
          fault("no lookup went from the port to its add without contention");
        else
          $display("FIGURE lookup_latency_cycles %0d", worst);
      end
    end
  end

  final
    if (opened && !reported)
      $display("latency: FAIL the run ended with %0d timed lookups not yet added", waiting.size() + reading.size());

endmodule

// Attach to the top-level testbench
bind erc_tb erc_latency_monitor u_latency_monitor (
  .clk             (clk),
  .rst_n           (rst_n),
  .window          (measuring),
  .window_accepted (measured_accepted),
  .lkp_valid       (lkp_valid),
  .lkp_ready       (lkp_ready),
  .lkp_data        (lkp_data),
  .m_axi_arvalid   (m_axi_arvalid),
  .m_axi_arready   (m_axi_arready),
  .access_read     (dut.u_column0.access_read),
  .access_set      (dut.u_column0.access_set),
  .column_hold     ({dut.u_column3.hold, dut.u_column2.hold, dut.u_column1.hold, dut.u_column0.hold}),
  .column_write    ({dut.u_column3.access_write, dut.u_column2.access_write, dut.u_column1.access_write,
                     dut.u_column0.access_write}),
  .column_add      ({dut.u_column3.u_accumulator.bank_enable, dut.u_column2.u_accumulator.bank_enable,
                     dut.u_column1.u_accumulator.bank_enable, dut.u_column0.u_accumulator.bank_enable})
);
