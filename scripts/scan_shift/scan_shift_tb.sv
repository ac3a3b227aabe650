// Scan shift check of the maia_mmb gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int Chains = 32,
  parameter int ExtraCycles = 256,
  parameter int MaxCycles = 16384
);

  logic shift_clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  `include "dut_instance.svh"

  // Chain table from the chain report, {clock index, length} a chain
  logic [31:0] chain_table [Chains];
  int          chain_length [Chains];
  logic [31:0] pattern [Chains];
  bit          sent [Chains][MaxCycles];
  int          compared [Chains];
  int          mismatches [Chains];
  int          first_mismatch [Chains];

  string clock_names [6] = '{"clk_core", "rx_clk_0", "rx_clk_1", "rx_clk_2", "rx_clk_3", "pclk"};

  string table_file;
  int    cycles;
  int    failed;
  string failed_list;
  bit    expected;

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    for (int c = 0; c < Chains; c++) chain_table[c] = '0;
    $readmemh(table_file, chain_table);

    cycles = 0;
    for (int c = 0; c < Chains; c++) begin
      chain_length[c] = int'(chain_table[c][23:0]);
      if (chain_length[c] == 0 || chain_table[c][31:24] > 5) begin
        $display("SCAN SHIFT FAIL: chain %0d has no valid entry in %s", c, table_file);
        $finish;
      end
      if (chain_length[c] > cycles) cycles = chain_length[c];
    end
    cycles += ExtraCycles;
    if (cycles > MaxCycles) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles exceed the testbench limit of %0d", cycles, MaxCycles);
      $finish;
    end

    // Independent stream a chain, so a swap of two chains shows too
    for (int c = 0; c < Chains; c++) begin
      pattern[c] = 32'h1234_5679 ^ (32'h9E37_79B9 * (c + 1));
      if (pattern[c] == '0) pattern[c] = 32'h1;
      sent[c][0] = pattern[c][0];
      scan_in[c] = pattern[c][0];
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // Inputs change and outputs are sampled at the falling edge. After edge n
    // the bit sent before edge n + 1 - L has reached scan_out, inverted once a
    // flop because the scan flops have only a QN output.
    for (int n = 0; n < cycles; n++) begin
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
      for (int c = 0; c < Chains; c++) begin
        if (n + 1 >= chain_length[c]) begin
          expected = sent[c][n + 1 - chain_length[c]] ^ chain_length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) first_mismatch[c] = n;
            mismatches[c]++;
          end
        end
        pattern[c] = next_pattern(pattern[c]);
        sent[c][n + 1] = pattern[c][0];
        scan_in[c] = pattern[c][0];
      end
    end

    failed = 0;
    failed_list = "";
    for (int c = 0; c < Chains; c++) begin
      if (mismatches[c] != 0 || compared[c] == 0) begin
        failed++;
        failed_list = {failed_list, failed_list == "" ? "" : " ", $sformatf("%0d", c)};
      end
      $display("chain %2d  %8s  length %5d  compared %5d  mismatches %5d  %s%s",
               c, clock_names[chain_table[c][31:24]], chain_length[c], compared[c], mismatches[c],
               (mismatches[c] != 0 || compared[c] == 0) ? "FAIL" : "PASS",
               mismatches[c] != 0 ? $sformatf(" (first at shift cycle %0d)", first_mismatch[c]) : "");
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains do not deliver the pattern: %s", failed, Chains, failed_list);
    $finish;
  end

endmodule
