// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic       we_in,
  input  logic [127:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  mme_sram_model #(.WORDS(256), .BITS(128)) u_model (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in),
    .rdata (rd_out)
  );

endmodule
