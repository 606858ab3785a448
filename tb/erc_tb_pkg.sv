// Bench number format and row contents

package erc_tb_pkg;

  localparam int LANES = 32;
  localparam int COLUMNS = 4;
  localparam int ELEMENTS = 128;
  localparam logic signed [31:0] INT32_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] INT32_MIN = 32'sh8000_0000;

  typedef logic [4:0][255:0] row_image_t;
  typedef logic [3:0][511:0] result_t;

  // Fill faults of the memory model
  typedef enum int {
    FAIL_NONE,
    FAIL_SLVERR,
    FAIL_DECERR,
    FAIL_LAST_EARLY,
    FAIL_LAST_MISSING,
    FAIL_LAST_EVERY
  } fail_kind_t;

  // Rows loaded from case files, by address bits 39:8
  row_image_t row_override [logic [31:0]];

  // Lookup word fields
  function automatic logic [63:0] lookup_word(input logic [31:0] row, input logic [3:0] table_index,
                                              input logic [15:0] bag, input logic last);
    return {11'd0, last, bag, table_index, row};
  endfunction

  function automatic logic [39:0] row_address(input logic [31:0] base, input logic [31:0] row);
    logic [39:0] offset;
    offset = {row, 8'd0};
    return {base, 8'd0} + offset;
  endfunction

  function automatic logic [6:0] set_index(input logic [3:0] table_index, input logic [31:0] row);
    return row[6:0] ^ {table_index, 3'b000};
  endfunction

  // Mix a 64-bit value
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Default row contents
  // Exponents stay within 64..103, so with anchors of 96 or more a lane sum of 32 rows stays
  // below 2^27 and no order of accumulation can saturate.
  function automatic row_image_t default_row(input logic [39:0] address);
    row_image_t image;
    logic [63:0] word;
    for (int beat = 0; beat < 5; beat++) begin
      for (int part = 0; part < 4; part++) begin
        word = mix64({21'd0, address[39:8], beat[2:0], part[1:0], 6'h2A});
        image[beat][64*part +: 64] = word;
      end
    end
    for (int column = 0; column < 4; column++)
      image[4][8*column +: 8] = 8'd64 + 8'(image[4][8*column +: 8] % 40);
    return image;
  endfunction

  function automatic row_image_t row_contents(input logic [39:0] address);
    if (row_override.exists(address[39:8]))
      return row_override[address[39:8]];
    return default_row(address);
  endfunction

  // Anchor shift
  function automatic logic signed [31:0] align(input logic signed [7:0] mantissa, input logic [7:0] exponent,
                                               input logic [7:0] anchor);
    int shift;
    logic signed [31:0] wide;
    shift = int'(exponent) - int'(anchor) + 8;
    wide = 32'(mantissa);
    if (shift > 24) begin
      if (mantissa > 0)
        return INT32_MAX;
      if (mantissa < 0)
        return INT32_MIN;
      return 0;
    end
    if (shift >= 0)
      return wide <<< shift;
    if (shift <= -8)
      return (mantissa < 0) ? -32'sd1 : 32'sd0;
    return wide >>> (-shift);
  endfunction

  function automatic logic signed [31:0] saturating_add(input logic signed [31:0] a, input logic signed [31:0] b);
    logic signed [32:0] sum;
    sum = 33'(a) + 33'(b);
    if (sum > 33'sh0_7FFF_FFFF)
      return INT32_MAX;
    if (sum < -33'sh0_8000_0000)
      return INT32_MIN;
    return sum[31:0];
  endfunction

  // Normalize to BF16, nearest even
  function automatic logic [15:0] to_bf16(input logic signed [31:0] total, input logic [7:0] anchor);
    logic sign;
    logic [32:0] magnitude;
    logic [32:0] significand;
    logic [32:0] remainder;
    logic [32:0] half;
    int lead;
    int drop;
    int biased;
    if (total == 0)
      return 16'h0000;
    sign = total < 0;
    magnitude = sign ? -33'(total) : 33'(total);
    lead = 0;
    for (int bit_index = 0; bit_index < 33; bit_index++)
      if (magnitude[bit_index])
        lead = bit_index;
    if (lead > 7) begin
      drop = lead - 7;
      significand = magnitude >> drop;
      remainder = magnitude & ((33'd1 << drop) - 1);
      half = 33'd1 << (drop - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 1;
      if (significand == 33'd256) begin
        significand = 33'd128;
        lead = lead + 1;
      end
    end else begin
      significand = magnitude << (7 - lead);
    end
    biased = lead + int'(anchor) - 14;
    if (biased >= 255)
      return {sign, 15'h7F80};
    if (biased <= 0)
      return {sign, 15'h0000};
    return {sign, biased[7:0], significand[6:0]};
  endfunction

  // Place element 32c+8b+i of a result at tdata[128c+16i +: 16] of beat b
  function automatic result_t pack_result(input logic [ELEMENTS-1:0][15:0] values);
    result_t beats;
    for (int column = 0; column < COLUMNS; column++)
      for (int beat = 0; beat < 4; beat++)
        for (int i = 0; i < 8; i++)
          beats[beat][128*column + 16*i +: 16] = values[32*column + 8*beat + i];
    return beats;
  endfunction

endpackage
