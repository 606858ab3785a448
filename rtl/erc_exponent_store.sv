// Exponent macro

module erc_exponent_store (
  input  logic       clk,
  input  logic       access_read,
  input  logic       access_write,
  input  logic [6:0] access_set,
  input  logic [1:0] access_way,
  input  logic [7:0] staged_exponent,
  output logic [7:0] read_exponent
);

  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;
  logic [1:0]  read_way;

  // Place exponent in byte of way
  // Bits 63:32 take an unread copy of the low word, so that no macro input is tied to a constant.
  assign write_data = {8{staged_exponent}};

  always_comb begin
    write_mask = '0;
    for (int w = 0; w < 4; w++) begin
      write_mask[8*w +: 8] = {8{access_way == w[1:0]}};
      write_mask[32 + 8*w +: 8] = {8{access_way == w[1:0]}};
    end
  end

  // Store exponents of four ways
  erc_regfile_128x64 u_macro (
    .clk           (clk),
    .read_enable   (access_read),
    .read_address  (access_set),
    .read_data     (read_data),
    .write_enable  (access_write),
    .write_address (access_set),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Remember way for read data
  always_ff @(posedge clk) begin
    read_way <= access_way;
  end

  // Select byte of way
  assign read_exponent = read_data[8*read_way +: 8];

endmodule
