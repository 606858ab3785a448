// BF16 rounding of one lane

module erc_bf16_lane (
  input  logic        sign,
  input  logic [31:0] magnitude,
  input  logic [4:0]  leading,
  input  logic [9:0]  anchor_bias,
  output logic [15:0] value
);

  logic [32:0] shifted;
  logic        adjust;
  logic [31:0] normalized;
  logic        round_up;
  logic [7:0]  rounded;
  logic        carry;
  logic        bump;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent_next;
  logic        overflow_plain;
  logic        overflow_next;
  logic        underflow_plain;
  logic        underflow_next;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  // Move leading one to bit 31
  // The position comes from the one's complement, so a negative sum whose magnitude is a
  // power of two lands one bit high and is shifted back here.
  assign shifted = {1'b0, magnitude} << ~leading;
  assign adjust = shifted[32];
  assign normalized = adjust ? shifted[32:1] : shifted[31:0];

  // Round to nearest, ties to even
  // A carry out of the fraction turns 1.1111111 into 10.0000000, so the fraction is already zero.
  assign round_up = normalized[23] && (normalized[24] || (normalized[22:0] != 23'd0));
  assign rounded = {1'b0, normalized[30:24]} + {7'd0, round_up};
  assign carry = rounded[7];

  // Bias exponent, both outcomes in parallel
  // Adjust and carry never coincide, since an adjusted magnitude has no bits to round.
  assign bump = carry || adjust;
  assign exponent_plain = anchor_bias + {5'd0, leading};
  assign exponent_next = exponent_plain + 10'd1;

  assign overflow_plain = !exponent_plain[9] && (exponent_plain[8:0] >= 9'd255);
  assign overflow_next = !exponent_next[9] && (exponent_next[8:0] >= 9'd255);
  assign underflow_plain = exponent_plain[9] || (exponent_plain == 10'd0);
  assign underflow_next = exponent_next[9] || (exponent_next == 10'd0);

  assign exponent = bump ? exponent_next[7:0] : exponent_plain[7:0];
  assign overflow = bump ? overflow_next : overflow_plain;
  assign underflow = bump ? underflow_next : underflow_plain;

  // Clamp to infinity or signed zero
  always_comb begin
    if (!normalized[31]) begin
      value = 16'h0000;
    end else if (overflow) begin
      value = {sign, 8'hFF, 7'd0};
    end else if (underflow) begin
      value = {sign, 15'd0};
    end else begin
      value = {sign, exponent, rounded[6:0]};
    end
  end

endmodule
