// Mantissa macros

module erc_mantissa_store (
  input  logic         clk,
  input  logic         access_read,
  input  logic         access_write,
  input  logic [6:0]   access_set,
  input  logic [1:0]   access_way,
  input  logic [255:0] staged_mantissa,
  output logic [255:0] read_mantissa
);

  logic         access;
  logic [1:0]   pair_enable;
  logic [7:0]   address;
  logic [127:0] read_data0;
  logic [127:0] read_data1;
  logic [127:0] read_data2;
  logic [127:0] read_data3;
  logic         upper_pair;

  // Decode pair and address
  assign access = access_read || access_write;
  assign pair_enable[0] = access && !access_way[1];
  assign pair_enable[1] = access && access_way[1];
  assign address = {access_way[0], access_set};

  // Store ways 0 and 1
  erc_sram_256x128 u_macro0 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (access_write),
    .address    (address),
    .write_data (staged_mantissa[127:0]),
    .read_data  (read_data0)
  );

  erc_sram_256x128 u_macro1 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (access_write),
    .address    (address),
    .write_data (staged_mantissa[255:128]),
    .read_data  (read_data1)
  );

  // Store ways 2 and 3
  erc_sram_256x128 u_macro2 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (access_write),
    .address    (address),
    .write_data (staged_mantissa[127:0]),
    .read_data  (read_data2)
  );

  erc_sram_256x128 u_macro3 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (access_write),
    .address    (address),
    .write_data (staged_mantissa[255:128]),
    .read_data  (read_data3)
  );

  // Remember pair for read data
  always_ff @(posedge clk) begin
    upper_pair <= access_way[1];
  end

  // Select pair
  assign read_mantissa = upper_pair ? {read_data3, read_data2} : {read_data1, read_data0};

endmodule
