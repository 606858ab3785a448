// Scan shift pattern and check

module erc_scan_shift #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 256,
  parameter int LONGEST = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  bit pattern [CHAINS][LONGEST+PATTERN];

  // Chain lengths and inversions traced from the netlist
  initial begin
    int value;
    string key;
    done = 1'b0;
    errors = 0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      value = -1;
      void'($value$plusargs(key, value));
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no traced length", chain);
        length[chain] = -1;
        errors++;
      end
      key = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(key, value));
      invert[chain] = value != 0;
      if (length[chain] > LONGEST) begin
        $display("SCAN FAIL: chain %0d has %0d flops, more than the testbench takes", chain, length[chain]);
        length[chain] = -1;
        errors++;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Alternating bits, a walking one, a walking zero, then pseudo-random bits
  function automatic bit pattern_bit(input int chain, input int position, input logic [31:0] state);
    if (position < 64)
      return position % 2 == chain % 2;
    if (position < 128)
      return position == 96 + chain % 16;
    if (position < 192)
      return position != 160 + chain % 16;
    return state[0];
  endfunction

  // Shift the pattern in and compare each output with the bit put in one chain length earlier
  initial begin
    logic [31:0] state;
    int compared [CHAINS];
    int mismatches [CHAINS];
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1F35_0000 + 32'(chain);
      for (int position = 0; position < PATTERN + longest; position++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][position] = pattern_bit(chain, position, state);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan: shifting %0d bits through %0d chains, longest %0d flops", PATTERN, CHAINS, longest);

    for (int cycle = 0; cycle < PATTERN + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle - length[chain] < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("scan: chain %0d bit %0d out %b, want %b", chain, cycle - length[chain], scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 512 == 0) begin
        $display("scan: cycle %0d", cycle);
        $fflush;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        continue;
      if (mismatches[chain] != 0 || compared[chain] != PATTERN) begin
        $display("scan: chain %0d FAIL: %0d of %0d bits wrong after %0d flops", chain, mismatches[chain],
                 compared[chain], length[chain]);
        errors++;
      end else
        $display("scan: chain %0d pass: %0d bits back after %0d flops, %s", chain, compared[chain], length[chain],
                 invert[chain] ? "inverted" : "not inverted");
    end
    done = 1'b1;
  end

endmodule
