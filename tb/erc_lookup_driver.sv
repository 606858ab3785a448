// Lookup port driver

module erc_lookup_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        lkp_valid,
  input  logic        lkp_ready,
  output logic [63:0] lkp_data,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_error,
  input  logic [15:0] push_gap,
  input  logic        pause,
  input  logic [15:0] hold_first_table,
  output logic        accept_valid,
  output logic [63:0] accept_data,
  output logic        accept_error,
  output logic [15:0] first_table_presented
);

  typedef struct {
    logic [63:0] data;
    logic        expect_error;
    int          gap;
  } item_t;

  item_t queue [$];
  bit    presenting = 0;
  bit    bag_open = 0;
  int    idle_cycles = 0;

  logic        valid_next = 1'b0;
  logic [63:0] data_next = '0;

  function automatic bit head_blocked();
    if (queue.size() == 0)
      return 1;
    if (!bag_open && hold_first_table[queue[0].data[35:32]])
      return 1;
    return pause || idle_cycles < queue[0].gap;
  endfunction

  // Take accepted lookups, queue new ones and choose the next
  always @(posedge clk) begin
    accept_valid <= 1'b0;
    if (!rst_n) begin
      queue.delete();
      presenting = 0;
      bag_open = 0;
      idle_cycles = 0;
      valid_next = 1'b0;
    end else begin
      if (lkp_valid && lkp_ready) begin
        item_t item;
        item = queue.pop_front();
        accept_valid <= 1'b1;
        accept_data <= item.data;
        accept_error <= item.expect_error;
        bag_open = !item.data[52];
        presenting = 0;
        idle_cycles = 0;
      end else if (!presenting) begin
        idle_cycles++;
      end
      if (push_valid) begin
        item_t item;
        item.data = push_data;
        item.expect_error = push_error;
        item.gap = int'(push_gap);
        queue.push_back(item);
      end
      if (!presenting && !head_blocked())
        presenting = 1;
      valid_next = presenting;
      data_next = presenting ? queue[0].data : {$urandom, $urandom};
    end
    first_table_presented <= (presenting && !bag_open) ? 16'(1) << queue[0].data[35:32] : 16'd0;
  end

  // Drive between edges
  always @(negedge clk) begin
    lkp_valid <= rst_n && valid_next;
    lkp_data <= data_next;
  end

endmodule
