// ============================================================================
// mme_sram_model.sv : single-port SRAM behaviour for simulation
// ============================================================================
module mme_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] memory [WORDS];

  // A write replaces the word. The output is known only in the cycle after
  // a read, so the design must never use it at any other time.
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= memory[addr];
    end else begin
      rdata <= 'x;
    end
  end

endmodule
