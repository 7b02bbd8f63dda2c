// ============================================================================
// mme_load_station.sv : weight load station toward tile rows
// ============================================================================
module mme_load_station #(
  parameter logic [3:0] ROWS = 4'b1111
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_row,
  input  logic         in_kind,
  input  logic         in_sel,
  input  logic [7:0]   in_addr,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic [1:0]   out_row,
  output logic         out_kind,
  output logic         out_sel,
  output logic [7:0]   out_addr,
  output logic [255:0] out_data
);

  logic served;
  logic gated_clk;

  assign served = in_valid && ROWS[in_row];

  // Words of served beats only
  mme_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (served),
    .force_open (core_rst),
    .scan_en    (scan_en),
    .gclk       (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= served;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_row  <= in_row;
    out_kind <= in_kind;
    out_sel  <= in_sel;
    out_addr <= in_addr;
    out_data <= in_data;
  end

endmodule
