// Result stream port

module erc_result_stream #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              drain_valid,
  input  logic [1:0]        drain_group,
  input  logic [15:0]       drain_number,
  input  logic              drain_error,
  input  logic [3:0][511:0] column_result,
  output logic [3:0]        beat_sent,
  output logic [3:0]        beat_offered,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [511:0]      m_axis_tdata,
  output logic              m_axis_tlast,
  output logic [16:0]       m_axis_tuser,
  output logic              event_bag
);

  localparam int BEATS_PER_GROUP = NORM_LANES / 8;
  localparam logic [3:0] GROUP_MASK = 4'((1 << BEATS_PER_GROUP) - 1);

  logic        request_valid;
  logic [1:0]  request_group;
  logic        written_valid;
  logic [1:0]  written_group;
  logic [3:0]  beat_full;
  logic [1:0]  beat_index;
  logic        handshake;
  logic [3:0]  beat_loading;
  logic [3:0]  beat_present;
  logic [1:0]  following_index;
  logic [16:0] user_next;
  logic        user_load;
  logic [3:0][3:0] beat_select;

  // Track drain writes
  // A group requested in cycle D is written into result_data at the end of D+2, so its beats
  // count as full from D+3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_group <= 2'd0;
      written_valid <= 1'b0;
      written_group <= 2'd0;
    end else begin
      request_valid <= drain_valid;
      request_group <= drain_group;
      written_valid <= request_valid;
      written_group <= request_group;
    end
  end

  assign beat_loading = written_valid ? GROUP_MASK << (int'(written_group) * BEATS_PER_GROUP) : 4'd0;
  assign beat_present = beat_full | beat_loading;

  // Decode the handshake
  assign handshake = m_axis_tvalid & m_axis_tready;
  assign beat_offered = m_axis_tvalid ? 4'd1 << beat_index : 4'd0;
  assign beat_sent = m_axis_tready ? beat_offered : 4'd0;
  assign following_index = beat_index + 2'd1;

  // Keep beat state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 4'd0;
      beat_index <= 2'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      event_bag <= 1'b0;
    end else begin
      beat_full <= beat_present & ~beat_sent;
      beat_index <= handshake ? following_index : beat_index;
      m_axis_tvalid <= handshake ? beat_present[following_index] : beat_present[beat_index];
      m_axis_tlast <= handshake ? following_index == 2'd3 : beat_index == 2'd3;
      event_bag <= handshake & m_axis_tlast;
    end
  end

  // Keep the bag of the last group 0
  // The drain can move on to the next bag while beats of this one are still waiting, so the
  // bag number is taken with its group 0 request and loaded into tuser only at a bag boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_next <= 17'd0;
    end else if (drain_valid & drain_group == 2'd0) begin
      user_next <= {drain_error, drain_number};
    end
  end

  // Load tuser before beat 0
  assign user_load = (beat_index == 2'd0 & ~m_axis_tvalid) | (handshake & m_axis_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 17'd0;
    end else if (user_load) begin
      m_axis_tuser <= user_next;
    end
  end

  // Select the beat of each column
  // Each column has its own one-hot copy of the beat index, so a select flop drives only the
  // 128 multiplexers under its own column and no decoder sits before the output pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= {4{4'b0001}};
    end else if (handshake) begin
      for (int c = 0; c < 4; c++) begin
        beat_select[c] <= {beat_select[c][2:0], beat_select[c][3]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      m_axis_tdata[128*c +: 128] = '0;
      for (int b = 0; b < 4; b++) begin
        m_axis_tdata[128*c +: 128] |= {128{beat_select[c][b]}} & column_result[c][128*b +: 128];
      end
    end
  end

endmodule
