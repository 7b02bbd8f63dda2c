// ============================================================================
// scan_shifter.sv : drives and checks patterns on every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Pattern layout: a walking one at MARKER in a field of zeros, then a
  // random word that differs from chain to chain, then zeros again.
  localparam int PATTERN_BITS = 128;
  localparam int MARKER       = 16;
  localparam int RANDOM_FIRST = 32;
  localparam int RANDOM_BITS  = 64;
  localparam int SHOWN_ERRORS = 4;

  int   length     [CHAINS];
  logic pattern    [CHAINS][PATTERN_BITS];
  logic polarity   [CHAINS];
  int   matched    [CHAINS];
  int   mismatches [CHAINS];
  int   longest;
  int   seed;
  int   failed_chains;

  initial begin
    scan_in = '0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Chain lengths
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "scan chain %0d: no length given", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end

    // Patterns
    for (int c = 0; c < CHAINS; c++) begin
      logic [RANDOM_BITS-1:0] word;
      word = {$urandom(seed + 7919 * c), $urandom()};
      for (int i = 0; i < PATTERN_BITS; i++) begin
        pattern[c][i] = (i == MARKER);
      end
      for (int i = 0; i < RANDOM_BITS; i++) begin
        pattern[c][RANDOM_FIRST + i] = word[i];
      end
      polarity[c]   = 1'bx;
      matched[c]    = 0;
      mismatches[c] = 0;
    end

    // Shift and compare
    // The sample before the k-th drive shows what k rising edges brought
    // out, so bit i of a chain of length L appears at k = L + i.
    for (int k = 0; k < longest + PATTERN_BITS; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int i;
        i = k - length[c];
        if (i == 0) begin
          polarity[c] = scan_out[c] ^ pattern[c][0];
        end
        if (i >= 0 && i < PATTERN_BITS) begin
          if (!$isunknown(polarity[c]) && scan_out[c] === (pattern[c][i] ^ polarity[c])) begin
            matched[c]++;
          end else begin
            mismatches[c]++;
            if (mismatches[c] <= SHOWN_ERRORS) begin
              $display("scan chain %0d: bit %0d came out as %b after %0d shifts, %s expected",
                       c, i, scan_out[c], k,
                       $isunknown(polarity[c]) ? "a known value" : $sformatf("%b", pattern[c][i] ^ polarity[c]));
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (k < PATTERN_BITS) ? pattern[c][k] : 1'b0;
      end
    end

    // Verdict
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: %0d flops, %s, %0d of %0d bits matched",
               c, length[c], polarity[c] === 1'b1 ? "inverting" : polarity[c] === 1'b0 ? "true" : "unknown",
               matched[c], PATTERN_BITS);
      if (matched[c] != PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
