// ============================================================================
// fakeram7_256x32.sv : simulation model of the 256x32 SRAM macro
// ============================================================================
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic       we_in,
  input  logic [31:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  mme_sram_model #(.WORDS(256), .BITS(32)) u_model (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in),
    .rdata (rd_out)
  );

endmodule
