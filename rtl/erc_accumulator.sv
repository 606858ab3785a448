// Accumulator banks

module erc_accumulator #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic                        aligned_valid,
  input  logic                        aligned_bank,
  input  logic [31:0][1:0]            aligned_keep,
  input  logic [31:0][31:0]           aligned,
  input  logic [NORM_LANES-1:0][7:0]  drain_select,
  output logic [NORM_LANES-1:0][31:0] drain_sums
);

  localparam int GROUPS = 32 / NORM_LANES;

  logic [1:0][31:0][31:0] sums;
  logic [31:0][31:0]      next_sums;
  logic [1:0]             bank_enable;
  logic [1:0][1:0]        bank_clk;

  // Load or add with saturation
  // A load keeps neither bank and adds to zero, so the first row needs no path of its own.
  // An overflow only happens when both operands share a sign, so the limit is taken from the
  // registered row sign instead of the late sum.
  for (genvar l = 0; l < 32; l++) begin : gen_lane
    logic        negative;
    logic [31:0] base;
    logic [31:0] total;
    logic        overflow;

    assign negative = aligned[l][31];
    assign base = ({32{aligned_keep[l][0]}} & sums[0][l]) | ({32{aligned_keep[l][1]}} & sums[1][l]);
    assign total = base + aligned[l];
    assign overflow = (base[31] == negative) && (total[31] != negative);
    assign next_sums[l] = overflow ? {negative, {31{!negative}}} : total;
  end

  // Write bank of row, gated per lane half
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_enable[b] = aligned_valid && !hold && (aligned_bank == b[0]);

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [15:0][31:0] half_sums;

      erc_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable[b]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[b][h])
      );

      always_ff @(posedge bank_clk[b][h]) begin
        half_sums <= next_sums[16*h +: 16];
      end

      assign sums[b][16*h +: 16] = half_sums;
    end
  end

  // Read group for drain
  // Select bit 4b + g of each lane picks bank b and group g.
  always_comb begin
    drain_sums = '0;
    for (int l = 0; l < NORM_LANES; l++) begin
      for (int b = 0; b < 2; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (drain_select[l][4*b + g]) begin
            drain_sums[l] = drain_sums[l] | sums[b][g*NORM_LANES + l];
          end
        end
      end
    end
  end

endmodule
