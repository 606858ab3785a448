// Miss table

module erc_miss_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [28:0] probe_tag,
  input  logic [6:0]  probe_set,
  output logic        probe_match,
  output logic [3:0]  probe_entry,
  output logic [3:0]  probe_locked,

  input  logic        allocate_enable,
  input  logic [35:0] allocate_key,
  input  logic [1:0]  allocate_way,
  output logic [3:0]  allocate_entry,

  input  logic        merge_enable,
  input  logic [3:0]  merge_entry,

  input  logic        commit_enable,
  input  logic [3:0]  commit_entry,
  input  logic        commit_error,

  input  logic        replay_enable,
  input  logic [3:0]  replay_entry,

  input  logic [3:0]  replay_select,
  output logic [6:0]  replay_select_set,
  output logic [1:0]  replay_select_way,
  output logic        replay_select_committed,
  output logic        replay_select_error,

  input  logic [3:0]  commit_select,
  output logic [6:0]  commit_select_set,
  output logic [1:0]  commit_select_way,

  output logic [4:0]  live_count
);

  localparam int ENTRIES = erc_pkg::MISS_ENTRIES;

  // Key is {table, row}; the set follows from it
  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0]        committed_q;
  logic [ENTRIES-1:0]        error_q;
  logic [ENTRIES-1:0][35:0]  key_q;
  logic [ENTRIES-1:0][1:0]   way_q;
  logic [ENTRIES-1:0][7:0]   waiting_q;
  logic [ENTRIES-1:0][6:0]   set;
  logic [4:0]                live_q;
  logic [ENTRIES-1:0]        set_match;
  logic [ENTRIES-1:0]        open_match;
  logic [3:0][ENTRIES-1:0]   way_locked;
  logic [3:0]                count_entry;
  logic [7:0]                count_selected;
  logic [7:0]                count_next;
  logic                      last_replay;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_set
    assign set[i] = key_q[i][6:0] ^ {key_q[i][35:32], 3'b000};
  end

  // Pick the lowest free entry
  always_comb begin
    allocate_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        allocate_entry = i[3:0];
      end
    end
  end

  // Compare with the live entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_probe
    assign set_match[i] = valid_q[i] && set[i] == probe_set;
    assign open_match[i] = set_match[i] && !committed_q[i] && key_q[i][35:7] == probe_tag;

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign way_locked[w][i] = set_match[i] && way_q[i] == w;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_lock
    assign probe_locked[w] = |way_locked[w];
  end

  always_comb begin
    probe_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (open_match[i]) begin
        probe_entry = i[3:0];
      end
    end
  end

  assign probe_match = |open_match;

  // Count the waiting lookups of the entry that merges or replays
  assign count_entry = merge_enable ? merge_entry : replay_entry;
  assign count_selected = waiting_q[count_entry];
  assign count_next = merge_enable ? count_selected + 8'd1 : count_selected - 8'd1;
  assign last_replay = replay_enable && count_selected == 8'd1;

  // Update the entry that owns the C2 slot
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate_here;
    logic count_here;
    logic commit_here;

    assign allocate_here = allocate_enable && allocate_entry == i;
    assign count_here = (merge_enable || replay_enable) && count_entry == i;
    assign commit_here = commit_enable && commit_entry == i;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        committed_q[i] <= 1'b0;
        error_q[i] <= 1'b0;
      end else if (allocate_here) begin
        valid_q[i] <= 1'b1;
        committed_q[i] <= 1'b0;
        error_q[i] <= 1'b0;
      end else if (commit_here) begin
        committed_q[i] <= 1'b1;
        error_q[i] <= commit_error;
      end else if (count_here && last_replay) begin
        valid_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        key_q[i] <= allocate_key;
        way_q[i] <= allocate_way;
        waiting_q[i] <= 8'd1;
      end else if (count_here) begin
        waiting_q[i] <= count_next;
      end
    end
  end

  // Count live entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
    end else if (allocate_enable) begin
      live_q <= live_q + 5'd1;
    end else if (last_replay) begin
      live_q <= live_q - 5'd1;
    end
  end

  assign live_count = live_q;

  // Read one entry for the replay head and one for the fill commit
  assign replay_select_set = set[replay_select];
  assign replay_select_way = way_q[replay_select];
  assign replay_select_committed = committed_q[replay_select];
  assign replay_select_error = error_q[replay_select];

  assign commit_select_set = set[commit_select];
  assign commit_select_way = way_q[commit_select];

endmodule
