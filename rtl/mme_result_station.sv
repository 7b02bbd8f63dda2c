// ============================================================================
// mme_result_station.sv : result and release station toward the scatter
// ============================================================================
module mme_result_station #(
  parameter int TILES = 2
) (
  input  logic                clk,

  input  logic [TILES-1:0]    in_valid,
  input  logic [32*TILES-1:0] in_data,
  input  logic [TILES-1:0]    in_code_free,
  input  logic [TILES-1:0]    in_book_free,

  output logic [TILES-1:0]    out_valid,
  output logic [32*TILES-1:0] out_data,
  output logic [TILES-1:0]    out_code_free,
  output logic [TILES-1:0]    out_book_free
);

  // The tiles hold their outputs low through reset, so the stations need none
  always_ff @(posedge clk) begin
    out_valid     <= in_valid;
    out_data      <= in_data;
    out_code_free <= in_code_free;
    out_book_free <= in_book_free;
  end

endmodule
