// ============================================================================
// result_half.sv : half bit order of taken result beats
// ============================================================================

// ============================================================================
// Result path
// ============================================================================
// The scatter and the result port register, connected as in mme_engine
module result_path (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         row_push,
  input  logic [7:0]   row_token_a,
  input  logic [7:0]   row_token_b,
  input  logic         row_slot_a,
  input  logic         row_slot_b,
  input  logic         row_has_b,
  input  logic [15:0]  row_gate_a,
  input  logic [15:0]  row_gate_b,
  input  logic [5:0]   row_expert,
  input  logic [7:0]   row_block,
  input  logic [7:0]   tile_result_valid,
  input  logic [255:0] tile_result_data,
  input  logic         result_ready,
  output logic         result_valid,
  output logic [255:0] result_data,
  output logic [23:0]  result_tag
);

  logic         row_room;
  logic         scatter_idle;
  logic         scatter_valid;
  logic         scatter_ready;
  logic [255:0] scatter_data;
  logic [23:0]  scatter_tag;

  mme_scatter u_scatter (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .row_push          (row_push),
    .row_token_a       (row_token_a),
    .row_token_b       (row_token_b),
    .row_slot_a        (row_slot_a),
    .row_slot_b        (row_slot_b),
    .row_has_b         (row_has_b),
    .row_gate_a        (row_gate_a),
    .row_gate_b        (row_gate_b),
    .row_expert        (row_expert),
    .row_block         (row_block),
    .row_room          (row_room),
    .tile_result_valid (tile_result_valid),
    .tile_result_data  (tile_result_data),
    .out_valid         (scatter_valid),
    .out_ready         (scatter_ready),
    .out_data          (scatter_data),
    .out_tag           (scatter_tag),
    .idle              (scatter_idle)
  );

  mme_skid #(.WIDTH(280)) u_result_port (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (scatter_valid),
    .in_ready  (scatter_ready),
    .in_data   ({scatter_tag, scatter_data}),
    .out_valid (result_valid),
    .out_ready (result_ready),
    .out_data  ({result_tag, result_data})
  );

endmodule

// ============================================================================
// Properties
// ============================================================================
module result_half_props (
  input logic        clk,
  input logic        core_rst,
  input logic        result_valid,
  input logic        result_ready,
  input logic [23:0] result_tag
);

  // History
  // started is set from the cycle after the first core reset
  logic started          = 1'b0;
  logic started_last     = 1'b0;
  logic final_taken_last = 1'b0;
  logic result_taken;
  logic final_taken;

  assign result_taken = result_valid && result_ready;
  assign final_taken  = result_taken && result_tag[0];

  always_ff @(posedge clk) begin
    started          <= started || core_rst;
    started_last     <= started;
    final_taken_last <= final_taken;
  end

  // Expected half of the next beat taken
  logic expected_half;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      expected_half <= 1'b0;
    end else if (result_taken) begin
      expected_half <= !expected_half;
    end
  end

  // Properties
  // Taken beats alternate between half 0 and half 1 from each core reset
  formal_assert u_half_order (
    .holds (!(started && result_taken && (result_tag[0] != expected_half)))
  );

  // No two half 1 beats taken in consecutive cycles, assumed by the batch_tracker job
  formal_assert u_half_one_apart (
    .holds (!(started && final_taken_last && final_taken))
  );

  // Covers
  // A half 1 beat taken right after a half 0 beat, through the spare entry
  logic taken_last = 1'b0;

  always_ff @(posedge clk) begin
    taken_last <= result_taken;
  end

  formal_cover u_beats_back_to_back (
    .reached (started_last && taken_last && final_taken)
  );

endmodule

bind result_path result_half_props u_result_half_props (
  .clk          (clk),
  .core_rst     (core_rst),
  .result_valid (result_valid),
  .result_ready (result_ready),
  .result_tag   (result_tag)
);
