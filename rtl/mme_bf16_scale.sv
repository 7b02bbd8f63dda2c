// ============================================================================
// mme_bf16_scale.sv : FP32 result times BF16 gate, rounded to BF16
// ============================================================================
module mme_bf16_scale (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [15:0] gate,
  output logic [15:0] product
);

  // ==========================================================================
  // Stage 1: classify, exponent sum, partial products
  // ==========================================================================

  // Operand fields
  logic        value_sign;
  logic [7:0]  value_exponent;
  logic [22:0] value_fraction;
  logic        gate_sign;
  logic [7:0]  gate_exponent;
  logic [6:0]  gate_fraction;

  assign value_sign     = value[31];
  assign value_exponent = value[30:23];
  assign value_fraction = value[22:0];
  assign gate_sign      = gate[15];
  assign gate_exponent  = gate[14:7];
  assign gate_fraction  = gate[6:0];

  // Subnormal operands are taken as zero
  logic value_zero;
  logic value_infinite;
  logic value_nan;
  logic gate_zero;
  logic gate_infinite;
  logic gate_nan;

  assign value_zero     = value_exponent == 8'h00;
  assign value_infinite = (value_exponent == 8'hFF) && (value_fraction == 23'd0);
  assign value_nan      = (value_exponent == 8'hFF) && (value_fraction != 23'd0);
  assign gate_zero      = gate_exponent == 8'h00;
  assign gate_infinite  = (gate_exponent == 8'hFF) && (gate_fraction == 7'd0);
  assign gate_nan       = (gate_exponent == 8'hFF) && (gate_fraction != 7'd0);

  // Special results
  logic special_nan;
  logic special_infinite;
  logic special_zero;

  assign special_nan      = value_nan || gate_nan || (value_infinite && gate_zero) || (value_zero && gate_infinite);
  assign special_infinite = (value_infinite || gate_infinite) && !special_nan;
  assign special_zero     = (value_zero || gate_zero) && !special_nan;

  // Mantissa product split by gate nibble
  logic [23:0] value_mantissa;
  logic [7:0]  gate_mantissa;

  assign value_mantissa = {1'b1, value_fraction};
  assign gate_mantissa  = {1'b1, gate_fraction};

  logic [27:0] partial_high;
  logic [27:0] partial_low;
  logic [8:0]  exponent_sum;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_zero;

  always_ff @(posedge clk) begin
    partial_high    <= value_mantissa * gate_mantissa[7:4];
    partial_low     <= value_mantissa * gate_mantissa[3:0];
    exponent_sum    <= value_exponent + gate_exponent;
    stage1_sign     <= value_sign ^ gate_sign;
    stage1_nan      <= special_nan;
    stage1_infinite <= special_infinite;
    stage1_zero     <= special_zero;
  end

  // ==========================================================================
  // Stage 2: full product, normalize, round decision
  // ==========================================================================

  // The exact product lies in [1, 4) with two integer bits
  logic [31:0] mantissa_product;
  logic        normalize;

  assign mantissa_product = {partial_high, 4'd0} + {4'd0, partial_low};
  assign normalize        = mantissa_product[31];

  logic [6:0] kept;
  logic       guard;
  logic       sticky;

  assign kept   = normalize ? mantissa_product[30:24] : mantissa_product[29:23];
  assign guard  = normalize ? mantissa_product[23] : mantissa_product[22];
  assign sticky = normalize ? |mantissa_product[22:0] : |mantissa_product[21:0];

  // Exponent sum with the normalize bit, still carrying both biases
  logic [8:0] exponent_adjusted;

  assign exponent_adjusted = exponent_sum + {8'd0, normalize};

  logic [6:0] stage2_fraction;
  logic       stage2_round_up;
  logic [7:0] stage2_exponent;
  logic       stage2_underflow;
  logic       stage2_underflow_unless_carry;
  logic       stage2_overflow;
  logic       stage2_overflow_if_carry;
  logic       stage2_sign;
  logic       stage2_nan;
  logic       stage2_infinite;
  logic       stage2_zero;

  // With the rounding carry c, the result exponent is exponent_adjusted + c
  // - 254. It is below -126 when exponent_adjusted + c < 128 and above 127
  // when exponent_adjusted + c > 381, so both limits are decided here for
  // either value of c. The biased field is exponent_adjusted + c - 127,
  // which is exponent_adjusted[7:0] + 129 + c in eight bits.
  always_ff @(posedge clk) begin
    stage2_fraction               <= kept;
    stage2_round_up               <= guard && (sticky || kept[0]);
    stage2_exponent               <= exponent_adjusted[7:0] + 8'd129;
    stage2_underflow              <= exponent_adjusted < 9'd127;
    stage2_underflow_unless_carry <= exponent_adjusted == 9'd127;
    stage2_overflow               <= exponent_adjusted > 9'd381;
    stage2_overflow_if_carry      <= exponent_adjusted == 9'd381;
    stage2_sign                   <= stage1_sign;
    stage2_nan                    <= stage1_nan;
    stage2_infinite               <= stage1_infinite;
    stage2_zero                   <= stage1_zero;
  end

  // ==========================================================================
  // Stage 3: round, range, assemble
  // ==========================================================================
  logic [7:0] rounded;
  logic       carry;
  logic [7:0] result_exponent;
  logic       underflow;
  logic       overflow;

  assign rounded         = {1'b0, stage2_fraction} + {7'd0, stage2_round_up};
  assign carry           = rounded[7];
  assign result_exponent = stage2_exponent + {7'd0, carry};
  assign underflow       = stage2_underflow || (stage2_underflow_unless_carry && !carry);
  assign overflow        = stage2_overflow || (stage2_overflow_if_carry && carry);

  always_ff @(posedge clk) begin
    if (stage2_nan) begin
      product <= 16'h7FC0;
    end else if (stage2_infinite) begin
      product <= {stage2_sign, 8'hFF, 7'd0};
    end else if (stage2_zero) begin
      product <= {stage2_sign, 15'd0};
    end else if (overflow) begin
      product <= {stage2_sign, 8'hFF, 7'd0};
    end else if (underflow) begin
      product <= {stage2_sign, 15'd0};
    end else begin
      product <= {stage2_sign, result_exponent, rounded[6:0]};
    end
  end

endmodule
