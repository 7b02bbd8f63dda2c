// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64x256 SRAM macro
// ============================================================================
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic       we_in,
  input  logic [255:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  mme_sram_model #(.WORDS(64), .BITS(256)) u_model (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in),
    .rdata (rd_out)
  );

endmodule
