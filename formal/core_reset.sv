// ============================================================================
// core_reset.sv : core reset length and the batch counter (mutant 14)
// ============================================================================
module core_reset_props #(
  parameter int MIN_RESET = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        core_rst,
  input logic        batch_done,
  input logic [15:0] batch_count
);

  // ==========================================================================
  // History
  // ==========================================================================
  logic       rst_n_last        = 1'b1;
  logic [1:0] rst_n_low_samples = 2'd0;
  logic       core_rst_last     = 1'b0;
  logic       core_rst_before   = 1'b0;
  logic       armed             = 1'b0;

  always_ff @(posedge clk) begin
    rst_n_last      <= rst_n;
    core_rst_last   <= core_rst;
    core_rst_before <= core_rst_last;
    if (rst_n) begin
      rst_n_low_samples <= 2'd0;
    end else if (rst_n_low_samples != 2'(MIN_RESET)) begin
      rst_n_low_samples <= rst_n_low_samples + 2'd1;
    end
    if (core_rst && core_rst_last) begin
      armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Mutant 14
  // ==========================================================================
  // The mutant's batch_counted follows batch_done through a core reset. The
  // rest of the counter is the design's own.
  logic        mutant_counted;
  logic [15:0] mutant_count;

  always_ff @(posedge clk) begin
    mutant_counted <= batch_done;
    if (core_rst) begin
      mutant_count <= 16'd0;
    end else if (mutant_counted) begin
      mutant_count <= mutant_count + 16'd1;
    end
  end

  // ==========================================================================
  // Assumptions
  // ==========================================================================
  // rst_n is sampled low at MIN_RESET clk edges or more, since its 80 ns minimum spans about 108
  formal_assume u_reset_length (
    .holds (!(rst_n && !rst_n_last) || (rst_n_low_samples == 2'(MIN_RESET)))
  );

  // batch_done is low after a cycle of core reset, as the batch_tracker job proves
  formal_assume u_done_cleared (
    .holds (!core_rst_last || !batch_done)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================
  // From the first core reset of two cycles on, no core reset lasts one cycle
  formal_assert u_no_single_reset (
    .holds (!(armed && !core_rst_before && core_rst_last && !core_rst))
  );

  // The batch counter of the design equals that of the mutant
  formal_assert u_count_equal (
    .holds (!armed || (batch_count == mutant_count))
  );

  // ==========================================================================
  // Covers
  // ==========================================================================
  // A reset after the first one ends, and a batch is counted after it
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    if (armed && core_rst_last && !core_rst) begin
      released <= 1'b1;
    end
  end

  formal_cover u_reset_met_done (
    .reached (armed && core_rst && batch_done)
  );

  formal_cover u_counted_after_release (
    .reached (released && (batch_count == 16'd2))
  );

endmodule

bind mme_control core_reset_props u_core_reset_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .core_rst    (core_rst),
  .batch_done  (batch_done),
  .batch_count (u_core.batch_count)
);
