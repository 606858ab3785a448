// Anchor shift of one lane

module erc_align_lane (
  input  logic [7:0]  mantissa,
  input  logic [4:0]  right_shift,
  input  logic        saturate,
  output logic [31:0] aligned
);

  logic signed [31:0] placed;
  logic [31:0]        limit;

  // Place mantissa at k = 24, then shift right arithmetically
  // The arithmetic shift rounds k < 0 toward minus infinity.
  assign placed = {mantissa, 24'd0};

  // Saturate beyond k = 24
  assign limit = mantissa[7] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  always_comb begin
    if (!saturate) begin
      aligned = placed >>> right_shift;
    end else if (mantissa != 8'd0) begin
      aligned = limit;
    end else begin
      aligned = 32'd0;
    end
  end

endmodule
