// ICGx1_ASAP7_75t_L simulation model
// Latch transparent while CLK is low, so the enable is sampled at the rising edge.

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
