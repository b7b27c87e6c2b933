`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 16
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [16:0] table_word [CHAINS];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          longest;
  int          cycles;
  int          marker;
  int          mismatches [CHAINS];
  int          seen_at [CHAINS];
  int          failed;
  string       path;

  // pattern: alternating ones and zeros to fill, then a single walking one
  function automatic bit pattern(int cycle);
    if (cycle < longest + MARGIN)
      return cycle[0];
    return cycle == marker;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains=FILE");
    for (int chain = 0; chain < CHAINS; chain++)
      table_word[chain] = 'x;
    $readmemh(path, table_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain]) || table_word[chain][15:0] == 0)
        $fatal(1, "scan shift: chain %0d has no length in %s", chain, path);
      length[chain] = table_word[chain][15:0];
      inverts[chain] = table_word[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      seen_at[chain] = -1;
    end
    marker = longest + MARGIN;
    cycles = 2 * (longest + MARGIN);

    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // sample after each rising edge, then present the next bit for the following one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(cycle - length[chain]) ^ inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
          if (cycle >= marker && (scan_out[chain] ^ inverts[chain]) === 1'b1)
            seen_at[chain] = cycle - marker;
        end
        scan_in[chain] = pattern(cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s, walking one seen after %0d cycles, %0d mismatches",
               chain, length[chain], inverts[chain] ? "inverting" : "not inverting", seen_at[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0)
        failed++;
    end
    $display("scan shift: %0d chains, %0d cycles at 10 ns, %0d failed", CHAINS, cycles, failed);
    if (failed != 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
