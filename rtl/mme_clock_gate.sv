// ============================================================================
// mme_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module mme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gclk
);

  // The reset opens the gate as well, so that a synchronous reset reaches
  // the registers behind it even when their function enable is low.
  logic open_request;

  assign open_request = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
