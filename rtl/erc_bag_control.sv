// Bag control

module erc_bag_control #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0][7:0]      table_anchor,

  input  logic                  accept_valid,
  input  logic [3:0]            accept_table,
  input  logic [15:0]           accept_bag,
  input  logic                  accept_last,
  output logic                  accept_ready,
  output logic                  accept_bank,

  input  logic                  lookup_done_valid,
  input  logic                  lookup_done_bank,
  input  logic                  lookup_done_last,
  input  logic                  lookup_done_queued,
  input  logic                  row_read_valid,
  input  logic                  row_read_bank,
  input  logic                  row_read_replay,
  input  logic                  row_read_error,
  output logic                  row_allow_next,
  output logic                  bags_idle,

  output logic                  row_bank,
  output logic                  row_first,
  output logic [7:0]            row_anchor,
  output logic                  hold,
  output logic                  drain_valid,
  output logic                  drain_bank,
  output logic [1:0]            drain_group,
  output logic [7:0]            drain_anchor,
  input  logic [3:0][511:0]     column_result,

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [511:0]          m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [16:0]           m_axis_tuser,
  output logic                  event_bag
);

  // Bag records are indexed by {generation, bank}, so bags alternate banks with the pointer.
  localparam int BAGS = 4;

  // A bank never has more lookups waiting than the replay queue holds.
  localparam int WAITING_WIDTH = 8;

  // Groups of two beats are requested in the handshake cycle.
  localparam bit REQUEST_ON_HANDSHAKE = NORM_LANES > 8;

  // Port side
  logic                        bag_open;
  logic [1:0]                  open_pointer;
  logic                        bag_start;
  logic                        bag_close;
  logic                        open_next;
  logic [1:0]                  pointer_next;

  // Bag records
  logic [BAGS-1:0]             bag_valid;
  logic [BAGS-1:0]             bag_complete;
  logic [BAGS-1:0]             bag_error;
  logic [BAGS-1:0][7:0]        bag_anchor;
  logic [BAGS-1:0][15:0]       bag_number;
  logic [1:0]                  head_pointer;

  // Current bag of each bank
  logic [1:0]                  bank_generation;
  logic [1:0]                  bank_started;
  logic [1:0]                  bank_last_seen;
  logic [1:0][WAITING_WIDTH-1:0] bank_waiting;
  logic [1:0]                  bank_loaded;
  logic [1:0][1:0]             current_entry;
  logic [1:0][7:0]             current_anchor;
  logic [1:0]                  bank_busy;
  logic [1:0]                  busy_next;
  logic [1:0][WAITING_WIDTH-1:0] waiting_next;
  logic [1:0]                  last_next;
  logic [1:0]                  complete_now;

  // C2 outcomes, registered
  logic                        done_valid;
  logic                        done_bank;
  logic                        done_last;
  logic                        done_queued;
  logic                        row_valid;
  logic                        row_replay;
  logic                        row_error;
  logic                        row_generation;

  // Rows in the columns' skid, C3 and C4 registers
  logic                        fetch_valid;
  logic                        fetch_bank;
  logic                        fetch_first;
  logic                        fetch_generation;
  logic                        skid_valid;
  logic                        skid_bank;
  logic                        skid_first;
  logic                        skid_generation;
  logic                        shift_valid;
  logic                        shift_bank;
  logic                        shift_first;
  logic                        shift_generation;
  logic                        add_valid;
  logic                        add_bank;
  logic                        add_first;

  // Hold prediction
  logic [1:0]                  adding_first;
  logic                        next_add_valid;
  logic                        next_add_bank;
  logic                        next_add_first;
  logic [1:0]                  next_add_loads;
  logic                        later_add_valid;
  logic                        later_add_bank;
  logic                        later_add_first;
  logic [1:0]                  free_within_one;
  logic [1:0]                  free_within_two;
  logic                        hold_next;

  // Drain
  logic                        head_ready;
  logic                        head_rows_pending;
  logic                        head_start;
  logic [1:0]                  reading_last;
  logic [1:0]                  finish_within_one;
  logic [1:0]                  finish_within_two;
  logic                        drain_idle;
  logic [15:0]                 drain_number;
  logic                        drain_error;
  logic [3:0]                  beat_sent;
  logic [3:0]                  beat_offered;

  // Track the open bag
  assign bag_start = accept_valid & ~bag_open;
  assign bag_close = accept_valid & accept_last;
  assign open_next = accept_valid ? ~accept_last : bag_open;
  assign pointer_next = open_pointer + {1'b0, bag_close};
  assign accept_bank = open_pointer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bag_open <= 1'b0;
      open_pointer <= 2'd0;
    end else begin
      bag_open <= open_next;
      open_pointer <= pointer_next;
    end
  end

  // Count lookups waiting on fills
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      current_entry[k] = {bank_generation[k], k[0]};
      current_anchor[k] = bag_anchor[current_entry[k]];
      bank_busy[k] = bag_valid[current_entry[k]] & ~bag_complete[current_entry[k]];
      waiting_next[k] = bank_waiting[k];
      if (done_valid & done_queued & done_bank == k[0]) begin
        waiting_next[k] = waiting_next[k] + 1'b1;
      end
      if (row_valid & row_replay & row_bank == k[0]) begin
        waiting_next[k] = waiting_next[k] - 1'b1;
      end
      last_next[k] = bank_last_seen[k] | (done_valid & done_last & done_bank == k[0]);
      complete_now[k] = bank_busy[k] & last_next[k] & waiting_next[k] == '0;
      busy_next[k] = (bank_busy[k] & ~complete_now[k]) | (bag_start & accept_bank == k[0]);
    end
  end

  // Allow the next lookup
  // A new bag needs a free record and a bank whose previous bag is complete. A record freed
  // in this cycle is not counted, which keeps m_axis_tready out of this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ready <= 1'b0;
    end else begin
      accept_ready <= open_next | (~bag_valid[pointer_next] & ~busy_next[pointer_next[0]]);
    end
  end

  // Update the bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_generation <= 2'd0;
      bank_started <= 2'd0;
      bank_last_seen <= 2'd0;
      bank_waiting <= '0;
      bank_loaded <= 2'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bag_start & accept_bank == k[0]) begin
          bank_generation[k] <= open_pointer[1];
          bank_started[k] <= 1'b0;
        end else if (row_valid & row_bank == k[0]) begin
          bank_started[k] <= 1'b1;
        end
        bank_waiting[k] <= waiting_next[k];
        bank_last_seen[k] <= last_next[k] & ~complete_now[k];
        bank_loaded[k] <= (bank_loaded[k] & ~reading_last[k]) | adding_first[k];
      end
    end
  end

  // Update the bag records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bag_valid <= '0;
      bag_complete <= '0;
      bag_error <= '0;
      bag_anchor <= '0;
      bag_number <= '0;
      head_pointer <= 2'd0;
    end else begin
      for (int e = 0; e < BAGS; e++) begin
        if (bag_start & open_pointer == 2'(e)) begin
          bag_valid[e] <= 1'b1;
          bag_complete[e] <= 1'b0;
          bag_error[e] <= 1'b0;
          bag_anchor[e] <= table_anchor[accept_table];
          bag_number[e] <= accept_bag;
        end else begin
          if (head_start & head_pointer == 2'(e)) begin
            bag_valid[e] <= 1'b0;
          end
          if (complete_now[e % 2] & current_entry[e % 2] == 2'(e)) begin
            bag_complete[e] <= 1'b1;
          end
          if (row_valid & row_replay & row_error & {row_generation, row_bank} == 2'(e)) begin
            bag_error[e] <= 1'b1;
          end
        end
      end
      if (head_start) begin
        head_pointer <= head_pointer + 2'd1;
      end
    end
  end

  // Register the C2 outcomes
  // Only row_read_bank selects anything here; the late valid and queued flags go straight
  // into flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_bank <= 1'b0;
      done_last <= 1'b0;
      done_queued <= 1'b0;
      row_valid <= 1'b0;
      row_bank <= 1'b0;
      row_first <= 1'b0;
      row_anchor <= 8'd0;
      row_replay <= 1'b0;
      row_error <= 1'b0;
      row_generation <= 1'b0;
    end else begin
      done_valid <= lookup_done_valid;
      done_bank <= lookup_done_bank;
      done_last <= lookup_done_last;
      done_queued <= lookup_done_queued;
      row_valid <= row_read_valid;
      row_bank <= row_read_bank;
      row_first <= ~(bank_started[row_read_bank] | (row_valid & row_bank == row_read_bank));
      row_anchor <= current_anchor[row_read_bank];
      row_replay <= row_read_replay;
      row_error <= row_read_error;
      row_generation <= bank_generation[row_read_bank];
    end
  end

  // Follow rows through the macro read
  // The row read at C2 in cycle t leaves the macros in t+2. If that is a hold cycle the column
  // parks it in its skid, and C3 takes it from there once the hold ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_first <= 1'b0;
      fetch_generation <= 1'b0;
      skid_valid <= 1'b0;
      skid_bank <= 1'b0;
      skid_first <= 1'b0;
      skid_generation <= 1'b0;
    end else begin
      fetch_valid <= row_valid;
      fetch_bank <= row_bank;
      fetch_first <= row_first;
      fetch_generation <= row_generation;
      if (hold & fetch_valid) begin
        skid_valid <= 1'b1;
        skid_bank <= fetch_bank;
        skid_first <= fetch_first;
        skid_generation <= fetch_generation;
      end else if (!hold) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // Follow rows through C4 and C5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_bank <= 1'b0;
      shift_first <= 1'b0;
      shift_generation <= 1'b0;
      add_valid <= 1'b0;
      add_bank <= 1'b0;
      add_first <= 1'b0;
    end else if (!hold) begin
      shift_valid <= skid_valid | fetch_valid;
      shift_bank <= skid_valid ? skid_bank : fetch_bank;
      shift_first <= skid_valid ? skid_first : fetch_first;
      shift_generation <= skid_valid ? skid_generation : fetch_generation;
      add_valid <= shift_valid;
      add_bank <= shift_bank;
      add_first <= shift_first;
    end
  end

  // Predict the hold
  // hold_next covers the row due at C5 next cycle. A first row may load its bank only after the
  // bank's previous drain has requested its last group, one cycle before the load at the latest.
  // A row read in the cycle before a hold would be lost, so row_allow_next looks one cycle
  // further ahead.
  assign next_add_valid = hold ? add_valid : shift_valid;
  assign next_add_bank = hold ? add_bank : shift_bank;
  assign next_add_first = hold ? add_first : shift_first;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      adding_first[k] = add_valid & add_first & ~hold & add_bank == k[0];
      free_within_one[k] = (~bank_loaded[k] | finish_within_one[k]) & ~adding_first[k];
    end
  end

  assign hold_next = next_add_valid & next_add_first & ~free_within_one[next_add_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Check both rows that can reach C5 two cycles ahead
  // If the row due next cycle is held it is the one checked, otherwise the row behind it is,
  // and a row that is not held is free within one cycle, so also within two. Checking both
  // keeps hold_next out of this path.
  assign later_add_valid = hold ? shift_valid : skid_valid | fetch_valid;
  assign later_add_bank = hold ? shift_bank : skid_valid ? skid_bank : fetch_bank;
  assign later_add_first = hold ? shift_first : skid_valid ? skid_first : fetch_first;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      next_add_loads[k] = next_add_valid & next_add_first & next_add_bank == k[0];
      free_within_two[k] = (~bank_loaded[k] | finish_within_two[k]) & ~adding_first[k];
    end
  end

  assign row_allow_next = ~(next_add_valid & next_add_first & ~free_within_two[next_add_bank])
                        & ~(later_add_valid & later_add_first & (~free_within_two[later_add_bank] | next_add_loads[later_add_bank]));

  // Start drains in bag order
  // The column reads the bank one cycle after the request, so the request may go out in the
  // cycle of the last add. At 8 lanes it leaves one cycle after the decision, so a head row in
  // C3 is still in time unless it is held. bag_complete rises two cycles after the last row's
  // C2, when that row is at the macro output, and a held C4 row is never the head bag's,
  // because it waits for an older bag's drain.
  assign head_rows_pending = (fetch_valid & {fetch_generation, fetch_bank} == head_pointer)
                           | (skid_valid & {skid_generation, skid_bank} == head_pointer)
                           | (shift_valid & (hold | REQUEST_ON_HANDSHAKE) & {shift_generation, shift_bank} == head_pointer);
  assign head_ready = bag_valid[head_pointer] & bag_complete[head_pointer] & ~head_rows_pending;

  erc_drain_sequencer #(
    .NORM_LANES(NORM_LANES)
  ) u_drain_sequencer (
    .clk,
    .rst_n,
    .head_ready,
    .head_bank(head_pointer[0]),
    .head_anchor(bag_anchor[head_pointer]),
    .head_number(bag_number[head_pointer]),
    .head_error(bag_error[head_pointer]),
    .beat_sent,
    .beat_offered,
    .m_axis_tready,
    .head_start,
    .drain_valid,
    .drain_bank,
    .drain_group,
    .drain_anchor,
    .drain_number,
    .drain_error,
    .reading_last,
    .finish_within_one,
    .finish_within_two,
    .drain_idle
  );

  erc_result_stream #(
    .NORM_LANES(NORM_LANES)
  ) u_result_stream (
    .clk,
    .rst_n,
    .drain_valid,
    .drain_group,
    .drain_number,
    .drain_error,
    .column_result,
    .beat_sent,
    .beat_offered,
    .m_axis_tvalid,
    .m_axis_tready,
    .m_axis_tdata,
    .m_axis_tlast,
    .m_axis_tuser,
    .event_bag
  );

  assign bags_idle = ~bag_open & bag_valid == '0 & drain_idle;

endmodule
