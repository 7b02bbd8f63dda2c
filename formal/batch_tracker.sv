// ============================================================================
// batch_tracker.sv : owed batch count of the tracker (mutant 19)
// ============================================================================
module batch_tracker_props (
  input logic        clk,
  input logic        core_rst,
  input logic        empty_batch,
  input logic        result_taken,
  input logic [23:0] result_tag,
  input logic        head_done,
  input logic        done_owed,
  input logic        batch_done
);

  // ==========================================================================
  // History
  // ==========================================================================
  // started is set from the cycle after the first core reset
  logic started          = 1'b0;
  logic core_rst_last    = 1'b0;
  logic empty_last       = 1'b0;
  logic final_taken_last = 1'b0;
  logic final_taken;

  assign final_taken = result_taken && result_tag[0];

  always_ff @(posedge clk) begin
    started          <= started || core_rst;
    core_rst_last    <= core_rst;
    empty_last       <= empty_batch;
    final_taken_last <= final_taken;
  end

  // ==========================================================================
  // Mutant 19
  // ==========================================================================
  // The mutant keeps an owed count for one cycle only. head_done does not
  // depend on the owed count, so the design's own serves.
  logic mutant_owed;
  logic mutant_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mutant_owed <= 1'b0;
      mutant_done <= 1'b0;
    end else begin
      mutant_owed <= head_done && empty_batch;
      mutant_done <= head_done || empty_batch || mutant_owed;
    end
  end

  // ==========================================================================
  // Assumptions
  // ==========================================================================
  // No two empty batch ends in consecutive cycles, as the empty_batch job proves on mme_regroup
  formal_assume u_empty_apart (
    .holds (!(started && empty_last && empty_batch))
  );

  // No two half 1 beats taken in consecutive cycles, as the result_half job proves on the result path
  formal_assume u_half_one_apart (
    .holds (!(started && final_taken_last && final_taken))
  );

  // ==========================================================================
  // Properties
  // ==========================================================================
  // An owed count never meets a further completion, the only state in which
  // mutant 19 differs
  formal_assert u_owed_alone (
    .holds (!(started && done_owed && (head_done || empty_batch)))
  );

  // batch_done of the design equals that of the mutant
  formal_assert u_done_equal (
    .holds (!started || (batch_done == mutant_done))
  );

  // batch_done is low after a cycle of core reset, assumed by the core_reset job
  formal_assert u_done_cleared (
    .holds (!core_rst_last || !batch_done)
  );

  // ==========================================================================
  // Covers
  // ==========================================================================
  // An owed count, and a completion two cycles after it was set
  logic owed_last    = 1'b0;
  logic started_last = 1'b0;

  always_ff @(posedge clk) begin
    owed_last    <= done_owed;
    started_last <= started;
  end

  formal_cover u_owed_set (
    .reached (started && !core_rst && done_owed)
  );

  formal_cover u_completion_after_owed (
    .reached (started_last && !core_rst && owed_last && !done_owed && (head_done || empty_batch))
  );

endmodule

bind mme_batch_tracker batch_tracker_props u_batch_tracker_props (
  .clk          (clk),
  .core_rst     (core_rst),
  .empty_batch  (empty_batch),
  .result_taken (result_taken),
  .result_tag   (result_tag),
  .head_done    (head_done),
  .done_owed    (done_owed),
  .batch_done   (batch_done)
);
