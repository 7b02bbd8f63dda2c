// ============================================================================
// mme_bcast_station.sv : broadcast station register toward the tiles
// ============================================================================
module mme_bcast_station (
  input  logic        clk,

  input  logic        in_valid,
  input  logic [9:0]  in_step,
  input  logic        in_code_sel,
  input  logic        in_book_sel,
  input  logic        in_code_release,
  input  logic        in_book_release,
  input  logic [63:0] in_data,
  input  logic        in_tile_rst_n,

  output logic        out_valid,
  output logic [9:0]  out_step,
  output logic        out_code_sel,
  output logic        out_book_sel,
  output logic        out_code_release,
  output logic        out_book_release,
  output logic [63:0] out_data,
  output logic        out_tile_rst_n
);

  // No reset here: the sequencer holds its step valid low through the core
  // reset, and that low level has flushed every station long before release.
  always_ff @(posedge clk) begin
    out_valid        <= in_valid;
    out_step         <= in_step;
    out_code_sel     <= in_code_sel;
    out_book_sel     <= in_book_sel;
    out_code_release <= in_code_release;
    out_book_release <= in_book_release;
    out_data         <= in_data;
    out_tile_rst_n   <= in_tile_rst_n;
  end

endmodule
