// ============================================================================
// mme_regroup.sv : route record counting sort into expert lists
// ============================================================================
module mme_regroup (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_run,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_blocks_m1,

  // route port gate, from the pin handshake
  input  logic        pin_record_taken,
  input  logic        pin_last_taken,
  output logic        route_open,

  // records from the port register
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [55:0] record_data,
  input  logic        record_last,

  // sorted entries toward the sequencer
  output logic        sort_valid,
  input  logic        sort_ready,
  output logic [5:0]  sort_expert,
  output logic [7:0]  sort_token,
  output logic        sort_slot,
  output logic [15:0] sort_gate,
  output logic        sort_last_of_expert,
  output logic        sort_last_of_batch,
  output logic [7:0]  sort_blocks_m1,

  output logic        empty_batch,
  output logic        err_dup_set,
  output logic        err_expert_set,
  output logic        busy
);

  typedef enum logic [3:0] {
    COLLECT,
    RECORDS_DONE,
    PREFIX,
    POINTER_READ,
    POINTER_EXPERTS,
    POINTER_POSITIONS,
    POINTER_FETCH,
    POINTER_WRITE,
    POINTER_FETCH_SECOND,
    POINTER_WRITE_SECOND,
    STREAM_START,
    STREAM_POINTER,
    STREAM_ENTRY,
    STREAM_CAPTURE,
    CLEAR
  } state_t;

  state_t       state;

  logic [31:0]  list_rdata [2];
  logic [1:0]   list_ce;
  logic [1:0]   list_we;
  logic [7:0]   list_addr [2];
  logic [31:0]  list_wdata [2];

  // ==========================================================================
  // Route port gate
  // ==========================================================================

  // A batch opens with its first record at the pin and closes when the
  // lists are free again. The configuration is applied only in between.
  logic         batch_closed;
  logic         batch_reopen;
  logic         pin_batch_open;
  logic         enable_applied;
  logic [7:0]   blocks_m1_applied;
  logic         config_apply;

  assign batch_reopen = (state == CLEAR);
  assign config_apply = !pin_batch_open && !batch_closed && !pin_record_taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      batch_closed   <= 1'b0;
      pin_batch_open <= 1'b0;
      enable_applied <= 1'b0;
      route_open     <= 1'b0;
    end else begin
      batch_closed   <= (batch_closed || pin_last_taken) && !batch_reopen;
      pin_batch_open <= (pin_batch_open || pin_record_taken) && !pin_last_taken;
      if (config_apply) begin
        enable_applied <= cfg_enable;
      end
      route_open <= core_run
                 && (config_apply ? cfg_enable : enable_applied)
                 && !batch_closed
                 && !pin_last_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (config_apply) begin
      blocks_m1_applied <= cfg_blocks_m1;
    end
  end

  // ==========================================================================
  // Record check
  // ==========================================================================

  logic [7:0]   record_token;
  logic [5:0]   record_expert_0;
  logic [5:0]   record_expert_1;
  logic         record_taken;
  logic         record_duplicate;
  logic         record_bad_expert;
  logic         record_accept;

  logic [255:0] arrival;
  logic         batch_open;
  logic [8:0]   accepted_tokens;

  logic         stage_write;
  logic [7:0]   stage_token;
  logic [5:0]   stage_expert_0;
  logic [5:0]   stage_expert_1;
  logic [15:0]  stage_gate_0;
  logic [15:0]  stage_gate_1;

  assign record_ready      = (state == COLLECT);
  assign record_taken      = record_valid && record_ready;
  assign record_token      = record_data[7:0];
  assign record_expert_0   = record_data[13:8];
  assign record_expert_1   = record_data[21:16];
  assign record_bad_expert = (record_data[15:14] != 2'd0) || (record_data[23:22] != 2'd0);

  // Bypass for the staged record
  assign record_duplicate  = arrival[record_token]
                          || (stage_write && (stage_token == record_token));
  assign record_accept     = record_taken && !record_duplicate && !record_bad_expert;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_write     <= 1'b0;
      err_dup_set     <= 1'b0;
      err_expert_set  <= 1'b0;
      batch_open      <= 1'b0;
      accepted_tokens <= 9'd0;
    end else begin
      stage_write    <= record_accept;
      err_dup_set    <= record_taken && record_duplicate;
      err_expert_set <= record_taken && !record_duplicate && record_bad_expert;
      if (state == CLEAR) begin
        batch_open      <= 1'b0;
        accepted_tokens <= 9'd0;
      end else begin
        if (record_taken) begin
          batch_open <= 1'b1;
        end
        if (record_accept) begin
          accepted_tokens <= accepted_tokens + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_token    <= record_token;
    stage_expert_0 <= (state == POINTER_EXPERTS) ? list_rdata[0][5:0] : record_expert_0;
    stage_expert_1 <= (state == POINTER_EXPERTS) ? list_rdata[1][5:0] : record_expert_1;
    stage_gate_0   <= record_data[39:24];
    stage_gate_1   <= record_data[55:40];
  end

  always_ff @(posedge clk) begin
    if (core_rst || (state == CLEAR)) begin
      arrival <= '0;
    end else if (stage_write) begin
      arrival[stage_token] <= 1'b1;
    end
  end

  // ==========================================================================
  // Expert counters
  // ==========================================================================

  // Counts, offsets, then next positions

  // Nine bits suffice: a count of 512 wraps to 0 only for an expert that
  // holds every entry, and all later offsets then belong to empty experts.
  logic [8:0]   expert_count [64];
  logic [8:0]   prefix_sum;
  logic         prefix_write;
  logic [5:0]   prefix_index;
  logic         count_valid;
  logic [8:0]   lookup_0;
  logic [8:0]   lookup_1;

  logic [8:0]   token_index;
  logic [5:0]   pass_expert_0;
  logic [5:0]   pass_expert_1;
  logic [8:0]   position_0;
  logic [8:0]   position_1;

  assign count_valid = stage_write || (state == POINTER_POSITIONS);
  assign position_0  = lookup_0;
  assign position_1  = lookup_1;

  // The 64-way lookup is registered before any sum is formed, so the prefix
  // pass writes each offset one cycle after it reads the count.
  always_ff @(posedge clk) begin
    if ((state == PREFIX) || (state == POINTER_POSITIONS)) begin
      lookup_0 <= expert_count[pass_expert_0];
      lookup_1 <= expert_count[pass_expert_1] + {8'd0, pass_expert_0 == pass_expert_1};
    end
    prefix_write <= (state == PREFIX);
    prefix_index <= pass_expert_0;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (core_rst || (state == CLEAR)) begin
        expert_count[e] <= 9'd0;
      end else if ((state == PREFIX) && prefix_write && (prefix_index == 6'(e))) begin
        expert_count[e] <= prefix_sum;
      end else if (count_valid) begin
        expert_count[e] <= expert_count[e]
                         + {8'd0, stage_expert_0 == 6'(e)}
                         + {8'd0, stage_expert_1 == 6'(e)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PREFIX) && prefix_write) begin
      prefix_sum <= prefix_sum + lookup_0;
    end else if (state != PREFIX) begin
      prefix_sum <= 9'd0;
    end
  end

  // ==========================================================================
  // Pointer pass
  // ==========================================================================

  // Tokens ascending, slot 0 first
  always_ff @(posedge clk) begin
    if (state == RECORDS_DONE) begin
      pass_expert_0 <= 6'd0;
    end else if (state == PREFIX) begin
      pass_expert_0 <= pass_expert_0 + 6'd1;
    end else if (state == POINTER_EXPERTS) begin
      pass_expert_0 <= list_rdata[0][5:0];
      pass_expert_1 <= list_rdata[1][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == POINTER_READ) begin
      if (!arrival[token_index[7:0]]) begin
        token_index <= token_index + 9'd1;
      end
    end else if ((state == POINTER_WRITE_SECOND)
              || ((state == POINTER_WRITE) && (position_0[8] != position_1[8]))) begin
      token_index <= token_index + 9'd1;
    end else if (state == PREFIX) begin
      token_index <= 9'd0;
    end
  end

  // ==========================================================================
  // Sorted stream
  // ==========================================================================

  // Entry p is held back until entry p+1 is read, which tells whether p
  // ends its expert. The last entry of a batch leaves from the holding
  // register after the lists are already free for the next batch, so the
  // next batch takes its block count only once that entry has left.
  logic [9:0]   stream_index;
  logic [7:0]   stream_blocks_m1;
  logic         entry_slot;
  logic [7:0]   entry_token;
  logic [5:0]   entry_expert;
  logic [15:0]  entry_gate;

  logic         held_valid;
  logic         held_slot;
  logic [7:0]   held_token;
  logic [5:0]   held_expert;
  logic [15:0]  held_gate;
  logic         flush_pending;

  logic         stream_done;
  logic         output_free;

  assign stream_done  = (stream_index == {accepted_tokens, 1'b0});
  assign output_free  = !sort_valid || sort_ready;
  assign entry_expert = list_rdata[entry_slot][5:0];
  assign entry_gate   = list_rdata[entry_slot][21:6];

  always_ff @(posedge clk) begin
    if ((state == STREAM_START) && !held_valid) begin
      stream_index     <= 10'd0;
      stream_blocks_m1 <= blocks_m1_applied;
    end else if (state == STREAM_CAPTURE) begin
      stream_index <= stream_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STREAM_ENTRY) begin
      entry_slot  <= list_rdata[stream_index[8]][31];
      entry_token <= list_rdata[stream_index[8]][30:23];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sort_valid    <= 1'b0;
      held_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (sort_valid && sort_ready) begin
        sort_valid <= 1'b0;
      end
      if ((state == STREAM_CAPTURE) && held_valid) begin
        sort_valid <= 1'b1;
      end else if (flush_pending && output_free) begin
        sort_valid    <= 1'b1;
        held_valid    <= 1'b0;
        flush_pending <= 1'b0;
      end
      if (state == STREAM_CAPTURE) begin
        held_valid <= 1'b1;
      end
      if ((state == STREAM_POINTER) && stream_done) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STREAM_CAPTURE) begin
      held_slot   <= entry_slot;
      held_token  <= entry_token;
      held_expert <= entry_expert;
      held_gate   <= entry_gate;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STREAM_CAPTURE) && held_valid) begin
      sort_slot           <= held_slot;
      sort_token          <= held_token;
      sort_expert         <= held_expert;
      sort_gate           <= held_gate;
      sort_last_of_expert <= (held_expert != entry_expert);
      sort_last_of_batch  <= 1'b0;
      sort_blocks_m1      <= stream_blocks_m1;
    end else if (flush_pending && output_free) begin
      sort_slot           <= held_slot;
      sort_token          <= held_token;
      sort_expert         <= held_expert;
      sort_gate           <= held_gate;
      sort_last_of_expert <= 1'b1;
      sort_last_of_batch  <= 1'b1;
      sort_blocks_m1      <= stream_blocks_m1;
    end
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= COLLECT;
    end else begin
      case (state)
        COLLECT: begin
          if (record_taken && record_last) begin
            state <= RECORDS_DONE;
          end
        end
        RECORDS_DONE: begin
          state <= (accepted_tokens == 9'd0) ? CLEAR : PREFIX;
        end
        PREFIX: begin
          if (prefix_write && (prefix_index == 6'd63)) begin
            state <= POINTER_READ;
          end
        end
        POINTER_READ: begin
          if (token_index[8]) begin
            state <= STREAM_START;
          end else if (arrival[token_index[7:0]]) begin
            state <= POINTER_EXPERTS;
          end
        end
        POINTER_EXPERTS: begin
          state <= POINTER_POSITIONS;
        end
        POINTER_POSITIONS: begin
          state <= POINTER_FETCH;
        end
        POINTER_FETCH: begin
          state <= POINTER_WRITE;
        end
        POINTER_WRITE: begin
          state <= (position_0[8] != position_1[8]) ? POINTER_READ : POINTER_FETCH_SECOND;
        end
        POINTER_FETCH_SECOND: begin
          state <= POINTER_WRITE_SECOND;
        end
        POINTER_WRITE_SECOND: begin
          state <= POINTER_READ;
        end
        STREAM_START: begin
          if (!held_valid) begin
            state <= STREAM_POINTER;
          end
        end
        STREAM_POINTER: begin
          if (stream_done) begin
            state <= CLEAR;
          end else if (!sort_valid) begin
            state <= STREAM_ENTRY;
          end
        end
        STREAM_ENTRY: begin
          state <= STREAM_CAPTURE;
        end
        STREAM_CAPTURE: begin
          state <= STREAM_POINTER;
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  // ==========================================================================
  // List memories
  // ==========================================================================

  // Row t of list s holds token t, slot s: [5:0] expert, [21:6] gate,
  // [22] valid, [31:23] the {slot, token} of sorted position 256*s + t.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      list_ce[s]    = 1'b0;
      list_we[s]    = 1'b0;
      list_addr[s]  = token_index[7:0];
      list_wdata[s] = '0;
    end

    if (stage_write) begin
      for (int s = 0; s < 2; s++) begin
        list_ce[s]   = 1'b1;
        list_we[s]   = 1'b1;
        list_addr[s] = stage_token;
      end
      list_wdata[0] = {9'd0, 1'b1, stage_gate_0, stage_expert_0};
      list_wdata[1] = {9'd0, 1'b1, stage_gate_1, stage_expert_1};
    end else begin
      case (state)
        POINTER_READ: begin
          list_ce[0] = arrival[token_index[7:0]] && !token_index[8];
          list_ce[1] = arrival[token_index[7:0]] && !token_index[8];
        end
        POINTER_FETCH: begin
          list_ce[position_0[8]]   = 1'b1;
          list_addr[position_0[8]] = position_0[7:0];
          if (position_1[8] != position_0[8]) begin
            list_ce[position_1[8]]   = 1'b1;
            list_addr[position_1[8]] = position_1[7:0];
          end
        end
        POINTER_WRITE: begin
          list_ce[position_0[8]]    = 1'b1;
          list_we[position_0[8]]    = 1'b1;
          list_addr[position_0[8]]  = position_0[7:0];
          list_wdata[position_0[8]] = {1'b0, token_index[7:0], list_rdata[position_0[8]][22:0]};
          if (position_1[8] != position_0[8]) begin
            list_ce[position_1[8]]    = 1'b1;
            list_we[position_1[8]]    = 1'b1;
            list_addr[position_1[8]]  = position_1[7:0];
            list_wdata[position_1[8]] = {1'b1, token_index[7:0], list_rdata[position_1[8]][22:0]};
          end
        end
        POINTER_FETCH_SECOND: begin
          list_ce[position_1[8]]   = 1'b1;
          list_addr[position_1[8]] = position_1[7:0];
        end
        POINTER_WRITE_SECOND: begin
          list_ce[position_1[8]]    = 1'b1;
          list_we[position_1[8]]    = 1'b1;
          list_addr[position_1[8]]  = position_1[7:0];
          list_wdata[position_1[8]] = {1'b1, token_index[7:0], list_rdata[position_1[8]][22:0]};
        end
        STREAM_POINTER: begin
          if (!stream_done && !sort_valid) begin
            list_ce[stream_index[8]]   = 1'b1;
            list_addr[stream_index[8]] = stream_index[7:0];
          end
        end
        STREAM_ENTRY: begin
          list_ce[list_rdata[stream_index[8]][31]]   = 1'b1;
          list_addr[list_rdata[stream_index[8]][31]] = list_rdata[stream_index[8]][30:23];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_list
    mme_sram_256x32 u_list (
      .clk   (clk),
      .ce    (list_ce[s]),
      .we    (list_we[s]),
      .addr  (list_addr[s]),
      .wdata (list_wdata[s]),
      .rdata (list_rdata[s])
    );
  end

  // Empty batch completion
  always_ff @(posedge clk) begin
    if (core_rst) begin
      empty_batch <= 1'b0;
    end else begin
      empty_batch <= (state == RECORDS_DONE) && (accepted_tokens == 9'd0);
    end
  end

  assign busy = (state != COLLECT) || batch_open || sort_valid || held_valid;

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

  // Output register free at capture
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    (state == STREAM_CAPTURE) |-> !(sort_valid && held_valid));

endmodule
