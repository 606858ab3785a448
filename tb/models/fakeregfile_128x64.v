// fakeregfile_128x64 simulation model
// The kit's own model has other ports than its LEF and Liberty; this one follows them.
// A read of the word written in the same cycle returns unknown data.

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
