// Leading one position

module erc_leading_one (
  input  logic [31:0] value,
  output logic [4:0]  position
);

  logic [3:0] byte_nonzero;
  logic [1:0] top_byte;
  logic [7:0] leading_byte;
  logic [2:0] top_bit;

  // Find highest nonzero byte
  for (genvar k = 0; k < 4; k++) begin : gen_byte
    assign byte_nonzero[k] = |value[8*k +: 8];
  end

  always_comb begin
    top_byte = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (byte_nonzero[k]) begin
        top_byte = k[1:0];
      end
    end
  end

  // Find highest one in that byte
  assign leading_byte = value[8*top_byte +: 8];

  always_comb begin
    top_bit = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (leading_byte[i]) begin
        top_bit = i[2:0];
      end
    end
  end

  assign position = {top_byte, top_bit};

endmodule
