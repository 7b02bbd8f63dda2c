// ============================================================================
// mme_lane.sv : one decode lane, codebook lookup to FP32 accumulate
// ============================================================================
module mme_lane (
  input  logic                  clk,
  input  logic [1:0]            book_write,
  input  logic [7:0]            book_write_address,
  input  logic [31:0]           book_write_data,
  input  logic                  book_read,
  input  logic                  book_read_half,
  input  logic [7:0]            code,
  input  logic                  weight_half,
  input  logic [63:0]           activations,
  input  logic                  accumulate_valid,
  input  logic                  accumulate_parity,
  input  logic                  accumulate_first,
  output logic [1:0][1:0][31:0] partial
);

  // ==========================================================================
  // Codebook memories
  // ==========================================================================
  // A load takes the port over a read in the same cycle. Loads reach a half
  // only after its free pulse, so the two never meet in the half being read.
  logic [1:0][31:0] book_data;

  for (genvar h = 0; h < 2; h++) begin : books
    logic       read_enable;
    logic [7:0] address;

    assign read_enable = book_read & (book_read_half == 1'(h));
    assign address     = book_write[h] ? book_write_address : code;

    mme_sram_256x32 u_book (
      .clk   (clk),
      .ce    (read_enable | book_write[h]),
      .we    (book_write[h]),
      .addr  (address),
      .wdata (book_write_data),
      .rdata (book_data[h])
    );
  end

  // Weight register (C2) and operand register (S5)
  logic [31:0] weight;
  logic [63:0] operand;

  always_ff @(posedge clk) begin
    weight  <= weight_half ? book_data[1] : book_data[0];
    operand <= activations;
  end

  // ==========================================================================
  // Accumulate control
  // ==========================================================================
  // Local copies of the step control for the two accumulate stages keep the
  // fan-out of the operand select inside the lane.
  logic [1:0] operand_select;
  logic       write_valid;
  logic       write_parity;
  logic [1:0] write_enable;

  always_ff @(posedge clk) begin
    operand_select <= {accumulate_valid & ~accumulate_first & accumulate_parity,
                       accumulate_valid & ~accumulate_first & ~accumulate_parity};
    write_valid    <= accumulate_valid;
    write_parity   <= accumulate_parity;
    write_enable   <= {write_valid & write_parity, write_valid & ~write_parity};
  end

  // ==========================================================================
  // Token datapaths, A from activation bits [31:0] and B from [63:32]
  // ==========================================================================
  for (genvar t = 0; t < 2; t++) begin : tokens

    // Products (C3)
    logic [3:0]      product_nan;
    logic [3:0][8:0] product_significand;
    logic [3:0][4:0] product_shift;

    for (genvar j = 0; j < 4; j++) begin : products
      mme_fp8_mul u_mul (
        .activation          (operand[32*t+8*j +: 8]),
        .weight              (weight[8*j +: 8]),
        .product_nan         (product_nan[j]),
        .product_significand (product_significand[j]),
        .product_shift       (product_shift[j])
      );
    end

    logic            product_nan_q;
    logic [3:0][8:0] product_significand_q;
    logic [3:0][4:0] product_shift_q;

    always_ff @(posedge clk) begin
      product_nan_q         <= |product_nan;
      product_significand_q <= product_significand;
      product_shift_q       <= product_shift;
    end

    // Exact sum (C4), carry-save register inside
    logic [38:0] sum;
    logic [38:0] sum_q;
    logic        carry_save_nan_q;
    logic        sum_nan_q;

    mme_sum4 u_sum (
      .clk              (clk),
      .term_significand (product_significand_q),
      .term_shift       (product_shift_q),
      .sum              (sum)
    );

    always_ff @(posedge clk) begin
      carry_save_nan_q <= product_nan_q;
      sum_q            <= sum;
      sum_nan_q        <= carry_save_nan_q;
    end

    // Rounding to FP32 (C5)
    logic [31:0] value;
    logic [31:0] value_q;

    mme_fp32_round u_round (
      .clk     (clk),
      .sum     (sum_q),
      .sum_nan (sum_nan_q),
      .result  (value)
    );

    always_ff @(posedge clk) begin
      value_q <= value;
    end

    // Accumulate (C6, C7). Steps 0 and 1 add +0, which returns every
    // value the rounding stage can give (+0, normals, the canonical NaN)
    // unchanged, so the first step of each parity loads its partial sum.
    logic [31:0] addend;
    logic [31:0] total;

    assign addend = ({32{operand_select[0]}} & partial[t][0])
                  | ({32{operand_select[1]}} & partial[t][1]);

    mme_fp32_add u_add (
      .clk (clk),
      .a   (value_q),
      .b   (addend),
      .sum (total)
    );

    always_ff @(posedge clk) begin
      if (write_enable[0]) begin
        partial[t][0] <= total;
      end
      if (write_enable[1]) begin
        partial[t][1] <= total;
      end
    end

  end

endmodule
