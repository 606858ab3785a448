// Result register

module erc_result_register #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        result_valid,
  input  logic [1:0]                  result_group,
  input  logic [NORM_LANES-1:0][15:0] result_lanes,
  output logic [511:0]                result_data
);

  localparam int GROUPS = 32 / NORM_LANES;
  localparam int GROUP_BITS = 16 * NORM_LANES;

  // Write lanes of group, gated per group
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                        group_enable;
    logic                        group_clk;
    logic [NORM_LANES-1:0][15:0] group_lanes;

    assign group_enable = result_valid && (result_group == g[1:0]);

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_lanes <= result_lanes;
    end

    assign result_data[g*GROUP_BITS +: GROUP_BITS] = group_lanes;
  end

endmodule
