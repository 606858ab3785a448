// AXI4 read memory model

module erc_axi_memory
  import erc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  input  int           arready_percent,
  input  int           beat_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  logic         hold,
  input  int           release_count,
  input  logic         fail_valid,
  input  logic [39:0]  fail_address,
  input  int           fail_times,
  input  fail_kind_t   fail_kind_in,
  input  int           fail_beat_in,
  output int           reads_total,
  output int           failed_total,
  output int           outstanding,
  output int           errors
);

  typedef struct {
    logic [39:0] address;
    fail_kind_t  kind;
    int          fail_beat;
    int          ready_cycle;
  } burst_t;

  int         fail_count [logic [39:0]];
  fail_kind_t fail_kind [logic [39:0]];
  int         fail_beat [logic [39:0]];
  int         credits = 0;
  longint     cycle = 0;

  burst_t queue [$];
  burst_t current;
  bit     active = 0;
  int     beat = 0;

  logic        arready_next;
  logic        rvalid_next;
  logic        hold_ar;
  logic [39:0] held_araddr;

  initial begin
    reads_total = 0;
    failed_total = 0;
    outstanding = 0;
    errors = 0;
  end

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic report(input string text);
    errors++;
    $display("ERROR memory cycle %0d: %s", cycle, text);
  endtask

  // Sample handshakes and advance
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fail_valid) begin
      fail_count[fail_address] = fail_times;
      fail_kind[fail_address] = fail_kind_in;
      fail_beat[fail_address] = fail_beat_in;
    end
    credits += release_count;
    if (!rst_n) begin
      queue.delete();
      active = 0;
      beat = 0;
      hold_ar = 1'b0;
      arready_next = 1'b0;
      rvalid_next = 1'b0;
    end else begin
      // Check and take read requests
      if (hold_ar && !m_axi_arvalid)
        report("arvalid fell before arready");
      if (hold_ar && m_axi_arvalid && m_axi_araddr != held_araddr)
        report("araddr changed while waiting for arready");
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t request;
        if (m_axi_arlen !== 8'd4 || m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1)
          report($sformatf("burst of length %0d, size %0d, type %0d", m_axi_arlen, m_axi_arsize,
                           m_axi_arburst));
        if (m_axi_araddr[7:0] !== 8'd0)
          report($sformatf("address %h is not on a row", m_axi_araddr));
        request.address = m_axi_araddr;
        request.kind = FAIL_NONE;
        request.fail_beat = 0;
        if (fail_count.exists(m_axi_araddr) && fail_count[m_axi_araddr] != 0) begin
          request.kind = fail_kind[m_axi_araddr];
          request.fail_beat = fail_beat[m_axi_araddr];
          if (fail_count[m_axi_araddr] > 0)
            fail_count[m_axi_araddr] = fail_count[m_axi_araddr] - 1;
        end
        request.ready_cycle = int'(cycle) + $urandom_range(latency_max, latency_min);
        queue.push_back(request);
        reads_total++;
      end
      hold_ar = m_axi_arvalid && !m_axi_arready;
      held_araddr = m_axi_araddr;

      // Retire a beat
      if (m_axi_rvalid && m_axi_rready) begin
        beat++;
        if (beat == 5) begin
          if (current.kind != FAIL_NONE)
            failed_total++;
          active = 0;
          beat = 0;
        end
      end

      // Start the next burst
      if (!active && queue.size() > 0 && queue[0].ready_cycle <= int'(cycle) && (!hold || credits > 0)) begin
        current = queue.pop_front();
        active = 1;
        beat = 0;
        if (hold)
          credits--;
      end
      if (!hold)
        credits = 0;

      arready_next = chance(arready_percent);
      if (m_axi_rvalid && !m_axi_rready)
        rvalid_next = 1'b1;
      else
        rvalid_next = active && chance(beat_percent);
    end
    outstanding = queue.size() + (active ? 1 : 0);
  end

  // Drive between edges
  always @(negedge clk) begin
    row_image_t image;
    m_axi_arready <= rst_n && arready_next;
    m_axi_rvalid <= rst_n && rvalid_next;
    if (active && rvalid_next) begin
      image = row_contents(current.address);
      m_axi_rdata <= image[beat];
      m_axi_rresp <= 2'b00;
      m_axi_rlast <= beat == 4;
      case (current.kind)
        FAIL_SLVERR:
          if (beat == current.fail_beat)
            m_axi_rresp <= 2'b10;
        FAIL_DECERR:
          if (beat == current.fail_beat)
            m_axi_rresp <= 2'b11;
        FAIL_LAST_EARLY:
          m_axi_rlast <= beat == current.fail_beat || beat == 4;
        FAIL_LAST_MISSING:
          m_axi_rlast <= 1'b0;
        FAIL_LAST_EVERY:
          m_axi_rlast <= 1'b1;
        default: ;
      endcase
    end else begin
      // Drive noise while rvalid is low, since the design must not look at it.
      m_axi_rdata <= {8{$urandom}};
      m_axi_rresp <= 2'($urandom);
      m_axi_rlast <= 1'($urandom);
    end
  end

endmodule
