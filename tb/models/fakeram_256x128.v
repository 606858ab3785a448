// fakeram_256x128 simulation model
// Written from the kit's LEF and Liberty pin lists. A write replaces the word; the read
// output is registered and holds while the macro is not enabled.

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
