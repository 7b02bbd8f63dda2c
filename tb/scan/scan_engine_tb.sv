// ============================================================================
// scan_engine_tb.sv : scan shift bench of the engine netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_engine_tb;

  localparam real PERIOD_NS = 5.0;

  // Both clocks shift at the same rate, as in the shift mode
  logic        clk = 1'b0;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  mme_engine dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .apb_clk       (clk),
    .apb_rst_n     (1'b0),
    .route_valid   (1'b0),
    .route_ready   (),
    .route_data    (64'd0),
    .route_last    (1'b0),
    .gather_valid  (),
    .gather_ready  (1'b0),
    .gather_data   (),
    .act_valid     (1'b0),
    .act_ready     (),
    .act_data      (256'd0),
    .act_epoch     (2'd0),
    .weight_valid  (1'b0),
    .weight_ready  (),
    .weight_data   (256'd0),
    .weight_kind   (1'b0),
    .weight_expert (6'd0),
    .weight_block  (8'd0),
    .weight_epoch  (2'd0),
    .result_valid  (),
    .result_ready  (1'b0),
    .result_data   (),
    .result_tag    (),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (12'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (),
    .apb_ready     (),
    .apb_slverr    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(37)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
