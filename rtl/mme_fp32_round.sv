// ============================================================================
// mme_fp32_round.sv : fixed-point sum to FP32, nearest even
// ============================================================================
module mme_fp32_round (
  input  logic        clk,
  input  logic [38:0] sum,
  input  logic        sum_nan,
  output logic [31:0] result
);

  // ==========================================================================
  // Magnitude and leading zeros
  // ==========================================================================
  logic        negative;
  logic [37:0] magnitude;
  logic        zero;
  logic [5:0]  leading_zeros;
  logic [5:0]  trailing_zeros;

  assign negative  = sum[38];
  assign magnitude = negative ? 38'(-sum) : sum[37:0];
  assign zero      = sum == 39'd0;

  always_comb begin
    leading_zeros = 6'd38;
    for (int i = 0; i < 38; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(37 - i);
      end
    end
  end

  // Negation keeps the trailing zeros, so they are counted on the sum itself
  always_comb begin
    trailing_zeros = 6'd0;
    for (int i = 37; i >= 0; i--) begin
      if (sum[i]) begin
        trailing_zeros = 6'(i);
      end
    end
  end

  // Stage register
  logic        negative_q;
  logic [37:0] magnitude_q;
  logic        zero_q;
  logic        nan_q;
  logic [5:0]  leading_zeros_q;
  logic [5:0]  trailing_zeros_q;

  always_ff @(posedge clk) begin
    negative_q       <= negative;
    magnitude_q      <= magnitude;
    zero_q           <= zero;
    nan_q            <= sum_nan;
    leading_zeros_q  <= leading_zeros;
    trailing_zeros_q <= trailing_zeros;
  end

  // ==========================================================================
  // Normalize and round
  // ==========================================================================
  // The sticky bits are those below bit 13 after the shift. One is set when
  // the lowest set bit of the magnitude lands there, which the two counts
  // tell without waiting for the shifter.
  logic [37:0] normalized;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] mantissa_next;
  logic        mantissa_carry;

  assign normalized     = magnitude_q << leading_zeros_q;
  assign mantissa       = normalized[37:14];
  assign guard          = normalized[13];
  assign sticky         = {1'b0, trailing_zeros_q} + {1'b0, leading_zeros_q} < 7'd13;
  assign round_up       = guard & (sticky | mantissa[0]);
  assign mantissa_next  = mantissa[22:0] + 23'd1;
  assign mantissa_carry = round_up & (&mantissa);

  // Exponent: a magnitude of bit length L is 2^(L - 19) and L = 38 - leading_zeros
  logic [7:0] exponent;
  logic [7:0] exponent_next;
  logic [7:0] exponent_rounded;

  assign exponent         = 8'd146 - {2'b00, leading_zeros_q};
  assign exponent_next    = 8'd147 - {2'b00, leading_zeros_q};
  assign exponent_rounded = mantissa_carry ? exponent_next : exponent;

  // Result
  logic [22:0] fraction;

  assign fraction = round_up ? mantissa_next : mantissa[22:0];

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC0_0000;
    end else if (zero_q) begin
      result = 32'h0000_0000;
    end else begin
      result = {negative_q, exponent_rounded, fraction};
    end
  end

endmodule
