// ============================================================================
// mme_group_table.sv : token, slot and gate of each group member
// ============================================================================
module mme_group_table (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [3:0]  write_index,
  input  logic [7:0]  write_token,
  input  logic        write_slot,
  input  logic [15:0] write_gate,

  input  logic        read_bank,
  input  logic [2:0]  read_pair,
  output logic [7:0]  token_a,
  output logic        slot_a,
  output logic [15:0] gate_a,
  output logic [7:0]  token_b,
  output logic        slot_b,
  output logic [15:0] gate_b
);

  // One clock gate per member keeps the 800 table bits free of load muxes
  logic [24:0] member [32];

  for (genvar i = 0; i < 32; i++) begin : g_member
    logic        member_clk;
    logic [24:0] word;

    mme_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid && ({write_bank, write_index} == 5'(i))),
      .force_open (core_rst),
      .scan_en    (scan_en),
      .gclk       (member_clk)
    );

    always_ff @(posedge member_clk) begin
      word <= {write_gate, write_slot, write_token};
    end

    assign member[i] = word;
  end

  // Pair p is members 2p and 2p+1
  assign {gate_a, slot_a, token_a} = member[{read_bank, read_pair, 1'b0}];
  assign {gate_b, slot_b, token_b} = member[{read_bank, read_pair, 1'b1}];

endmodule
