// Four-way tag array

module erc_tag_array (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [6:0]  read_set,
  input  logic [28:0] compare_tag,
  output logic [3:0]  hit,
  output logic [3:0]  present,

  input  logic        write_enable,
  input  logic        write_all,
  input  logic [6:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic        write_valid,
  input  logic [28:0] write_tag
);

  // Macro m holds ways 2m and 2m+1 at bits 29:0 and 61:32, valid in bit 29 of each half
  logic [1:0][63:0] read_data;
  logic [1:0]       macro_write;
  logic [63:0]      word_data;
  logic [63:0]      word_mask;
  logic             unused_bits;
  logic             stored_valid;

  // Clear every way on a walk
  assign stored_valid = write_valid & ~write_all;

  // Place the way in its half of the word
  // The spare bits 31:30 and 63:62 take a copy of the tag's low bits, which nothing reads,
  // so that no macro input is tied to a constant.
  always_comb begin
    word_data = {write_tag[1:0], stored_valid, write_tag, write_tag[1:0], stored_valid, write_tag};
    word_mask = '0;
    if (write_all) begin
      word_mask = '1;
    end else if (write_way[0]) begin
      word_mask[61:32] = '1;
    end else begin
      word_mask[29:0] = '1;
    end
  end

  assign macro_write[0] = write_enable & (write_all | ~write_way[1]);
  assign macro_write[1] = write_enable & (write_all | write_way[1]);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    erc_regfile_128x64 u_tags (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_set),
      .read_data     (read_data[m]),
      .write_enable  (macro_write[m]),
      .write_address (write_set),
      .write_data    (word_data),
      .write_mask    (word_mask)
    );
  end

  // Compare the four ways
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [29:0] stored;

    assign stored = read_data[w / 2][32 * (w % 2) +: 30];
    assign present[w] = stored[29];
    assign hit[w] = stored[29] & (stored[28:0] == compare_tag);
  end

  // Bits 31:30 and 63:62 of each word carry nothing
  assign unused_bits = ^{read_data[0][63:62], read_data[0][31:30], read_data[1][63:62], read_data[1][31:30]};

endmodule
