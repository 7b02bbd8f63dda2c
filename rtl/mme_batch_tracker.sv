// ============================================================================
// mme_batch_tracker.sv : batch completion from the final result beat
// ============================================================================
module mme_batch_tracker (
  input  logic        clk,
  input  logic        core_rst,

  // final tag of each batch with results, without the half bit
  input  logic        push,
  input  logic [22:0] push_tag,
  input  logic        empty_batch,
  output logic        full,
  output logic        open,

  // result beat taken at the pin
  input  logic        result_taken,
  input  logic [23:0] result_tag,

  output logic        batch_done
);

  // Four entries let short batches start while the result port still holds
  // back earlier ones.
  logic [22:0] entry [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        head_done;
  logic        done_owed;

  assign head_done  = (count != 3'd0)
                   && result_taken
                   && result_tag[0]
                   && (result_tag[23:1] == entry[head]);
  assign count_next = count + {2'd0, push} - {2'd0, head_done};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      count      <= 3'd0;
      full       <= 1'b0;
      open       <= 1'b0;
      batch_done <= 1'b0;
      done_owed  <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (head_done) begin
        head <= head + 2'd1;
      end
      count      <= count_next;
      full       <= (count_next == 3'd4);
      open       <= (count_next != 3'd0);
      // An empty batch completing with a final beat is counted a cycle late
      batch_done <= head_done || empty_batch || done_owed;
      done_owed  <= (head_done && empty_batch) || (done_owed && (head_done || empty_batch));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_tag;
    end
  end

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

  // No entry overrun
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    push |-> (count != 3'd4));

endmodule
