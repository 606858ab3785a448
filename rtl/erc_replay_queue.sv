// Replay queue

module erc_replay_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push_enable,
  input  logic [3:0] push_entry,
  input  logic       push_bank,

  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_entry,
  output logic       head_bank,

  output logic [7:0] used
);

  // The macro's read register is the head of the queue: a read is issued when the head
  // is empty or leaving, so the next word is on read_data in the following cycle.
  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer_q;
  logic [7:0]  stored_q;
  logic        head_valid_q;
  logic        fetch;
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic        unused_bits;

  assign fetch = (stored_q != '0) && (!head_valid_q || pop);

  // A fetch never reads the word being written, because stored_q counts only words
  // already in the macro and the queue is never full when a word is pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (push_enable) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      if (fetch) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      stored_q <= stored_q + {7'd0, push_enable} - {7'd0, fetch};
      if (fetch) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // Fill the unused bits with copies of the word, so that no macro input is tied to a constant
  assign write_data = {push_entry, {12{push_bank, push_entry}}};

  erc_regfile_128x64 u_queue (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (read_pointer_q),
    .read_data     (read_data),
    .write_enable  (push_enable),
    .write_address (write_pointer_q),
    .write_data    (write_data),
    .write_mask    ({64{push_enable}})
  );

  assign head_valid = head_valid_q;
  assign head_entry = read_data[3:0];
  assign head_bank = read_data[4];
  assign used = stored_q + {7'd0, head_valid_q};

  // Bits 63:5 of each word carry nothing
  assign unused_bits = ^read_data[63:5];

endmodule
