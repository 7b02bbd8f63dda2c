// ============================================================================
// mme_act_bank.sv : activation banks, fill and broadcast read
// ============================================================================
module mme_act_bank (
  input  logic         clk,
  input  logic         core_rst,
  input  logic [1:0]   epoch,

  // activation beats, always accepted
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_epoch,

  // fill target from the sequencer
  input  logic [4:0]   fill_count_0,
  input  logic [4:0]   fill_count_1,
  input  logic [1:0]   fill_count_known,
  input  logic         fill_row_requested,
  output logic         fill_row_done,
  output logic         fill_row_bank,

  // step read, from the sequencer's issue register
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [2:0]   read_pair,
  input  logic [9:0]   read_step,
  input  logic         read_has_b,
  input  logic         read_last,

  // broadcast head input, registered by the S1 station
  output logic [63:0]  head_data,
  output logic         bank_free,
  output logic         bank_free_bank
);

  // ==========================================================================
  // Fill
  // ==========================================================================

  logic         fill_bank;
  logic [3:0]   fill_slot;
  logic [6:0]   fill_beat;
  logic         fill_write;
  logic [4:0]   fill_count;
  logic         fill_known;
  logic         fill_slot_last;
  logic         fill_row_end;
  logic [5:0]   rows_owed;

  logic [255:0] write_data;

  // Beats with no row owed dropped
  assign fill_write     = beat_valid && (beat_epoch == epoch) && (rows_owed != 6'd0);
  assign fill_row_end   = fill_write && (fill_beat == 7'd127);
  assign fill_count     = fill_bank ? fill_count_1 : fill_count_0;
  assign fill_known     = fill_count_known[fill_bank];
  assign fill_slot_last = fill_known && ({1'b0, fill_slot} == fill_count - 5'd1);

  // After the last row of a group the fill moves to the other bank, also
  // across batches. A group whose length is not yet known is still being
  // requested, so its next row is its own. A row is owed from the cycle
  // after its request transfers at the gather port.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_bank     <= 1'b0;
      fill_slot     <= 4'd0;
      fill_beat     <= 7'd0;
      fill_row_done <= 1'b0;
      fill_row_bank <= 1'b0;
      rows_owed     <= 6'd0;
    end else begin
      rows_owed     <= rows_owed + {5'd0, fill_row_requested} - {5'd0, fill_row_end};
      fill_row_done <= fill_row_end;
      if (fill_write) begin
        fill_beat <= fill_beat + 7'd1;
        if (fill_row_end) begin
          fill_row_bank <= fill_bank;
          if (fill_slot_last) begin
            fill_bank <= !fill_bank;
            fill_slot <= 4'd0;
          end else begin
            fill_slot <= fill_slot + 4'd1;
          end
        end
      end
    end
  end

  // Write data next to the macros
  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  // ==========================================================================
  // Read address stage
  // ==========================================================================

  // Pair p reads macros 2(p mod 4) and 2(p mod 4)+1 at one row
  logic         request_valid;
  logic         request_bank;
  logic [2:0]   request_pair;
  logic [9:0]   request_step;
  logic         request_has_b;
  logic         request_last;

  logic         address_valid;
  logic         address_bank;
  logic [1:0]   address_macro_pair;
  logic [2:0]   address_lane;
  logic         address_has_b;
  logic         address_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      address_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank       <= read_bank;
    request_pair       <= read_pair;
    request_step       <= read_step;
    request_has_b      <= read_has_b;
    request_last       <= read_last;
    address_bank       <= request_bank;
    address_macro_pair <= request_pair[1:0];
    address_lane       <= request_step[2:0];
    address_has_b      <= request_has_b;
    address_last       <= request_last && request_valid;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Pin registers
  logic [15:0]  macro_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [255:0] read_word [16];
  logic [1:0]   fill_hit;
  logic [1:0]   read_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_hit[b] = fill_write && (fill_bank == 1'(b));
      read_hit[b] = request_valid && (request_bank == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      macro_ce <= '0;
      bank_we  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_we[b] <= fill_hit[b];
        for (int m = 0; m < 8; m++) begin
          macro_ce[8*b+m] <= (fill_hit[b] && (fill_slot[2:0] == 3'(m)))
                          || (read_hit[b] && (request_pair[1:0] == 2'(m/2))
                              && ((m % 2 == 0) || request_has_b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= fill_hit[b] ? {fill_slot[3], fill_beat} : {request_pair[2], request_step[9:3]};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_macro
    mme_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[i]),
      .we    (bank_we[i/8]),
      .addr  (bank_addr[i/8]),
      .wdata (write_data),
      .rdata (read_word[i])
    );
  end

  // ==========================================================================
  // Lane select into the head
  // ==========================================================================

  // One-hot selects over (bank, macro pair, lane). Unread macros drive X in
  // simulation, and an AND with a zero select keeps that X out of the head.
  logic [63:0]  select_a;
  logic [63:0]  select_b;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      select_a <= '0;
      select_b <= '0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        select_a[k] <= address_valid && ({address_bank, address_macro_pair, address_lane} == 6'(k));
        select_b[k] <= address_valid && address_has_b
                    && ({address_bank, address_macro_pair, address_lane} == 6'(k));
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < 64; k++) begin
      head_data[31:0]  = head_data[31:0]  | ({32{select_a[k]}} & read_word[2*(k/8)][32*(k%8) +: 32]);
      head_data[63:32] = head_data[63:32] | ({32{select_b[k]}} & read_word[2*(k/8)+1][32*(k%8) +: 32]);
    end
  end

  // Bank release at its last read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_free <= 1'b0;
    end else begin
      bank_free <= address_last;
    end
  end

  always_ff @(posedge clk) begin
    bank_free_bank <= address_bank;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks start after four cycles of core reset. From a random
  // power-up state core_rst can be low, or high for a cycle, before rst_n
  // reaches it, while the pipelines still hold that state.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end else if (core_rst && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // One user per bank
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    (fill_hit & read_hit) == 2'b00);

  // Two macros per read, one without token B
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    address_valid |-> ($countones(macro_ce[8*address_bank +: 8]) == (address_has_b ? 2 : 1)));

  // Control leads data by three
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    (|select_a) == $past(request_valid, 2));

endmodule
