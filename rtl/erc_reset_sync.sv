// Reset synchronizer

module erc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic [1:0] release_stage;
  logic [1:0] align_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // Realign assertion to the clock
  // These two plain flops make the synchronous resets assert on an edge as well as release on one.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], release_stage[1]};
  end

  // Bypass in scan mode
  assign sync_reset_n = scan_mode ? reset_n : align_stage[1];

endmodule
