// Row registers and anchor shift

module erc_align (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              macro_read,
  input  logic              hold,
  input  logic              attribute_bank,
  input  logic              attribute_first,
  input  logic [7:0]        attribute_anchor,
  input  logic [255:0]      read_mantissa,
  input  logic [7:0]        read_exponent,
  output logic              aligned_valid,
  output logic              aligned_bank,
  output logic [31:0][1:0]  aligned_keep,
  output logic [31:0][31:0] aligned
);

  logic              read_pending;
  logic              row_bank_q;
  logic              row_first_q;
  logic [7:0]        row_anchor_q;
  logic [9:0]        distance;
  logic              fresh_saturate;
  logic [4:0]        fresh_shift;
  logic              skid_enable;
  logic              skid_clk;
  logic              skid_full;
  logic [255:0]      skid_mantissa;
  logic [4:0]        skid_shift;
  logic              skid_saturate;
  logic              skid_bank;
  logic              skid_first;
  logic              row_enable;
  logic              row_clk;
  logic              row_valid;
  logic [255:0]      row_mantissa;
  logic [4:0]        row_shift;
  logic              row_saturate;
  logic              row_bank;
  logic              row_first;
  logic [31:0][31:0] shifted;
  logic              aligned_enable;
  logic              aligned_clk;

  // Track macro read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  // Pair attributes with macro data
  always_ff @(posedge clk) begin
    row_bank_q <= attribute_bank;
    row_first_q <= attribute_first;
    row_anchor_q <= attribute_anchor;
  end

  // Reduce exponent and anchor to a right shift
  // The shift is 24 - k = A - e + 16, kept in 10 bits so that bit 9 is the sign. A negative
  // shift means k > 24. Shifts beyond 31 are clamped to 31, which already leaves only the sign.
  assign distance = {2'b00, row_anchor_q} + 10'd16 - {2'b00, read_exponent};
  assign fresh_saturate = distance[9];
  assign fresh_shift = (distance[8:5] != 4'd0) ? 5'd31 : distance[4:0];

  // Park a row that arrives during a hold
  // Only the first cycle of a hold can bring a row, because the top never reads in the cycle
  // before a hold. The skid empties in the first cycle after the hold, when no row arrives.
  assign skid_enable = read_pending && hold;

  erc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_mantissa <= read_mantissa;
    skid_shift <= fresh_shift;
    skid_saturate <= fresh_saturate;
    skid_bank <= row_bank_q;
    skid_first <= row_first_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
    end else if (!hold) begin
      skid_full <= 1'b0;
    end else if (read_pending) begin
      skid_full <= 1'b1;
    end
  end

  // Register row at C3, from the skid first
  assign row_enable = !hold && (skid_full || read_pending);

  erc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (skid_full) begin
      row_mantissa <= skid_mantissa;
      row_shift <= skid_shift;
      row_saturate <= skid_saturate;
      row_bank <= skid_bank;
      row_first <= skid_first;
    end else begin
      row_mantissa <= read_mantissa;
      row_shift <= fresh_shift;
      row_saturate <= fresh_saturate;
      row_bank <= row_bank_q;
      row_first <= row_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (!hold) begin
      row_valid <= skid_full || read_pending;
    end
  end

  // Shift lanes to anchor
  for (genvar l = 0; l < 32; l++) begin : gen_lane
    erc_align_lane u_lane (
      .mantissa    (row_mantissa[8*l +: 8]),
      .right_shift (row_shift),
      .saturate    (row_saturate),
      .aligned     (shifted[l])
    );
  end

  // Register lanes at C4
  assign aligned_enable = row_valid && !hold;

  erc_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_enable),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned <= shifted;
    aligned_bank <= row_bank;
  end

  // Decode which bank sum the add keeps, ahead of the one-cycle C5 loop
  // Each lane gets its own copy of the two keep bits, which would otherwise drive all 1,024
  // bits of the loop. The keep attribute stops synthesis from merging the equal copies.
  for (genvar l = 0; l < 32; l++) begin : gen_keep
    (* keep *)
    always_ff @(posedge aligned_clk) begin
      aligned_keep[l][0] <= !row_first && !row_bank;
      aligned_keep[l][1] <= !row_first && row_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else if (!hold) begin
      aligned_valid <= row_valid;
    end
  end

endmodule
