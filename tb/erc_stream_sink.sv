// AXI4-Stream result sink

module erc_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [511:0] m_axis_tdata,
  input  logic         m_axis_tlast,
  input  logic [16:0]  m_axis_tuser,
  input  int           ready_percent,
  input  logic         stall,
  input  int           stall_after_beats,
  input  int           stall_cycles,
  output int           beats_taken,
  output int           errors
);

  longint cycle = 0;

  initial begin
    beats_taken = 0;
    errors = 0;
  end

  logic         ready_next;
  logic         waiting;
  logic [511:0] held_data;
  logic         held_last;
  logic [16:0]  held_user;
  int           stall_left = 0;

  task automatic report(input string text);
    errors++;
    $display("ERROR stream cycle %0d: %s", cycle, text);
  endtask

  // Check the transfer rules and choose the next ready
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      waiting = 1'b0;
      ready_next = 1'b0;
      stall_left = 0;
    end else begin
      if (waiting) begin
        if (!m_axis_tvalid)
          report("tvalid fell before tready");
        else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tuser !== held_user)
          report("tdata, tlast or tuser changed while waiting for tready");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats_taken++;
        if (stall_after_beats >= 0 && beats_taken == stall_after_beats)
          stall_left = stall_cycles;
      end
      waiting = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;

      if (stall_left > 0) begin
        stall_left--;
        ready_next = 1'b0;
      end else begin
        ready_next = !stall && ($urandom_range(99) < ready_percent);
      end
    end
  end

  // Drive between edges
  always @(negedge clk)
    m_axis_tready <= rst_n && ready_next;

endmodule
