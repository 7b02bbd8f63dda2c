// ============================================================================
// mme_sync.sv : plain multi-flop synchronizer
// ============================================================================
module mme_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on purpose: a reset pin sampled here must assert and release
  // synchronously, and a data bit is cleared by its own domain's logic.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
