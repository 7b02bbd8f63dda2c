// ============================================================================
// icg_model.sv : behavioural model of the kit's clock gate cell
// ============================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // Transparent while the clock is low, so the enable is held over the
  // high phase
  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
