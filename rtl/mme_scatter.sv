// ============================================================================
// mme_scatter.sv : result staging, gate scaling and BF16 result stream
// ============================================================================
module mme_scatter (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         row_push,
  input  logic [7:0]   row_token_a,
  input  logic [7:0]   row_token_b,
  input  logic         row_slot_a,
  input  logic         row_slot_b,
  input  logic         row_has_b,
  input  logic [15:0]  row_gate_a,
  input  logic [15:0]  row_gate_b,
  input  logic [5:0]   row_expert,
  input  logic [7:0]   row_block,
  output logic         row_room,
  input  logic [7:0]   tile_result_valid,
  input  logic [255:0] tile_result_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [23:0]  out_tag,
  output logic         idle
);

  // Results are staged as FP32 and scaled on the way out. A row takes 1,024
  // cycles of broadcast and leaves in about 90, so one scaler keeps up.
  // Word {slot, lane} of the low SRAM holds token A, of the high SRAM token
  // B. The descriptor of slot s sits in word 56 + s[2:0] of the SRAM that
  // s[3] selects, in the space that slots 14 and 15 would have used.
  localparam logic [3:0] LAST_SLOT       = 4'd13;
  localparam logic [3:0] SLOTS           = 4'd14;
  localparam int         DESCRIPTOR_BITS = 65;

  typedef struct packed {
    logic [15:0] gate_b;
    logic [15:0] gate_a;
    logic [7:0]  block;
    logic [5:0]  expert;
    logic        has_b;
    logic        slot_b;
    logic        slot_a;
    logic [7:0]  token_b;
    logic [7:0]  token_a;
  } row_descriptor_t;

  // ==========================================================================
  // Row accounting
  // ==========================================================================
  logic [3:0] push_slot;
  logic [3:0] result_slot;
  logic [3:0] read_slot;
  logic [3:0] rows_held;
  logic [3:0] rows_written;
  logic       row_result_done;
  logic       row_complete;
  logic       row_release;
  logic       read_start;

  logic [3:0] rows_held_next;

  assign rows_held_next = rows_held + {3'd0, row_push} - {3'd0, row_release};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      push_slot    <= 4'd0;
      result_slot  <= 4'd0;
      read_slot    <= 4'd0;
      rows_held    <= 4'd0;
      rows_written <= 4'd0;
    end else begin
      if (row_push) begin
        push_slot <= (push_slot == LAST_SLOT) ? 4'd0 : push_slot + 4'd1;
      end
      if (row_result_done) begin
        result_slot <= (result_slot == LAST_SLOT) ? 4'd0 : result_slot + 4'd1;
      end
      if (row_release) begin
        read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
      end
      rows_held    <= rows_held_next;
      rows_written <= rows_written + {3'd0, row_complete} - {3'd0, read_start};
    end
  end

  // Room for every row held plus the one a new step may start
  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_room <= 1'b0;
      idle     <= 1'b1;
    end else begin
      row_room <= rows_held_next < SLOTS;
      idle     <= rows_held_next == 4'd0;
    end
  end

  // ==========================================================================
  // Row descriptor write
  // ==========================================================================

  // The descriptor waits here for a cycle without a result write to its
  // SRAM, at most four cycles. A second push in that time would overwrite
  // it, which cannot happen because rows are 1,024 steps apart.
  logic            descriptor_pending;
  logic [3:0]      descriptor_slot;
  row_descriptor_t descriptor_word;
  logic            descriptor_write_low;
  logic            descriptor_write_high;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      descriptor_pending <= 1'b0;
    end else if (row_push) begin
      descriptor_pending <= 1'b1;
    end else if (descriptor_write_low || descriptor_write_high) begin
      descriptor_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      descriptor_slot         <= push_slot;
      descriptor_word.gate_b  <= row_gate_b;
      descriptor_word.gate_a  <= row_gate_a;
      descriptor_word.block   <= row_block;
      descriptor_word.expert  <= row_expert;
      descriptor_word.has_b   <= row_has_b;
      descriptor_word.slot_b  <= row_slot_b;
      descriptor_word.slot_a  <= row_slot_a;
      descriptor_word.token_b <= row_token_b;
      descriptor_word.token_a <= row_token_a;
    end
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  // The eight tiles deliver in lockstep, so tile 0 qualifies the whole word.
  // Results 0 to 3 of a row are token A lanes 0 to 3, results 4 to 7 token B.
  logic       result_valid;
  logic [2:0] result_index;

  assign result_valid    = tile_result_valid[0];
  assign row_result_done = result_valid && (result_index == 3'd7);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_index <= 3'd0;
    end else if (result_valid) begin
      result_index <= result_index + 3'd1;
    end
  end

  // The result buses come from the far rows, so the word is registered here
  // before it drives the SRAM pins.
  logic         capture_valid;
  logic [2:0]   capture_index;
  logic [3:0]   capture_slot;
  logic [255:0] capture_data;
  logic         capture_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_valid <= 1'b0;
      row_complete  <= 1'b0;
    end else begin
      capture_valid <= result_valid;
      row_complete  <= row_result_done;
    end
  end

  always_ff @(posedge clk) begin
    capture_index <= result_index;
    capture_slot  <= result_slot;
  end

  mme_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (result_valid),
    .force_open (core_rst),
    .scan_en    (scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= tile_result_data;
  end

  // ==========================================================================
  // SRAM port arbitration
  // ==========================================================================

  // Result writes cannot wait. The descriptor write goes next, so it is
  // always in place long before its row is read.
  logic result_write_low;
  logic result_write_high;
  logic write_low;
  logic write_high;

  assign result_write_low      = capture_valid && !capture_index[2];
  assign result_write_high     = capture_valid && capture_index[2];
  assign descriptor_write_low  = descriptor_pending && !descriptor_slot[3] && !result_write_low;
  assign descriptor_write_high = descriptor_pending && descriptor_slot[3] && !result_write_high;
  assign write_low             = result_write_low || descriptor_write_low;
  assign write_high            = result_write_high || descriptor_write_high;

  logic [5:0] result_address;
  logic [5:0] descriptor_address;

  assign result_address     = {capture_slot, capture_index[1:0]};
  assign descriptor_address = {3'b111, descriptor_slot[2:0]};

  // ==========================================================================
  // Read sequencing
  // ==========================================================================
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DESCRIPTOR,
    READ_BEAT,
    READ_WAIT
  } read_state_t;

  read_state_t read_state;

  // A beat is token beat_token, half beat_half. Position j = 4m + l of the
  // beat is lane l of tile 4 * beat_half + m, read from result word l.
  logic       beat_token;
  logic       beat_half;
  logic [3:0] beat_position;
  logic       beat_last;
  logic       read_high;
  logic       read_blocked;
  logic       read_issue;
  logic [5:0] read_address;

  row_descriptor_t descriptor;

  assign beat_last = beat_half && (beat_token || !descriptor.has_b);

  assign read_high    = (read_state == READ_IDLE) ? read_slot[3] : beat_token;
  assign read_blocked = read_high ? write_high : write_low;
  assign read_start   = (read_state == READ_IDLE) && (rows_written != 4'd0) && !read_blocked;
  assign read_issue   = (read_state == READ_BEAT) && !read_blocked;
  assign read_address = (read_state == READ_IDLE) ? {3'b111, read_slot[2:0]} : {read_slot, beat_position[1:0]};
  assign row_release  = (read_state == READ_WAIT) && out_valid && out_ready && beat_last;

  logic [255:0] staging_low_data;
  logic [255:0] staging_high_data;
  logic [255:0] staging_data;
  logic         fetch_high;

  always_ff @(posedge clk) begin
    fetch_high <= read_high;
  end

  assign staging_data = fetch_high ? staging_high_data : staging_low_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_state    <= READ_IDLE;
      beat_token    <= 1'b0;
      beat_half     <= 1'b0;
      beat_position <= 4'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            read_state <= READ_DESCRIPTOR;
          end
        end

        READ_DESCRIPTOR: begin
          read_state    <= READ_BEAT;
          beat_token    <= 1'b0;
          beat_half     <= 1'b0;
          beat_position <= 4'd0;
        end

        READ_BEAT: begin
          if (read_issue) begin
            beat_position <= beat_position + 4'd1;
            if (beat_position == 4'd15) begin
              read_state <= READ_WAIT;
            end
          end
        end

        READ_WAIT: begin
          if (out_valid && out_ready) begin
            if (beat_last) begin
              read_state <= READ_IDLE;
            end else begin
              read_state <= READ_BEAT;
              beat_token <= beat_token ^ beat_half;
              beat_half  <= !beat_half;
            end
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DESCRIPTOR) begin
      descriptor <= staging_data[DESCRIPTOR_BITS-1:0];
    end
  end

  // ==========================================================================
  // Staging SRAMs
  // ==========================================================================
  logic         read_any;
  logic         staging_low_enable;
  logic         staging_high_enable;
  logic [5:0]   staging_low_address;
  logic [5:0]   staging_high_address;
  logic [255:0] staging_low_write_data;
  logic [255:0] staging_high_write_data;

  assign read_any            = read_start || read_issue;
  assign staging_low_enable  = write_low || (read_any && !read_high);
  assign staging_high_enable = write_high || (read_any && read_high);

  always_comb begin
    staging_low_address = read_address;
    if (result_write_low) begin
      staging_low_address = result_address;
    end else if (descriptor_write_low) begin
      staging_low_address = descriptor_address;
    end
  end

  always_comb begin
    staging_high_address = read_address;
    if (result_write_high) begin
      staging_high_address = result_address;
    end else if (descriptor_write_high) begin
      staging_high_address = descriptor_address;
    end
  end

  // Above the descriptor bits a descriptor word carries whatever the
  // capture register holds
  always_comb begin
    staging_low_write_data  = capture_data;
    staging_high_write_data = capture_data;
    if (!result_write_low) begin
      staging_low_write_data[DESCRIPTOR_BITS-1:0] = descriptor_word;
    end
    if (!result_write_high) begin
      staging_high_write_data[DESCRIPTOR_BITS-1:0] = descriptor_word;
    end
  end

  mme_sram_64x256 u_staging_low (
    .clk   (clk),
    .ce    (staging_low_enable),
    .we    (write_low),
    .addr  (staging_low_address),
    .wdata (staging_low_write_data),
    .rdata (staging_low_data)
  );

  mme_sram_64x256 u_staging_high (
    .clk   (clk),
    .ce    (staging_high_enable),
    .we    (write_high),
    .addr  (staging_high_address),
    .wdata (staging_high_write_data),
    .rdata (staging_high_data)
  );

  // ==========================================================================
  // Scaling pipeline
  // ==========================================================================

  // Read data is good only in the cycle after the read, so the chosen value
  // is registered there together with its gate.
  logic        fetch_valid;
  logic [3:0]  fetch_position;
  logic        value_valid;
  logic [3:0]  value_position;
  logic [31:0] value;
  logic [15:0] value_gate;
  logic [3:1]  scale_valid;
  logic [3:0]  scale_position [3:1];
  logic [15:0] product;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch_valid <= 1'b0;
      value_valid <= 1'b0;
      scale_valid <= 3'd0;
    end else begin
      fetch_valid <= read_issue;
      value_valid <= fetch_valid;
      scale_valid <= {scale_valid[2:1], value_valid};
    end
  end

  always_ff @(posedge clk) begin
    fetch_position    <= beat_position;
    value_position    <= fetch_position;
    scale_position[1] <= value_position;
    scale_position[2] <= scale_position[1];
    scale_position[3] <= scale_position[2];
  end

  // Value and scaler registers clock only while a beat is being built
  logic pipeline_clk;
  logic pipeline_enable;

  assign pipeline_enable = fetch_valid || value_valid || (scale_valid[2:1] != 2'd0);

  mme_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .force_open (core_rst),
    .scan_en    (scan_en),
    .gclk       (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    value      <= staging_data[32*{beat_half, fetch_position[3:2]} +: 32];
    value_gate <= beat_token ? descriptor.gate_b : descriptor.gate_a;
  end

  mme_bf16_scale u_scale (
    .clk     (pipeline_clk),
    .value   (value),
    .gate    (value_gate),
    .product (product)
  );

  // ==========================================================================
  // Result stream
  // ==========================================================================
  logic beat_done;

  assign beat_done = scale_valid[3] && (scale_position[3] == 4'd15);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else if (beat_done) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // One enable per result slot, written out with constant selects because a
  // variable part-select on the left is misread by the mutant simulation
  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (scale_valid[3] && (scale_position[3] == 4'(position))) begin
        out_data[16*position +: 16] <= product;
      end
    end
  end

  // Tag: [0] half, [8:1] token, [9] slot, [17:10] block, [23:18] expert
  always_ff @(posedge clk) begin
    if (beat_done) begin
      out_tag[0]     <= beat_half;
      out_tag[8:1]   <= beat_token ? descriptor.token_b : descriptor.token_a;
      out_tag[9]     <= beat_token ? descriptor.slot_b : descriptor.slot_a;
      out_tag[17:10] <= descriptor.block;
      out_tag[23:18] <= descriptor.expert;
    end
  end

endmodule
