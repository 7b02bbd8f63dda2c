// ============================================================================
// mme_skid.sv : valid/ready register slice with full throughput
// ============================================================================
module mme_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Output register plus one spare entry, so in_ready is a register and
  // neither side sees a combinational path through the slice.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        if (spare_valid) begin
          out_valid   <= 1'b1;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
        end
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Data registers carry no reset
  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
    if (in_valid && in_ready && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
