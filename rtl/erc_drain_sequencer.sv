// Drain sequencer

module erc_drain_sequencer #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_ready,
  input  logic        head_bank,
  input  logic [7:0]  head_anchor,
  input  logic [15:0] head_number,
  input  logic        head_error,
  input  logic [3:0]  beat_sent,
  input  logic [3:0]  beat_offered,
  input  logic        m_axis_tready,
  output logic        head_start,
  output logic        drain_valid,
  output logic        drain_bank,
  output logic [1:0]  drain_group,
  output logic [7:0]  drain_anchor,
  output logic [15:0] drain_number,
  output logic        drain_error,
  output logic [1:0]  reading_last,
  output logic [1:0]  finish_within_one,
  output logic [1:0]  finish_within_two,
  output logic        drain_idle
);

  localparam int GROUPS = erc_pkg::LANES / NORM_LANES;
  localparam int BEATS_PER_GROUP = NORM_LANES / 8;
  localparam logic [3:0] GROUP_MASK = 4'((1 << BEATS_PER_GROUP) - 1);
  localparam logic [1:0] LAST_GROUP = 2'(GROUPS - 1);

  logic [1:0]  next_group;
  logic [3:0]  slot_busy;
  logic        in_progress;
  logic        candidate_ready;
  logic        candidate_bank;
  logic [3:0]  candidate_beats;
  (* keep *)
  logic        issue_certain;
  (* keep *)
  logic        issue_on_send;
  logic        issue;
  logic        last_certain;
  logic        copy_bank;
  logic [7:0]  copy_anchor;
  logic [15:0] copy_number;
  logic        copy_error;

  // Choose the next group
  assign in_progress = next_group != 2'd0;
  assign candidate_ready = in_progress | head_ready;
  assign candidate_bank = in_progress ? copy_bank : head_bank;
  assign candidate_beats = GROUP_MASK << (int'(next_group) * BEATS_PER_GROUP);

  // Issue when the overwritten beats are sent
  // A beat sent in this cycle frees its slot, because the column writes result_data at the end
  // of the second cycle after the request. The registered part alone gives issue_certain,
  // which the hold prediction uses.
  // m_axis_tready comes in late in its 380 ps budget, so both outcomes are formed from
  // registered state and the port only selects between them. The keep attribute stops
  // synthesis from folding the port back into the slot compare.
  assign issue_certain = candidate_ready & ((candidate_beats & slot_busy) == 4'd0);
  assign issue_on_send = candidate_ready & ((candidate_beats & slot_busy & ~beat_offered) == 4'd0);
  assign issue = m_axis_tready ? issue_on_send : issue_certain;
  assign head_start = issue & ~in_progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= 2'd0;
      slot_busy <= 4'd0;
    end else begin
      if (issue) begin
        next_group <= next_group == LAST_GROUP ? 2'd0 : next_group + 2'd1;
      end
      slot_busy <= (slot_busy & ~beat_sent) | (issue ? candidate_beats : 4'd0);
    end
  end

  // Copy the head bag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_bank <= 1'b0;
      copy_anchor <= 8'd0;
      copy_number <= 16'd0;
      copy_error <= 1'b0;
    end else if (~in_progress & head_ready) begin
      copy_bank <= head_bank;
      copy_anchor <= head_anchor;
      copy_number <= head_number;
      copy_error <= head_error;
    end
  end

  // Predict the last request from registered slot state
  assign last_certain = issue_certain & next_group == LAST_GROUP;

  // Request the group
  // At 16 lanes a group covers two beats, and the first of them is due three cycles after the
  // handshake that frees the second slot. The request therefore leaves in the handshake cycle,
  // so drain_valid carries the m_axis_tready path to the columns' drain registers. At 8 lanes a
  // registered request keeps one beat a cycle.
  if (BEATS_PER_GROUP > 1) begin : handshake_request
    localparam logic [3:0] LAST_BEATS = GROUP_MASK << (int'(LAST_GROUP) * BEATS_PER_GROUP);

    logic last_following;

    assign last_following = issue_certain & next_group == LAST_GROUP - 2'd1 & (LAST_BEATS & slot_busy) == 4'd0;

    assign drain_valid = issue;
    assign drain_group = next_group;
    assign drain_bank = candidate_bank;
    assign drain_anchor = in_progress ? copy_anchor : head_anchor;
    assign drain_number = in_progress ? copy_number : head_number;
    assign drain_error = in_progress ? copy_error : head_error;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        reading_last[k] = issue & next_group == LAST_GROUP & candidate_bank == k[0];
        finish_within_one[k] = last_certain & candidate_bank == k[0];
        finish_within_two[k] = (last_certain | last_following) & candidate_bank == k[0];
      end
    end
  end else begin : registered_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_valid <= 1'b0;
        drain_group <= 2'd0;
      end else begin
        drain_valid <= issue;
        drain_group <= next_group;
      end
    end

    assign drain_bank = copy_bank;
    assign drain_anchor = copy_anchor;
    assign drain_number = copy_number;
    assign drain_error = copy_error;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        reading_last[k] = drain_valid & drain_group == LAST_GROUP & drain_bank == k[0];
        finish_within_one[k] = reading_last[k];
        finish_within_two[k] = reading_last[k] | (last_certain & candidate_bank == k[0]);
      end
    end
  end

  assign drain_idle = ~in_progress & slot_busy == 4'd0;

endmodule
