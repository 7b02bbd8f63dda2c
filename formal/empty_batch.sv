// ============================================================================
// empty_batch.sv : spacing of the regroup's empty batch ends
// ============================================================================
module empty_batch_props (
  input logic clk,
  input logic core_rst,
  input logic empty_batch
);

  // ==========================================================================
  // History
  // ==========================================================================
  // started is set from the cycle after the first core reset
  logic       started         = 1'b0;
  logic [2:0] started_history = 3'd0;
  logic       empty_last      = 1'b0;

  always_ff @(posedge clk) begin
    started         <= started || core_rst;
    started_history <= {started_history[1:0], started};
    empty_last      <= empty_batch;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  // No two empty batch ends in consecutive cycles, assumed by the batch_tracker job
  formal_assert u_empty_apart (
    .holds (!(started && empty_last && empty_batch))
  );

  // ==========================================================================
  // Covers
  // ==========================================================================
  // Two empty batch ends three cycles apart, the shortest spacing
  logic [2:0] empty_history = 3'd0;

  always_ff @(posedge clk) begin
    empty_history <= {empty_history[1:0], empty_batch};
  end

  formal_cover u_empty_spacing (
    .reached (started_history[2] && !core_rst && empty_history[2] && empty_batch)
  );

endmodule

bind mme_regroup empty_batch_props u_empty_batch_props (
  .clk         (clk),
  .core_rst    (core_rst),
  .empty_batch (empty_batch)
);
