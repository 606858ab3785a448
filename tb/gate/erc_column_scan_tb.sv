// Scan shift testbench of the column netlist

`timescale 1ns/1ps

module erc_column_scan_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [1:0]   column_index;
  logic         access_read;
  logic         access_write;
  logic [6:0]   access_set;
  logic [1:0]   access_way;
  logic         row_bank;
  logic         row_first;
  logic [7:0]   row_anchor;
  logic         hold;
  logic         fill_valid;
  logic [2:0]   fill_beat;
  logic [255:0] fill_data;
  logic         drain_valid;
  logic         drain_bank;
  logic [1:0]   drain_group;
  logic [7:0]   drain_anchor;
  logic [511:0] result_data;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         done;
  int           errors;

  // Shift clock, 100 MHz
  always #5 clk = !clk;

  erc_column dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .column_index (column_index),
    .access_read  (access_read),
    .access_write (access_write),
    .access_set   (access_set),
    .access_way   (access_way),
    .row_bank     (row_bank),
    .row_first    (row_first),
    .row_anchor   (row_anchor),
    .hold         (hold),
    .fill_valid   (fill_valid),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_group  (drain_group),
    .drain_anchor (drain_anchor),
    .result_data  (result_data),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  erc_scan_shift #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // Drive every functional input at random, which shifting must ignore
  always @(negedge clk) begin
    rst_n = $random;
    column_index = $random;
    access_read = $random;
    access_write = $random;
    access_set = $random;
    access_way = $random;
    row_bank = $random;
    row_first = $random;
    row_anchor = $random;
    hold = $random;
    fill_valid = $random;
    fill_beat = $random;
    fill_data = {8{$random}};
    drain_valid = $random;
    drain_bank = $random;
    drain_group = $random;
    drain_anchor = $random;
  end

  initial begin
    wait (done);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

endmodule
