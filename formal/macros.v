// ============================================================================
// macros.v : SRAM macro and clock gate abstractions for the proofs
// ============================================================================

// ============================================================================
// SRAM macros
// ============================================================================
// Read data is a free value in every cycle. The properties hold for any
// content, so the macros keep no state.
module fakeram7_64x256 (
  output wire [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  assign rd_out = $anyseq;
endmodule

// ============================================================================
// Clock gate
// ============================================================================
// Registers behind the scatter's gates hold result values and gates only,
// which no property reads, so the gate is modelled open.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  assign GCLK = CLK;
endmodule
