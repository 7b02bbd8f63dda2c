// ============================================================================
// mme_tile.sv : hardened tile of LANES decode lanes
// ============================================================================
module mme_tile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bcast_valid,
  input  logic [9:0]   bcast_step,
  input  logic         bcast_code_sel,
  input  logic         bcast_book_sel,
  input  logic         bcast_code_release,
  input  logic         bcast_book_release,
  input  logic [63:0]  bcast_data,
  input  logic         load_valid,
  input  logic         load_kind,
  input  logic         load_sel,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,
  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic         result_code_free,
  output logic         result_book_free
);

  // Chains are stitched in the layout
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Pin registers (S4)
  // ==========================================================================
  // The reset pin is driven by a station register in this clock domain, so
  // one register at the pin is enough and no synchronizer is needed.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Step control
  logic       step_valid;
  logic [9:0] step_index;
  logic       step_code_half;
  logic       step_book_half;
  logic       step_code_release;
  logic       step_book_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_index        <= bcast_step;
    step_code_half    <= bcast_code_sel;
    step_book_half    <= bcast_book_sel;
    step_code_release <= bcast_code_release;
    step_book_release <= bcast_book_release;
  end

  // Activations, three cycles behind the control of their step
  logic [63:0] activations;

  always_ff @(posedge clk) begin
    activations <= bcast_data;
  end

  // Load word
  logic         load_write;
  logic         load_code;
  logic         load_half;
  logic [7:0]   load_address;
  logic [127:0] load_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_write <= 1'b0;
    end else begin
      load_write <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_code    <= load_kind;
    load_half    <= load_sel;
    load_address <= load_addr;
    load_word    <= load_data;
  end

  // ==========================================================================
  // Step pipeline
  // ==========================================================================
  // Index n of each pipe holds the step n cycles after its pin register.
  // Only the valid bits and the code position are reset, the position so
  // that the codebook address is known before the first step. A lane
  // registers its rounded sum at stage 9 with the accumulate control of
  // stage 8, and writes the partial sum at stage 11 together with row_done.
  localparam int ACCUMULATE_STAGE = 8;
  localparam int WRITE_STAGE      = 10;

  logic                      step_first;
  logic                      step_last;
  logic                      code_read;
  logic [WRITE_STAGE:1]      valid_pipe;
  logic [ACCUMULATE_STAGE:1] parity_pipe;
  logic [ACCUMULATE_STAGE:1] first_pipe;
  logic [WRITE_STAGE:1]      last_pipe;
  logic [3:1]                book_half_pipe;
  logic [1:0]                position_pipe [2:1];
  logic                      code_half_read;
  logic                      code_word_load;
  logic                      row_done;

  assign step_first = step_index[9:1] == 9'd0;
  assign step_last  = step_index == 10'd1023;
  assign code_read  = step_valid & (step_index[1:0] == 2'd0);

  // Reset pipes
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe       <= '0;
      row_done         <= 1'b0;
      position_pipe[1] <= 2'd0;
      position_pipe[2] <= 2'd0;
    end else begin
      valid_pipe       <= {valid_pipe[WRITE_STAGE-1:1], step_valid};
      row_done         <= valid_pipe[WRITE_STAGE] & last_pipe[WRITE_STAGE];
      position_pipe[1] <= step_index[1:0];
      position_pipe[2] <= position_pipe[1];
    end
  end

  // Data pipes
  always_ff @(posedge clk) begin
    parity_pipe    <= {parity_pipe[ACCUMULATE_STAGE-1:1], step_index[0]};
    first_pipe     <= {first_pipe[ACCUMULATE_STAGE-1:1], step_first};
    last_pipe      <= {last_pipe[WRITE_STAGE-1:1], step_last};
    book_half_pipe <= {book_half_pipe[2:1], step_book_half};
    code_half_read <= step_code_half;
    code_word_load <= code_read;
  end

  // ==========================================================================
  // Code buffers
  // ==========================================================================
  // Lane slots at or above LANES are written as zero.
  logic [127:0]      code_write_data;
  logic [1:0][127:0] code_data;

  for (genvar j = 0; j < 4; j++) begin : code_steps
    for (genvar l = 0; l < 4; l++) begin : code_lanes
      if (l < LANES) begin : used
        assign code_write_data[32*j+8*l +: 8] = load_word[32*j+8*l +: 8];
      end else begin : unused
        assign code_write_data[32*j+8*l +: 8] = 8'd0;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : code_buffers
    logic       write_enable;
    logic       read_enable;
    logic [7:0] address;

    assign write_enable = load_write & load_code & (load_half == 1'(h));
    assign read_enable  = code_read & (step_code_half == 1'(h));
    assign address      = write_enable ? load_address : step_index[9:2];

    mme_sram_256x128 u_codes (
      .clk   (clk),
      .ce    (read_enable | write_enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (code_write_data),
      .rdata (code_data[h])
    );
  end

  // Code word register, loaded once every four steps
  logic         code_word_clock;
  logic [127:0] code_word;

  mme_clock_gate u_code_word_gate (
    .clk        (clk),
    .enable     (code_word_load),
    .force_open (reset),
    .scan_en    (scan_en),
    .gclk       (code_word_clock)
  );

  always_ff @(posedge code_word_clock) begin
    code_word <= code_half_read ? code_data[1] : code_data[0];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [1:0]                       book_write;
  logic [LANES-1:0][1:0][1:0][31:0] partial;

  assign book_write[0] = load_write & ~load_code & ~load_half;
  assign book_write[1] = load_write & ~load_code & load_half;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [7:0] code;

    // Byte 4j + l of the code word is the code of lane l at step 4w + j
    always_comb begin
      case (position_pipe[2])
        2'd0:    code = code_word[8*l +: 8];
        2'd1:    code = code_word[32+8*l +: 8];
        2'd2:    code = code_word[64+8*l +: 8];
        default: code = code_word[96+8*l +: 8];
      endcase
    end

    mme_lane u_lane (
      .clk                (clk),
      .book_write         (book_write),
      .book_write_address (load_address),
      .book_write_data    (load_word[32*l +: 32]),
      .book_read          (valid_pipe[2]),
      .book_read_half     (book_half_pipe[2]),
      .code               (code),
      .weight_half        (book_half_pipe[3]),
      .activations        (activations),
      .accumulate_valid   (valid_pipe[ACCUMULATE_STAGE]),
      .accumulate_parity  (parity_pipe[ACCUMULATE_STAGE]),
      .accumulate_first   (first_pipe[ACCUMULATE_STAGE]),
      .partial            (partial[l])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  mme_tile_results #(
    .LANES (LANES)
  ) u_results (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .row_done     (row_done),
    .partial      (partial),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // ==========================================================================
  // Release pulses
  // ==========================================================================
  // A code half is last read by step 1020 of its last row, a codebook half
  // by step 1023. Each pulse leaves the cycle after that read.
  logic       code_free;
  logic [3:1] book_free_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      code_free        <= 1'b0;
      book_free_pipe   <= '0;
      result_code_free <= 1'b0;
      result_book_free <= 1'b0;
    end else begin
      code_free        <= step_valid & (step_index == 10'd1020) & step_code_release;
      book_free_pipe   <= {book_free_pipe[2:1], step_valid & step_last & step_book_release};
      result_code_free <= code_free;
      result_book_free <= book_free_pipe[3];
    end
  end

endmodule
