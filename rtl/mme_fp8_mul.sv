// ============================================================================
// mme_fp8_mul.sv : exact product of two FP8 E4M3 values
// ============================================================================
module mme_fp8_mul (
  input  logic [7:0] activation,
  input  logic [7:0] weight,
  output logic       product_nan,
  output logic [8:0] product_significand,
  output logic [4:0] product_shift
);

  // An operand is significand x 2^(scale - 9), with scale = exponent - 1 for
  // normal values and 0 for subnormals. The product is then
  // product_significand x 2^(product_shift - 18), which is the fixed-point
  // field of the four-term sum shifted left by product_shift. The
  // significand is signed here, so the sum needs no negation carries.

  // Activation fields
  logic       activation_normal;
  logic [3:0] activation_significand;
  logic [3:0] activation_scale;

  assign activation_normal      = |activation[6:3];
  assign activation_significand = {activation_normal, activation[2:0]};
  assign activation_scale       = activation[6:3] - {3'b000, activation_normal};

  // Weight fields
  logic       weight_normal;
  logic [3:0] weight_significand;
  logic [3:0] weight_scale;

  assign weight_normal      = |weight[6:3];
  assign weight_significand = {weight_normal, weight[2:0]};
  assign weight_scale       = weight[6:3] - {3'b000, weight_normal};

  // Product
  logic       product_sign;
  logic [7:0] product_magnitude;

  assign product_sign        = activation[7] ^ weight[7];
  assign product_magnitude   = activation_significand * weight_significand;
  assign product_significand = product_sign ? 9'(-{1'b0, product_magnitude}) : {1'b0, product_magnitude};
  assign product_nan         = (&activation[6:0]) | (&weight[6:0]);
  assign product_shift       = {1'b0, activation_scale} + {1'b0, weight_scale};

endmodule
