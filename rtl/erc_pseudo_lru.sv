// Tree pseudo-LRU per set

module erc_pseudo_lru (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [6:0] read_set,
  output logic [2:0] read_state,

  input  logic       update_enable,
  input  logic [6:0] update_set,
  input  logic [1:0] update_way,

  input  logic [2:0] choose_state,
  input  logic [3:0] choose_locked,
  input  logic [3:0] choose_present,
  output logic [1:0] choose_way
);

  // Bit 0 names the pair that holds the victim, bit 1 the victim in ways 0 and 1,
  // bit 2 the victim in ways 2 and 3. An access points the bits on its path away from it.
  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    touch = state;
    touch[0] = ~way[1];
    if (way[1]) begin
      touch[2] = ~way[0];
    end else begin
      touch[1] = ~way[0];
    end
  endfunction

  logic [2:0] state_q [erc_pkg::SETS];
  logic       pending_q;
  logic [6:0] pending_set_q;
  logic [1:0] pending_way_q;
  logic [2:0] stored_state;
  logic [2:0] settled_state;
  logic [3:0] empty;
  logic       pair;
  logic       member;

  // Write the array one cycle late, from a register, to keep the tag compare off its inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= update_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_set_q <= update_set;
    pending_way_q <= update_way;
  end

  for (genvar s = 0; s < erc_pkg::SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[s] <= '0;
      end else if (pending_q && pending_set_q == s) begin
        state_q[s] <= touch(state_q[s], pending_way_q);
      end
    end
  end

  // Forward the pending update and the one of this cycle
  assign stored_state = state_q[read_set];
  assign settled_state = (pending_q && pending_set_q == read_set) ? touch(stored_state, pending_way_q) : stored_state;
  assign read_state = (update_enable && update_set == read_set) ? touch(settled_state, update_way) : settled_state;

  // Choose the victim
  assign empty = ~choose_present & ~choose_locked;

  always_comb begin
    pair = choose_state[0];
    if (choose_locked[{pair, 1'b0}] && choose_locked[{pair, 1'b1}]) begin
      pair = ~pair;
    end
    member = pair ? choose_state[2] : choose_state[1];
    if (choose_locked[{pair, member}]) begin
      member = ~member;
    end
    choose_way = {pair, member};

    // Take an empty way first
    if (empty[3]) begin
      choose_way = 2'd3;
    end
    if (empty[2]) begin
      choose_way = 2'd2;
    end
    if (empty[1]) begin
      choose_way = 2'd1;
    end
    if (empty[0]) begin
      choose_way = 2'd0;
    end
  end

endmodule
