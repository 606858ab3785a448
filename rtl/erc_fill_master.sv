// Row fill read master

module erc_fill_master (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          read_request_valid,
  output logic          read_request_ready,
  input  logic [39:0]   read_request_address,
  input  logic [3:0]    read_request_entry,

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

  output logic          fill_valid,
  output logic [2:0]    fill_beat,
  output logic [255:0]  fill_data,

  output logic          commit_request,
  output logic [3:0]    commit_entry,
  output logic          commit_error,
  input  logic          commit_grant,
  output logic          event_fill_error
);

  localparam int DEPTH = 16;
  localparam logic [2:0] LAST_BEAT = 3'd4;

  logic [DEPTH-1:0][31:0] queue_row;
  logic [DEPTH-1:0][3:0]  queue_entry;
  logic [31:0]            araddr_row;
  logic [4:0]             write_pointer;
  logic [4:0]             issue_pointer;
  logic [4:0]             return_pointer;

  logic                   request_accept;
  logic                   issue_pending;
  logic                   address_free;

  logic                   beat_accept;
  logic                   beat_last;
  logic                   beat_error;
  logic [2:0]             beat_count;
  logic                   burst_failed;
  logic                   awaiting_commit;

  // Fix the burst shape
  assign m_axi_arlen = 8'd4;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_araddr = {araddr_row, 8'h00};

  // Queue read requests
  // Rows are 256-byte aligned, so only address bits 39:8 are kept. A slot is held from the request
  // to the commit of its fill, one per miss entry, so ready stays high while 16 reads at most are live.
  assign read_request_ready = !(write_pointer[4] != return_pointer[4] && write_pointer[3:0] == return_pointer[3:0]);
  assign request_accept = read_request_valid && read_request_ready;

  always_ff @(posedge clk) begin
    if (request_accept) begin
      queue_row[write_pointer[3:0]] <= read_request_address[39:8];
      queue_entry[write_pointer[3:0]] <= read_request_entry;
    end
  end

  // Issue addresses in order
  // An empty queue passes a new request straight to the address register.
  assign issue_pending = issue_pointer != write_pointer;
  assign address_free = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      m_axi_arvalid <= 1'b0;
      araddr_row <= '0;
    end else begin
      if (request_accept)
        write_pointer <= write_pointer + 5'd1;

      if (address_free) begin
        if (issue_pending) begin
          m_axi_arvalid <= 1'b1;
          araddr_row <= queue_row[issue_pointer[3:0]];
          issue_pointer <= issue_pointer + 5'd1;
        end else if (request_accept) begin
          m_axi_arvalid <= 1'b1;
          araddr_row <= read_request_address[39:8];
          issue_pointer <= issue_pointer + 5'd1;
        end else begin
          m_axi_arvalid <= 1'b0;
        end
      end
    end
  end

  // Check each beat
  assign beat_accept = m_axi_rvalid && m_axi_rready;
  assign beat_last = beat_count == LAST_BEAT;
  assign beat_error = m_axi_rresp != 2'b00 || m_axi_rlast != beat_last;

  // Register beats onto the fill bus
  // Take rdata every cycle with no enable, so the 256 input paths end on bare flops. fill_valid marks the accepted beats.
  always_ff @(posedge clk) begin
    fill_data <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_beat <= '0;
      beat_count <= '0;
      burst_failed <= 1'b0;
    end else begin
      fill_valid <= beat_accept;
      if (beat_accept) begin
        fill_beat <= beat_count;
        beat_count <= beat_last ? 3'd0 : beat_count + 3'd1;
        burst_failed <= !beat_last && (burst_failed || beat_error);
      end
    end
  end

  // Hold the bus until commit
  // Keep rready low from the fifth beat until the commit slot has passed, so the columns' staging stays stable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_commit <= 1'b0;
      m_axi_rready <= 1'b0;
    end else if (beat_accept && beat_last) begin
      awaiting_commit <= 1'b1;
      m_axi_rready <= 1'b0;
    end else if (commit_grant) begin
      awaiting_commit <= 1'b0;
      m_axi_rready <= 1'b1;
    end else begin
      m_axi_rready <= !awaiting_commit;
    end
  end

  // Request the commit slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_entry <= '0;
      commit_error <= 1'b0;
      event_fill_error <= 1'b0;
      return_pointer <= '0;
    end else begin
      if (beat_accept && beat_last) begin
        commit_entry <= queue_entry[return_pointer[3:0]];
        commit_error <= burst_failed || beat_error;
      end

      if (commit_grant)
        commit_request <= 1'b0;
      else if (fill_valid && fill_beat == LAST_BEAT)
        commit_request <= 1'b1;

      if (commit_grant)
        return_pointer <= return_pointer + 5'd1;

      event_fill_error <= commit_grant && commit_error;
    end
  end

endmodule
