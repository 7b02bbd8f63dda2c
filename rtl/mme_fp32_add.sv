// ============================================================================
// mme_fp32_add.sv : two-stage FP32 adder, near and far paths
// ============================================================================
module mme_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // A zero operand (exponent 0, subnormals included) is not cleared in the
  // datapath. It always has the smaller exponent, and the result then takes
  // the large operand as it stands, which keeps the zero test off both paths.

  // ==========================================================================
  // Operand fields
  // ==========================================================================
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign zero_a        = exponent_a == 8'd0;
  assign zero_b        = exponent_b == 8'd0;
  assign nan_a         = (&exponent_a) & (|a[22:0]);
  assign nan_b         = (&exponent_b) & (|b[22:0]);
  assign infinite_a    = (&exponent_a) & ~(|a[22:0]);
  assign infinite_b    = (&exponent_b) & ~(|b[22:0]);
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Special results
  logic special_nan;
  logic special_infinite;
  logic infinite_sign;
  logic both_zero;
  logic one_zero;
  logic zero_sign;
  logic subtract;

  assign special_nan      = nan_a | nan_b | (infinite_a & infinite_b & (a[31] ^ b[31]));
  assign special_infinite = infinite_a | infinite_b;
  assign infinite_sign    = infinite_a ? a[31] : b[31];
  assign both_zero        = zero_a & zero_b;
  assign one_zero         = zero_a | zero_b;
  assign zero_sign        = a[31] & b[31];
  assign subtract         = a[31] ^ b[31];

  // ==========================================================================
  // Exponent difference and swap
  // ==========================================================================
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic        a_larger;
  logic [7:0]  exponent_large;
  logic        sign_large;
  logic [22:0] fraction_large;
  logic [23:0] significand_small;

  assign difference_ab     = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba     = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign a_larger          = ~difference_ab[8];
  assign exponent_large    = a_larger ? exponent_a : exponent_b;
  assign sign_large        = a_larger ? a[31] : b[31];
  assign fraction_large    = a_larger ? a[22:0] : b[22:0];
  assign significand_small = a_larger ? significand_b : significand_a;

  // ==========================================================================
  // Far path alignment
  // ==========================================================================
  // The shift saturates at 31. The hidden bit then still lands inside the
  // sticky field, so the sticky bit stays correct for any larger distance.
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic [4:0]  shift;
  logic [25:0] shifted;
  logic [4:0]  trailing_zeros_a;
  logic [4:0]  trailing_zeros_b;
  logic        sticky;

  assign shift_ab = (|difference_ab[7:5]) ? 5'd31 : difference_ab[4:0];
  assign shift_ba = (|difference_ba[7:5]) ? 5'd31 : difference_ba[4:0];
  assign shift    = a_larger ? shift_ab : shift_ba;
  assign shifted  = {significand_small, 2'b00} >> shift;

  // Addend, inverted for a subtraction
  logic [23:0] far_addend;

  assign far_addend = shifted[25:2] ^ {24{subtract}};

  // The sticky bit comes from the trailing zeros of the small significand
  // rather than from the shifted-out bits, which keeps it off the shifter.
  // A bit at position i leaves the field when i + 3 <= shift.
  always_comb begin
    trailing_zeros_a = 5'd0;
    trailing_zeros_b = 5'd0;
    for (int i = 23; i >= 0; i--) begin
      if (significand_a[i]) begin
        trailing_zeros_a = 5'(i);
      end
      if (significand_b[i]) begin
        trailing_zeros_b = 5'(i);
      end
    end
  end

  assign sticky = a_larger ? {1'b0, trailing_zeros_b} + 6'd3 <= {1'b0, shift_ab}
                           : {1'b0, trailing_zeros_a} + 6'd3 <= {1'b0, shift_ba};

  // ==========================================================================
  // Near path difference
  // ==========================================================================
  logic        exponent_equal;
  logic        a_above;
  logic        b_above;
  logic        near;
  logic [24:0] subtrahend_a;
  logic [24:0] subtrahend_b;
  logic [25:0] difference_a;
  logic [24:0] difference_b;

  assign exponent_equal = exponent_a == exponent_b;
  assign a_above        = {1'b0, exponent_a} == {1'b0, exponent_b} + 9'd1;
  assign b_above        = {1'b0, exponent_b} == {1'b0, exponent_a} + 9'd1;
  assign near           = subtract & (exponent_equal | a_above | b_above);

  // Both orders are subtracted here and the one that stays positive is
  // picked after the stage register, so no compare precedes the subtraction.
  assign subtrahend_a = exponent_equal ? {significand_a, 1'b0} : {1'b0, significand_a};
  assign subtrahend_b = exponent_equal ? {significand_b, 1'b0} : {1'b0, significand_b};
  assign difference_a = {1'b0, significand_a, 1'b0} - {1'b0, subtrahend_b};
  assign difference_b = {significand_b, 1'b0} - subtrahend_a;

  // ==========================================================================
  // Stage register
  // ==========================================================================
  logic        special_nan_q;
  logic        special_infinite_q;
  logic        infinite_sign_q;
  logic        both_zero_q;
  logic        one_zero_q;
  logic        zero_sign_q;
  logic        subtract_q;
  logic        near_q;
  logic        exponent_equal_q;
  logic        b_above_q;
  logic        sign_a_q;
  logic        sign_b_q;
  logic        sign_large_q;
  logic [7:0]  exponent_large_q;
  logic [22:0] fraction_large_q;
  logic [23:0] far_addend_q;
  logic [1:0]  shifted_low_q;
  logic        sticky_q;
  logic [25:0] difference_a_q;
  logic [24:0] difference_b_q;

  always_ff @(posedge clk) begin
    special_nan_q       <= special_nan;
    special_infinite_q  <= special_infinite;
    infinite_sign_q     <= infinite_sign;
    both_zero_q         <= both_zero;
    one_zero_q          <= one_zero;
    zero_sign_q         <= zero_sign;
    subtract_q          <= subtract;
    near_q              <= near;
    exponent_equal_q    <= exponent_equal;
    b_above_q           <= b_above;
    sign_a_q            <= a[31];
    sign_b_q            <= b[31];
    sign_large_q        <= sign_large;
    exponent_large_q    <= exponent_large;
    fraction_large_q    <= fraction_large;
    far_addend_q        <= far_addend;
    shifted_low_q       <= shifted[1:0];
    sticky_q            <= sticky;
    difference_a_q      <= difference_a;
    difference_b_q      <= difference_b;
  end

  // ==========================================================================
  // Far path sum and rounding
  // ==========================================================================
  // Rounding picks among the sum R, R + 1 and R + 2. All three come from the
  // sum above bit 0 and its increment, so no adder follows the first one.
  logic        guard_bit;
  logic        round_bit;
  logic        low_exact;
  logic [2:0]  low_difference;
  logic [23:0] large_significand;
  logic        low_carry;
  logic        low_bit;
  logic [23:0] upper_sum;
  logic [24:0] upper_sum_next;

  // Low bits
  assign guard_bit      = shifted_low_q[1];
  assign round_bit      = shifted_low_q[0];
  assign low_exact      = ~(guard_bit | round_bit | sticky_q);
  assign low_difference = 3'd0 - {guard_bit, round_bit, sticky_q};

  // Upper sum and its increment
  assign large_significand = {1'b1, fraction_large_q};
  assign low_carry         = large_significand[0] & far_addend_q[0];
  assign low_bit           = large_significand[0] ^ far_addend_q[0];
  assign upper_sum         = {1'b0, large_significand[23:1]} + {1'b0, far_addend_q[23:1]} + 24'(low_carry);
  assign upper_sum_next    = {2'b00, large_significand[23:1]} + {2'b00, far_addend_q[23:1]} + 25'(low_carry) + 25'd1;

  // R, R + 1 and R + 2 below bit 24
  logic [23:0] sum_plain;
  logic [23:0] sum_plus_one;
  logic [23:0] sum_plus_two;
  logic        plus_one_carry;

  assign sum_plain      = {upper_sum[22:0], low_bit};
  assign sum_plus_one   = low_bit ? {upper_sum_next[22:0], 1'b0} : {upper_sum[22:0], 1'b1};
  assign sum_plus_two   = {upper_sum_next[22:0], low_bit};
  assign plus_one_carry = low_bit & upper_sum_next[23];

  // Addition rounding
  logic        add_carry;
  logic        add_carry_round;
  logic        add_plain_round;
  logic [22:0] add_fraction;
  logic [1:0]  add_exponent_step;

  assign add_carry       = upper_sum[23];
  assign add_carry_round = low_bit & (guard_bit | round_bit | sticky_q | upper_sum[0]);
  assign add_plain_round = guard_bit & (round_bit | sticky_q | low_bit);

  always_comb begin
    if (add_carry) begin
      add_fraction      = add_carry_round ? upper_sum_next[22:0] : upper_sum[22:0];
      add_exponent_step = add_carry_round & upper_sum_next[24] ? 2'd2 : 2'd1;
    end else begin
      add_fraction      = add_plain_round ? sum_plus_one[22:0] : sum_plain[22:0];
      add_exponent_step = add_plain_round & plus_one_carry ? 2'd1 : 2'd0;
    end
  end

  // Subtraction rounding
  logic [23:0] difference_high;
  logic [23:0] difference_high_next;
  logic        difference_top;
  logic        top_round;
  logic        shifted_round;
  logic [22:0] subtract_fraction;
  logic        subtract_keep;

  assign difference_high      = low_exact ? sum_plus_one : sum_plain;
  assign difference_high_next = low_exact ? sum_plus_two : sum_plus_one;
  assign difference_top       = difference_high[23];
  assign top_round            = low_difference[2] & (low_difference[1] | low_difference[0] | difference_high[0]);
  assign shifted_round        = low_difference[1] & (low_difference[0] | low_difference[2]);

  always_comb begin
    if (difference_top) begin
      subtract_fraction = top_round ? difference_high_next[22:0] : difference_high[22:0];
      subtract_keep     = 1'b1;
    end else if (shifted_round & low_difference[2]) begin
      subtract_fraction = {difference_high_next[21:0], 1'b0};
      subtract_keep     = difference_high_next[23];
    end else begin
      subtract_fraction = {difference_high[21:0], low_difference[2] | shifted_round};
      subtract_keep     = 1'b0;
    end
  end

  // Far exponent
  logic [9:0]  far_exponent;
  logic [22:0] far_fraction;

  assign far_fraction = subtract_q ? subtract_fraction : add_fraction;

  always_comb begin
    if (subtract_q) begin
      far_exponent = {2'b00, exponent_large_q} - {9'd0, ~subtract_keep};
    end else begin
      far_exponent = {2'b00, exponent_large_q} + {8'd0, add_exponent_step};
    end
  end

  // ==========================================================================
  // Near path normalization
  // ==========================================================================
  // With a nonzero top bit nothing cancelled and the guard bit rounds the
  // result. The increment never overflows, because the difference stays
  // below 2^25 - 2^23.
  logic        near_take_b;
  logic        near_sign;
  logic [24:0] near_difference;
  logic [4:0]  near_zeros;
  logic [24:0] near_normalized;
  logic [23:0] near_rounded;
  logic [22:0] near_fraction;
  logic [9:0]  near_exponent;
  logic        near_zero;

  assign near_take_b     = b_above_q | (exponent_equal_q & difference_a_q[25]);
  assign near_sign       = near_take_b ? sign_b_q : sign_a_q;
  assign near_difference = near_take_b ? difference_b_q : difference_a_q[24:0];

  // Leading zeros of both differences
  logic [4:0] zeros_a;
  logic [4:0] zeros_b;

  always_comb begin
    zeros_a = 5'd25;
    zeros_b = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (difference_a_q[i]) begin
        zeros_a = 5'(24 - i);
      end
      if (difference_b_q[i]) begin
        zeros_b = 5'(24 - i);
      end
    end
  end

  // Normalized difference
  assign near_zeros      = near_take_b ? zeros_b : zeros_a;
  assign near_normalized = near_difference << near_zeros;
  assign near_rounded    = near_difference[24:1] + 24'(near_difference[0] & near_difference[1]);
  assign near_fraction   = near_difference[24] ? near_rounded[22:0] : near_normalized[23:1];
  assign near_exponent   = {2'b00, exponent_large_q} - {5'd0, near_zeros};
  assign near_zero       = near_difference == 25'd0;

  // ==========================================================================
  // Result
  // ==========================================================================
  always_comb begin
    if (special_nan_q) begin
      sum = 32'h7FC0_0000;
    end else if (special_infinite_q) begin
      sum = {infinite_sign_q, 8'hFF, 23'd0};
    end else if (both_zero_q) begin
      sum = {zero_sign_q, 31'd0};
    end else if (one_zero_q) begin
      sum = {sign_large_q, exponent_large_q, fraction_large_q};
    end else if (near_q) begin
      if (near_zero) begin
        sum = 32'h0000_0000;
      end else if (near_exponent[9] | (near_exponent == 10'd0)) begin
        sum = {near_sign, 31'd0};
      end else begin
        sum = {near_sign, near_exponent[7:0], near_fraction};
      end
    end else begin
      if (far_exponent[9] | (far_exponent == 10'd0)) begin
        sum = {sign_large_q, 31'd0};
      end else if (far_exponent > 10'd254) begin
        sum = {sign_large_q, 8'hFF, 23'd0};
      end else begin
        sum = {sign_large_q, far_exponent[7:0], far_fraction};
      end
    end
  end

endmodule
