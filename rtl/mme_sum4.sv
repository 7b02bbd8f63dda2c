// ============================================================================
// mme_sum4.sv : exact fixed-point sum of four FP8 products
// ============================================================================
module mme_sum4 (
  input  logic            clk,
  input  logic [3:0][8:0] term_significand,
  input  logic [3:0][4:0] term_shift,
  output logic [38:0]     sum
);

  // The field has its LSB at 2^-18. A product stays below 2^36 in it and
  // four of them below 2^38, so 39 bits in two's complement hold the sum
  // exactly. Carries out of bit 38 drop, as in any two's complement sum.

  // Aligned terms, sign-extended before the shift
  logic [3:0][38:0] term;

  for (genvar i = 0; i < 4; i++) begin : terms
    assign term[i] = {{30{term_significand[i][8]}}, term_significand[i]} << term_shift[i];
  end

  // Two carry-save rows
  logic [38:0] partial_sum;
  logic [38:0] partial_carry;
  logic [38:0] save_sum;
  logic [38:0] save_carry;

  assign partial_sum   = term[0] ^ term[1] ^ term[2];
  assign partial_carry = {(term[0][37:0] & term[1][37:0])
                        | (term[0][37:0] & term[2][37:0])
                        | (term[1][37:0] & term[2][37:0]), 1'b0};
  assign save_sum      = partial_sum ^ partial_carry ^ term[3];
  assign save_carry    = {(partial_sum[37:0] & partial_carry[37:0])
                        | (partial_sum[37:0] & term[3][37:0])
                        | (partial_carry[37:0] & term[3][37:0]), 1'b0};

  // Stage register
  logic [38:0] save_sum_q;
  logic [38:0] save_carry_q;

  always_ff @(posedge clk) begin
    save_sum_q   <= save_sum;
    save_carry_q <= save_carry;
  end

  // Carry-propagate sum
  assign sum = save_sum_q + save_carry_q;

endmodule
