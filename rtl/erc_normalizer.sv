// Drain normalizer

module erc_normalizer #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        drain_valid,
  input  logic [1:0]                  drain_group,
  input  logic [7:0]                  drain_anchor,
  input  logic [NORM_LANES-1:0][31:0] drain_sums,
  output logic                        result_valid,
  output logic [1:0]                  result_group,
  output logic [NORM_LANES-1:0][15:0] result_lanes
);

  logic                        stage_clk;
  logic [NORM_LANES-1:0]       stage_sign;
  logic [NORM_LANES-1:0][31:0] stage_magnitude;
  logic [NORM_LANES-1:0][4:0]  stage_leading;
  logic [9:0]                  stage_bias;

  // Gate stage register
  erc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Split sign and magnitude
  // The leading one is found on the one's complement, beside the increment, to keep it off the
  // second stage. Negating -2^31 gives 2^31, which the unsigned magnitude holds.
  for (genvar i = 0; i < NORM_LANES; i++) begin : gen_magnitude
    logic        sign;
    logic [31:0] ones;
    logic [4:0]  leading;

    assign sign = drain_sums[i][31];
    assign ones = drain_sums[i] ^ {32{sign}};

    erc_leading_one u_leading_one (
      .value    (ones),
      .position (leading)
    );

    always_ff @(posedge stage_clk) begin
      stage_sign[i] <= sign;
      stage_magnitude[i] <= ones + {31'd0, sign};
      stage_leading[i] <= leading;
    end
  end

  // Fold exponent bias into anchor
  always_ff @(posedge stage_clk) begin
    stage_bias <= {2'b00, drain_anchor} - 10'd14;
    result_group <= drain_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= drain_valid;
    end
  end

  // Round lanes to BF16
  for (genvar i = 0; i < NORM_LANES; i++) begin : gen_lane
    erc_bf16_lane u_lane (
      .sign        (stage_sign[i]),
      .magnitude   (stage_magnitude[i]),
      .leading     (stage_leading[i]),
      .anchor_bias (stage_bias),
      .value       (result_lanes[i])
    );
  end

endmodule
