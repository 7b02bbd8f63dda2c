// ============================================================================
// survivor_checks.sv : states that the surviving mutants need
// ============================================================================

// ============================================================================
// Core reset length
// ============================================================================
module survivor_core_reset_check (
  input logic clk,
  input logic core_rst
);

  // From a random power-up state core_rst can be high for a single cycle
  // before rst_n reaches it, so the check starts after the first reset of
  // four cycles or more.
  logic [2:0] reset_cycles = 3'd0;
  logic       core_rst_last = 1'b0;

  always_ff @(posedge clk) begin
    core_rst_last <= core_rst;
    if (!core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end else if (core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // A core reset lasts two cycles or more
  assert property (@(posedge clk) disable iff (reset_cycles != 3'd4)
    (core_rst && !core_rst_last) |=> core_rst)
    else $error("SURVIVOR CHECK core reset of one cycle");

endmodule

// ============================================================================
// Owed batch count
// ============================================================================
module survivor_owed_count_check (
  input logic clk,
  input logic core_rst,
  input logic done_owed,
  input logic head_done,
  input logic empty_batch
);

  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end else if (core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // An owed count is never met by a further completion
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    !(done_owed && (head_done || empty_batch)))
    else $error("SURVIVOR CHECK owed count met by a completion");

endmodule

// ============================================================================
// Binds
// ============================================================================
bind mme_control_core survivor_core_reset_check u_survivor_core_reset_check (
  .clk      (clk),
  .core_rst (core_rst)
);

bind mme_batch_tracker survivor_owed_count_check u_survivor_owed_count_check (
  .clk         (clk),
  .core_rst    (core_rst),
  .done_owed   (done_owed),
  .head_done   (head_done),
  .empty_batch (empty_batch)
);
