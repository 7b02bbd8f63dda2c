// ============================================================================
// mme_sequencer.sv : gather program, buffer tracking and step issue
// ============================================================================
module mme_sequencer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_run,
  input  logic        scan_en,
  input  logic [1:0]  epoch,

  // sorted entries from the regroup
  input  logic        sort_valid,
  output logic        sort_ready,
  input  logic [5:0]  sort_expert,
  input  logic [7:0]  sort_token,
  input  logic        sort_slot,
  input  logic [15:0] sort_gate,
  input  logic        sort_last_of_expert,
  input  logic        sort_last_of_batch,
  input  logic [7:0]  sort_blocks_m1,

  // gather requests, bits [29:24] left out
  output logic        gather_valid,
  input  logic        gather_ready,
  output logic [25:0] gather_word,

  // weight loads from the distributor
  input  logic        weight_complete,
  input  logic        weight_complete_kind,
  input  logic        weight_complete_half,
  output logic [1:0]  code_loading,
  output logic [1:0]  book_loading,

  // activation fill
  output logic [4:0]  fill_count_0,
  output logic [4:0]  fill_count_1,
  output logic [1:0]  fill_count_known,
  input  logic        fill_row_done,
  input  logic        fill_row_bank,

  // step issue, registered
  output logic        step_valid,
  output logic [9:0]  step_index,
  output logic        step_code_sel,
  output logic        step_book_sel,
  output logic        step_code_release,
  output logic        step_book_release,
  output logic        read_bank,
  output logic [2:0]  read_pair,
  output logic        read_has_b,
  output logic        read_last,
  input  logic        bank_free,
  input  logic        bank_free_bank,

  // row metadata toward the scatter, registered
  output logic        row_push,
  output logic [7:0]  row_token_a,
  output logic [7:0]  row_token_b,
  output logic        row_slot_a,
  output logic        row_slot_b,
  output logic        row_has_b,
  output logic [15:0] row_gate_a,
  output logic [15:0] row_gate_b,
  output logic [5:0]  row_expert,
  output logic [7:0]  row_block,
  input  logic        row_room,

  // last-read reports from all tiles
  input  logic        code_free,
  input  logic        book_free,

  // batch tracker
  output logic        track_push,
  output logic [22:0] track_tag,
  input  logic        track_full,

  output logic        busy
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED,
    BUFFER_BUSY
  } buffer_t;

  typedef enum logic [2:0] {
    PROGRAM_IDLE,
    PROGRAM_TOKENS_WAIT,
    PROGRAM_TOKENS,
    PROGRAM_BOOK,
    PROGRAM_CODES,
    PROGRAM_WAIT
  } program_t;

  typedef enum logic [1:0] {
    COMPUTE_GROUP,
    COMPUTE_BLOCK,
    COMPUTE_ROWS
  } compute_t;

  localparam logic [1:0] KIND_TOKEN = 2'd0;
  localparam logic [1:0] KIND_BOOK  = 2'd1;
  localparam logic [1:0] KIND_CODES = 2'd2;

  program_t     program_state;
  compute_t     compute_state;

  buffer_t      bank_state [2];
  buffer_t      code_state [2];
  buffer_t      book_state [2];

  // ==========================================================================
  // Group information per bank
  // ==========================================================================

  logic [5:0]   group_expert [2];
  logic [4:0]   group_count [2];
  logic [7:0]   group_blocks_m1 [2];
  logic [1:0]   group_last_of_expert;
  logic [1:0]   group_last_of_batch;
  logic [1:0]   group_complete;
  logic [4:0]   rows_filled [2];

  logic         bank_request;
  logic [3:0]   member_index;
  logic         member_write;
  logic         member_last;

  assign member_last  = (member_index == 4'd15) || sort_last_of_expert;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      group_complete <= 2'b00;
      member_index   <= 4'd0;
    end else begin
      if (program_state == PROGRAM_TOKENS_WAIT) begin
        member_index <= 4'd0;
        if (bank_state[bank_request] == BUFFER_FREE) begin
          group_complete[bank_request] <= 1'b0;
        end
      end else if (member_write) begin
        member_index <= member_index + 4'd1;
        if (member_last) begin
          group_complete[bank_request] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (member_write && member_last) begin
      group_expert[bank_request]         <= sort_expert;
      group_count[bank_request]          <= {1'b0, member_index} + 5'd1;
      group_blocks_m1[bank_request]      <= sort_blocks_m1;
      group_last_of_expert[bank_request] <= sort_last_of_expert;
      group_last_of_batch[bank_request]  <= sort_last_of_batch;
    end
  end

  assign fill_count_0       = group_count[0];
  assign fill_count_1       = group_count[1];
  assign fill_count_known   = group_complete;

  // Group members by pair
  logic         compute_bank;
  logic [2:0]   pair;
  logic [7:0]   table_token_a;
  logic [7:0]   table_token_b;
  logic         table_slot_a;
  logic         table_slot_b;
  logic [15:0]  table_gate_a;
  logic [15:0]  table_gate_b;

  mme_group_table u_group_table (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .write_valid (member_write),
    .write_bank  (bank_request),
    .write_index (member_index),
    .write_token (sort_token),
    .write_slot  (sort_slot),
    .write_gate  (sort_gate),
    .read_bank   (compute_bank),
    .read_pair   (pair),
    .token_a     (table_token_a),
    .slot_a      (table_slot_a),
    .gate_a      (table_gate_a),
    .token_b     (table_token_b),
    .slot_b      (table_slot_b),
    .gate_b      (table_gate_b)
  );

  // ==========================================================================
  // Gather program
  // ==========================================================================

  // After the prologue T(0), K(0), C(0,0), the first step of block b of
  // group g requests T(g+1) when b = 0, then C(g,b+1) or C(g+1,0), then
  // K(g+1) when b = 0 and the expert changes. Groups take the two banks in
  // turn from the core reset on, across batches, so a batch's first group
  // fills while the last group of the batch before is read.
  logic         prologue;
  logic         event_valid;
  logic         event_bank;
  logic [7:0]   event_block;
  logic         event_take;
  logic         event_fire;

  logic         item_codes;
  logic         item_codes_bank;
  logic [7:0]   item_codes_block;
  logic         item_book;
  logic         item_book_bank;
  logic         codes_final;
  logic         batch_requested;

  logic         code_request;
  logic         book_request;
  logic         request_valid;
  logic         request_ready;
  logic [25:0]  request_word;
  logic         request_fire;
  logic         codes_fire;
  logic         book_fire;

  logic         decode_last;
  logic         decode_tokens;
  logic         decode_codes;
  logic         decode_codes_next;
  logic         decode_book;

  assign decode_last       = group_last_of_batch[event_bank];
  assign decode_tokens     = (event_block == 8'd0) && !decode_last;
  assign decode_codes_next = (event_block == group_blocks_m1[event_bank]);
  assign decode_codes      = !decode_codes_next || !decode_last;
  assign decode_book       = decode_tokens && group_last_of_expert[event_bank];

  assign event_take   = (program_state == PROGRAM_WAIT) && event_valid;
  assign request_fire = request_valid && request_ready;
  assign member_write = (program_state == PROGRAM_TOKENS) && request_fire;
  assign codes_fire   = (program_state == PROGRAM_CODES) && request_fire;
  assign book_fire    = (program_state == PROGRAM_BOOK) && request_fire;
  assign sort_ready   = member_write;
  assign codes_final  = group_last_of_batch[item_codes_bank]
                     && (item_codes_block == group_blocks_m1[item_codes_bank]);

  always_comb begin
    request_valid = 1'b0;
    request_word        = '0;
    request_word[23:22] = epoch;
    case (program_state)
      PROGRAM_TOKENS: begin
        request_valid       = sort_valid;
        request_word[7:0]   = sort_token;
        request_word[25:24] = KIND_TOKEN;
      end
      PROGRAM_BOOK: begin
        request_valid       = (book_state[book_request] == BUFFER_FREE);
        request_word[13:8]  = group_expert[item_book_bank];
        request_word[25:24] = KIND_BOOK;
      end
      PROGRAM_CODES: begin
        request_valid       = (code_state[code_request] == BUFFER_FREE);
        request_word[13:8]  = group_expert[item_codes_bank];
        request_word[21:14] = item_codes_block;
        request_word[25:24] = KIND_CODES;
      end
      default: begin
      end
    endcase
  end

  // A local slice keeps the program logic off the long wires to the north
  // port
  mme_skid #(.WIDTH(26)) u_request_slice (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request_word),
    .out_valid (gather_valid),
    .out_ready (gather_ready),
    .out_data  (gather_word)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      program_state   <= PROGRAM_IDLE;
      prologue        <= 1'b0;
      item_codes      <= 1'b0;
      item_book       <= 1'b0;
      batch_requested <= 1'b0;
      bank_request    <= 1'b0;
      code_request    <= 1'b0;
      book_request    <= 1'b0;
    end else begin
      case (program_state)
        PROGRAM_IDLE: begin
          if (core_run && sort_valid && !track_full) begin
            prologue         <= 1'b1;
            batch_requested  <= 1'b0;
            item_codes       <= 1'b1;
            item_codes_bank  <= bank_request;
            item_codes_block <= 8'd0;
            item_book        <= 1'b1;
            item_book_bank   <= bank_request;
            program_state    <= PROGRAM_TOKENS_WAIT;
          end
        end
        PROGRAM_TOKENS_WAIT: begin
          if (bank_state[bank_request] == BUFFER_FREE) begin
            program_state <= PROGRAM_TOKENS;
          end
        end
        PROGRAM_TOKENS: begin
          if (member_write && member_last) begin
            bank_request <= !bank_request;
            if (prologue) begin
              program_state <= PROGRAM_BOOK;
            end else if (item_codes) begin
              program_state <= PROGRAM_CODES;
            end else if (item_book) begin
              program_state <= PROGRAM_BOOK;
            end else begin
              program_state <= PROGRAM_WAIT;
            end
          end
        end
        PROGRAM_BOOK: begin
          if (book_fire) begin
            book_request <= !book_request;
            item_book    <= 1'b0;
            if (prologue) begin
              program_state <= PROGRAM_CODES;
            end else begin
              program_state <= batch_requested ? PROGRAM_IDLE : PROGRAM_WAIT;
            end
          end
        end
        PROGRAM_CODES: begin
          if (codes_fire) begin
            code_request <= !code_request;
            item_codes   <= 1'b0;
            prologue     <= 1'b0;
            if (codes_final) begin
              batch_requested <= 1'b1;
            end
            if (item_book && !prologue) begin
              program_state <= PROGRAM_BOOK;
            end else begin
              program_state <= (codes_final || batch_requested) ? PROGRAM_IDLE : PROGRAM_WAIT;
            end
          end
        end
        PROGRAM_WAIT: begin
          if (event_valid) begin
            item_codes       <= decode_codes;
            item_codes_bank  <= decode_codes_next ? !event_bank : event_bank;
            item_codes_block <= decode_codes_next ? 8'd0 : event_block + 8'd1;
            item_book        <= decode_book;
            item_book_bank   <= !event_bank;
            if (decode_tokens) begin
              program_state <= PROGRAM_TOKENS_WAIT;
            end else if (decode_codes) begin
              program_state <= PROGRAM_CODES;
            end else begin
              program_state <= PROGRAM_BOOK;
            end
          end
        end
        default: begin
          program_state <= PROGRAM_IDLE;
        end
      endcase
    end
  end

  // Block-start events that carry requests
  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_valid <= 1'b0;
    end else if (event_fire) begin
      event_valid <= 1'b1;
    end else if (event_take) begin
      event_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Tracker and fill pulses
  // ==========================================================================

  // Final beat of the batch, less its half
  always_ff @(posedge clk) begin
    if (core_rst) begin
      track_push <= 1'b0;
    end else begin
      track_push <= member_write && sort_last_of_batch;
    end
  end

  always_ff @(posedge clk) begin
    track_tag <= {sort_expert, sort_blocks_m1, sort_slot, sort_token};
  end

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  logic         group_start;
  logic         block_start;
  logic         new_book;
  logic         book_next;
  logic         code_next;
  logic         book_release_half;
  logic         code_release_half;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int h = 0; h < 2; h++) begin
        bank_state[h]  <= BUFFER_FREE;
        code_state[h]  <= BUFFER_FREE;
        book_state[h]  <= BUFFER_FREE;
        rows_filled[h] <= 5'd0;
      end
      book_release_half <= 1'b0;
      code_release_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin

        // banks
        case (bank_state[h])
          BUFFER_FREE: begin
            if ((program_state == PROGRAM_TOKENS_WAIT) && (bank_request == 1'(h))) begin
              bank_state[h]  <= BUFFER_LOADING;
              rows_filled[h] <= 5'd0;
            end
          end
          BUFFER_LOADING: begin
            if (fill_row_done && (fill_row_bank == 1'(h))) begin
              rows_filled[h] <= rows_filled[h] + 5'd1;
            end
            if (group_complete[h] && (rows_filled[h] == group_count[h])) begin
              bank_state[h] <= BUFFER_LOADED;
            end
          end
          BUFFER_LOADED: begin
            if (group_start && (compute_bank == 1'(h))) begin
              bank_state[h] <= BUFFER_BUSY;
            end
          end
          default: begin
            if (bank_free && (bank_free_bank == 1'(h))) begin
              bank_state[h] <= BUFFER_FREE;
            end
          end
        endcase

        // code halves
        case (code_state[h])
          BUFFER_FREE: begin
            if (codes_fire && (code_request == 1'(h))) begin
              code_state[h] <= BUFFER_LOADING;
            end
          end
          BUFFER_LOADING: begin
            if (weight_complete && weight_complete_kind && (weight_complete_half == 1'(h))) begin
              code_state[h] <= BUFFER_LOADED;
            end
          end
          BUFFER_LOADED: begin
            if (block_start && (code_next == 1'(h))) begin
              code_state[h] <= BUFFER_BUSY;
            end
          end
          default: begin
            if (code_free && (code_release_half == 1'(h))) begin
              code_state[h] <= BUFFER_FREE;
            end
          end
        endcase

        // codebook halves
        case (book_state[h])
          BUFFER_FREE: begin
            if (book_fire && (book_request == 1'(h))) begin
              book_state[h] <= BUFFER_LOADING;
            end
          end
          BUFFER_LOADING: begin
            if (weight_complete && !weight_complete_kind && (weight_complete_half == 1'(h))) begin
              book_state[h] <= BUFFER_LOADED;
            end
          end
          BUFFER_LOADED: begin
            if (group_start && new_book && (book_next == 1'(h))) begin
              book_state[h] <= BUFFER_BUSY;
            end
          end
          default: begin
            if (book_free && (book_release_half == 1'(h))) begin
              book_state[h] <= BUFFER_FREE;
            end
          end
        endcase
      end

      // Halves are released in the order they were taken
      if (code_free) begin
        code_release_half <= !code_release_half;
      end
      if (book_free) begin
        book_release_half <= !book_release_half;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_loading
    assign code_loading[h] = (code_state[h] == BUFFER_LOADING);
    assign book_loading[h] = (book_state[h] == BUFFER_LOADING);
  end

  // ==========================================================================
  // Step issue
  // ==========================================================================

  logic [9:0]   step;
  logic [7:0]   block;
  logic [5:0]   current_expert;
  logic [2:0]   current_pairs_m1;
  logic         current_odd;
  logic [7:0]   current_blocks_m1;
  logic         current_last_of_expert;
  logic         current_last_of_batch;
  logic         code_current;
  logic         book_current;

  logic         group_ready;
  logic         issue;
  logic         step_last;
  logic         pair_last;
  logic         block_last;

  assign group_ready = core_run
                    && (bank_state[compute_bank] == BUFFER_LOADED)
                    && (!new_book || (book_state[book_next] == BUFFER_LOADED))
                    && (code_state[code_next] == BUFFER_LOADED);
  assign group_start = (compute_state == COMPUTE_GROUP) && group_ready;
  assign block_start = group_start
                    || ((compute_state == COMPUTE_BLOCK) && (code_state[code_next] == BUFFER_LOADED));
  assign issue       = (compute_state == COMPUTE_ROWS) && row_room;
  assign step_last   = (step == 10'd1023);
  assign pair_last   = (pair == current_pairs_m1);
  assign block_last  = (block == current_blocks_m1);
  assign event_fire  = issue && (step == 10'd0) && (pair == 3'd0)
                    && (!block_last || !current_last_of_batch);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      compute_state <= COMPUTE_GROUP;
      compute_bank  <= 1'b0;
      new_book      <= 1'b1;
      book_next     <= 1'b0;
      code_next     <= 1'b0;
      step          <= 10'd0;
      pair          <= 3'd0;
      block         <= 8'd0;
    end else begin
      if (group_start) begin
        current_expert         <= group_expert[compute_bank];
        current_pairs_m1       <= 3'((group_count[compute_bank] - 5'd1) >> 1);
        current_odd            <= group_count[compute_bank][0];
        current_blocks_m1      <= group_blocks_m1[compute_bank];
        current_last_of_expert <= group_last_of_expert[compute_bank];
        current_last_of_batch  <= group_last_of_batch[compute_bank];
        new_book               <= group_last_of_expert[compute_bank];
        if (new_book) begin
          book_current <= book_next;
          book_next    <= !book_next;
        end
      end
      if (block_start) begin
        code_current  <= code_next;
        code_next     <= !code_next;
        compute_state <= COMPUTE_ROWS;
      end

      if (issue) begin
        step <= step + 10'd1;
        if (step_last) begin
          if (pair_last) begin
            pair <= 3'd0;
            if (block_last) begin
              block         <= 8'd0;
              compute_bank  <= !compute_bank;
              compute_state <= COMPUTE_GROUP;
            end else begin
              block         <= block + 8'd1;
              compute_state <= COMPUTE_BLOCK;
            end
          end else begin
            pair <= pair + 3'd1;
          end
        end
      end
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      step_valid <= 1'b0;
      row_push   <= 1'b0;
    end else begin
      step_valid <= issue;
      row_push   <= issue && (step == 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    step_index        <= step;
    step_code_sel     <= code_current;
    step_book_sel     <= book_current;
    step_code_release <= pair_last;
    step_book_release <= pair_last && block_last && current_last_of_expert;
    read_bank         <= compute_bank;
    read_pair         <= pair;
    read_has_b        <= !(pair_last && current_odd);
    read_last         <= step_last && pair_last && block_last;
  end

  always_ff @(posedge clk) begin
    if (issue && (step == 10'd0)) begin
      row_token_a <= table_token_a;
      row_token_b <= table_token_b;
      row_slot_a  <= table_slot_a;
      row_slot_b  <= table_slot_b;
      row_gate_a  <= table_gate_a;
      row_gate_b  <= table_gate_b;
      row_has_b   <= !(pair_last && current_odd);
      row_expert  <= current_expert;
      row_block   <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (event_fire) begin
      event_bank  <= compute_bank;
      event_block <= block;
    end
  end

  assign busy = (program_state != PROGRAM_IDLE)
             || (compute_state != COMPUTE_GROUP)
             || event_valid
             || (bank_state[0] != BUFFER_FREE) || (bank_state[1] != BUFFER_FREE)
             || (code_state[0] != BUFFER_FREE) || (code_state[1] != BUFFER_FREE)
             || (book_state[0] != BUFFER_FREE) || (book_state[1] != BUFFER_FREE);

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

  // No event overrun
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    event_fire |-> !event_valid);

  // Requests into free buffers only
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    codes_fire |-> (code_state[code_request] == BUFFER_FREE));

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    book_fire |-> (book_state[book_request] == BUFFER_FREE));

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    ((program_state == PROGRAM_TOKENS_WAIT) && !prologue) |-> (bank_request == !event_bank));

endmodule
