// ============================================================================
// obligations.v : assertion, assumption and cover cells of the proofs
// ============================================================================

// The proof front end reads the RTL without SystemVerilog assertions, so the
// bound property modules raise their obligations through these cells, which
// are read separately.
module formal_assert (
  input wire holds
);
  always @* assert (holds);
endmodule

module formal_assume (
  input wire holds
);
  always @* assume (holds);
endmodule

module formal_cover (
  input wire reached
);
  always @* cover (reached);
endmodule
