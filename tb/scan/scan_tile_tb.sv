// ============================================================================
// scan_tile_tb.sv : scan shift bench of the tile netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_tile_tb;

  localparam real PERIOD_NS = 5.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  mme_tile dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bcast_valid        (1'b0),
    .bcast_step         (10'd0),
    .bcast_code_sel     (1'b0),
    .bcast_book_sel     (1'b0),
    .bcast_code_release (1'b0),
    .bcast_book_release (1'b0),
    .bcast_data         (64'd0),
    .load_valid         (1'b0),
    .load_kind          (1'b0),
    .load_sel           (1'b0),
    .load_addr          (8'd0),
    .load_data          (128'd0),
    .result_valid       (),
    .result_data        (),
    .result_code_free   (),
    .result_book_free   ()
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
