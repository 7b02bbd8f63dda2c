// ============================================================================
// mme_tile_results.sv : row-end combine adder and result serializer
// ============================================================================
module mme_tile_results #(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             row_done,
  input  logic [LANES-1:0][1:0][1:0][31:0] partial,
  output logic                             result_valid,
  output logic [31:0]                      result_data
);

  // ==========================================================================
  // Hold registers
  // ==========================================================================
  // The copy is taken the cycle after the last partial sum is written. The
  // next row can overwrite its even partial sum at the same edge at the
  // earliest, so the copy still sees the finished value.
  logic                             hold_clock;
  logic [LANES-1:0][1:0][1:0][31:0] hold;

  mme_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (row_done),
    .force_open (reset),
    .scan_en    (scan_en),
    .gclk       (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= partial;
  end

  // ==========================================================================
  // Combine sequence
  // ==========================================================================
  // Results leave token A lanes 0 to LANES-1, then token B in the same order.
  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  logic                 hold_ready;
  logic                 combine_active;
  logic [LANE_BITS-1:0] combine_lane;
  logic                 combine_token;
  logic                 combine_last;

  assign combine_last = combine_active & combine_token & (combine_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_ready     <= 1'b0;
      combine_active <= 1'b0;
    end else begin
      hold_ready <= row_done;
      if (hold_ready) begin
        combine_active <= 1'b1;
      end else if (combine_last) begin
        combine_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_ready) begin
      combine_lane  <= '0;
      combine_token <= 1'b0;
    end else if (combine_active) begin
      if (combine_lane == LANE_BITS'(LANES - 1)) begin
        combine_lane  <= '0;
        combine_token <= ~combine_token;
      end else begin
        combine_lane <= combine_lane + 1'b1;
      end
    end
  end

  // Operand register
  logic        operand_clock;
  logic        operand_valid;
  logic [31:0] operand_even;
  logic [31:0] operand_odd;

  mme_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (combine_active),
    .force_open (reset),
    .scan_en    (scan_en),
    .gclk       (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_even <= hold[combine_lane][combine_token][0];
    operand_odd  <= hold[combine_lane][combine_token][1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= combine_active;
    end
  end

  // ==========================================================================
  // Combine adder
  // ==========================================================================
  logic [31:0] total;
  logic        total_valid;

  mme_fp32_add u_combine (
    .clk (clk),
    .a   (operand_even),
    .b   (operand_odd),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= operand_valid;
    end
  end

  // Result registers
  logic result_clock;

  mme_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (total_valid),
    .force_open (reset),
    .scan_en    (scan_en),
    .gclk       (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= total;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= total_valid;
    end
  end

endmodule
