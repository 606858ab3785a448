// Fill staging registers

module erc_fill_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   column_index,
  input  logic         fill_valid,
  input  logic [2:0]   fill_beat,
  input  logic [255:0] fill_data,
  output logic [255:0] staged_mantissa,
  output logic [7:0]   staged_exponent
);

  logic mantissa_capture;
  logic exponent_capture;
  logic mantissa_clk;
  logic exponent_clk;

  // Match own beat and exponent beat
  assign mantissa_capture = fill_valid && (fill_beat == {1'b0, column_index});
  assign exponent_capture = fill_valid && (fill_beat == 3'd4);

  // Capture mantissa beat
  erc_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (mantissa_capture),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    staged_mantissa <= fill_data;
  end

  // Capture exponent byte
  erc_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_capture),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    staged_exponent <= fill_data[8*column_index +: 8];
  end

endmodule
