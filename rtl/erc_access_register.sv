// Access register

module erc_access_register (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       access_read,
  input  logic       access_write,
  input  logic [6:0] access_set,
  input  logic [1:0] access_way,
  output logic       macro_read,
  output logic       macro_write,
  output logic [6:0] macro_set,
  output logic [1:0] macro_way
);

  // Register access at the boundary
  // The top spends the C2 cycle on the tag compare, so the macros are driven a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_read <= access_read;
      macro_write <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_set <= access_set;
    macro_way <= access_way;
  end

endmodule
