// Embedding row cache column

module erc_column #(
  parameter int NORM_LANES = erc_pkg::NORM_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   column_index,
  input  logic         access_read,
  input  logic         access_write,
  input  logic [6:0]   access_set,
  input  logic [1:0]   access_way,
  input  logic         row_bank,
  input  logic         row_first,
  input  logic [7:0]   row_anchor,
  input  logic         hold,
  input  logic         fill_valid,
  input  logic [2:0]   fill_beat,
  input  logic [255:0] fill_data,
  input  logic         drain_valid,
  input  logic         drain_bank,
  input  logic [1:0]   drain_group,
  input  logic [7:0]   drain_anchor,
  output logic [511:0] result_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                        macro_read;
  logic                        macro_write;
  logic [6:0]                  macro_set;
  logic [1:0]                  macro_way;
  logic [255:0]                staged_mantissa;
  logic [7:0]                  staged_exponent;
  logic [255:0]                read_mantissa;
  logic [7:0]                  read_exponent;
  logic                        aligned_valid;
  logic                        aligned_bank;
  logic [31:0][1:0]            aligned_keep;
  logic [31:0][31:0]           aligned;
  logic                        request_valid;
  logic [1:0]                  request_group;
  logic [NORM_LANES-1:0][7:0]  request_select;
  logic [7:0]                  request_anchor;
  logic [NORM_LANES-1:0][31:0] drain_sums;
  logic                        result_valid;
  logic [1:0]                  result_group;
  logic [NORM_LANES-1:0][15:0] result_lanes;

  // Register access pins
  erc_access_register u_access_register (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .macro_read   (macro_read),
    .macro_write  (macro_write),
    .macro_set    (macro_set),
    .macro_way    (macro_way)
  );

  // Stage fill beats
  erc_fill_staging u_fill_staging (
    .clk             (clk),
    .scan_en         (scan_en),
    .column_index    (column_index),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .staged_mantissa (staged_mantissa),
    .staged_exponent (staged_exponent)
  );

  // Store rows
  erc_mantissa_store u_mantissa_store (
    .clk             (clk),
    .access_read     (macro_read),
    .access_write    (macro_write),
    .access_set      (macro_set),
    .access_way      (macro_way),
    .staged_mantissa (staged_mantissa),
    .read_mantissa   (read_mantissa)
  );

  erc_exponent_store u_exponent_store (
    .clk             (clk),
    .access_read     (macro_read),
    .access_write    (macro_write),
    .access_set      (macro_set),
    .access_way      (macro_way),
    .staged_exponent (staged_exponent),
    .read_exponent   (read_exponent)
  );

  // Align rows to anchor
  erc_align u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .macro_read       (macro_read),
    .hold             (hold),
    .attribute_bank   (row_bank),
    .attribute_first  (row_first),
    .attribute_anchor (row_anchor),
    .read_mantissa    (read_mantissa),
    .read_exponent    (read_exponent),
    .aligned_valid    (aligned_valid),
    .aligned_bank     (aligned_bank),
    .aligned_keep     (aligned_keep),
    .aligned          (aligned)
  );

  // Register drain request at the boundary
  // The bank is read one cycle after the request, so the first normalizer stage starts from
  // these flops instead of late pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      request_group <= drain_group;
      request_anchor <= drain_anchor;
    end
  end

  // Decode the bank and group to read once for each lane
  // A single bank and group register drove the read multiplexers of all 256 drained bits
  // through a decoder and a buffer tree ahead of the normalizer. Each lane gets its own
  // one-hot copy of the select instead, and the keep attribute stops synthesis from merging
  // the equal copies.
  for (genvar l = 0; l < NORM_LANES; l++) begin : gen_select
    logic [7:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (drain_valid) begin
        for (int s = 0; s < 8; s++) begin
          select[s] <= {drain_bank, drain_group} == 3'(s);
        end
      end
    end

    assign request_select[l] = select;
  end

  // Accumulate and read banks
  erc_accumulator #(
    .NORM_LANES (NORM_LANES)
  ) u_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .hold          (hold),
    .aligned_valid (aligned_valid),
    .aligned_bank  (aligned_bank),
    .aligned_keep  (aligned_keep),
    .aligned       (aligned),
    .drain_select  (request_select),
    .drain_sums    (drain_sums)
  );

  // Normalize drained lanes
  erc_normalizer #(
    .NORM_LANES (NORM_LANES)
  ) u_normalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (request_valid),
    .drain_group  (request_group),
    .drain_anchor (request_anchor),
    .drain_sums   (drain_sums),
    .result_valid (result_valid),
    .result_group (result_group),
    .result_lanes (result_lanes)
  );

  erc_result_register #(
    .NORM_LANES (NORM_LANES)
  ) u_result_register (
    .clk          (clk),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_group (result_group),
    .result_lanes (result_lanes),
    .result_data  (result_data)
  );

  // Tie scan outputs until insertion
  assign scan_out = '0;

endmodule
