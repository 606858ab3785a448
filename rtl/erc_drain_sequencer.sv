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

  logic [1:0] next_group;
  logic [3:0] slot_busy;
  logic       in_progress;
  logic       candidate_ready;
  logic       candidate_bank;
  logic [3:0] candidate_beats;
  logic [3:0] last_beats;
  logic       issue_certain;
  logic       issue;
  logic       last_next;
  logic       last_after;

  // Choose the next group
  assign in_progress = next_group != 2'd0;
  assign candidate_ready = in_progress | head_ready;
  assign candidate_bank = in_progress ? drain_bank : head_bank;
  assign candidate_beats = GROUP_MASK << (int'(next_group) * BEATS_PER_GROUP);
  assign last_beats = GROUP_MASK << (int'(LAST_GROUP) * BEATS_PER_GROUP);

  // Issue when the overwritten beats are sent
  // A beat sent in this cycle frees its slot for a group requested next cycle, because the
  // column writes result_data one cycle after the request. The registered part alone gives
  // issue_certain, which the hold prediction uses.
  assign issue_certain = candidate_ready & ((candidate_beats & slot_busy) == 4'd0);
  assign issue = candidate_ready & ((candidate_beats & slot_busy & ~beat_sent) == 4'd0);
  assign head_start = issue & ~in_progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= 2'd0;
      slot_busy <= 4'd0;
      drain_valid <= 1'b0;
      drain_group <= 2'd0;
    end else begin
      if (issue) begin
        next_group <= next_group == LAST_GROUP ? 2'd0 : next_group + 2'd1;
      end
      slot_busy <= (slot_busy & ~beat_sent) | (issue ? candidate_beats : 4'd0);
      drain_valid <= issue;
      drain_group <= next_group;
    end
  end

  // Copy the head bag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_bank <= 1'b0;
      drain_anchor <= 8'd0;
      drain_number <= 16'd0;
      drain_error <= 1'b0;
    end else if (~in_progress & head_ready) begin
      drain_bank <= head_bank;
      drain_anchor <= head_anchor;
      drain_number <= head_number;
      drain_error <= head_error;
    end
  end

  // Predict the end of the drain
  // Both predictions rest on registered slot state only, so a low m_axis_tready can delay a
  // drain but never break them.
  assign last_next = issue_certain & next_group == LAST_GROUP;
  assign last_after = issue_certain & next_group == LAST_GROUP - 2'd1 & (last_beats & slot_busy) == 4'd0;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      reading_last[k] = drain_valid & drain_group == LAST_GROUP & drain_bank == k[0];
      finish_within_one[k] = last_next & candidate_bank == k[0];
      finish_within_two[k] = (last_next | last_after) & candidate_bank == k[0];
    end
  end

  assign drain_idle = ~in_progress & slot_busy == 4'd0;

endmodule
