// ============================================================================
// mme_weight_dist.sv : weight beat check and load routing
// ============================================================================
module mme_weight_dist (
  input  logic         clk,
  input  logic         core_rst,
  input  logic [1:0]   epoch,

  // weight beats, always accepted
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_kind,
  input  logic [5:0]   beat_expert,
  input  logic [7:0]   beat_block,
  input  logic [1:0]   beat_epoch,

  // weight requests as they transfer at the gather port
  input  logic         request_push,
  input  logic         request_kind,
  input  logic [5:0]   request_expert,
  input  logic [7:0]   request_block,
  output logic         complete,
  output logic         complete_kind,
  output logic         complete_half,
  input  logic [1:0]   code_loading,
  input  logic [1:0]   book_loading,

  // toward the load trunk
  output logic         load_valid,
  output logic [1:0]   load_row,
  output logic         load_kind,
  output logic         load_sel,
  output logic [7:0]   load_addr,
  output logic [255:0] load_data,

  output logic         err_weight_set
);

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // Four entries cover both code halves and both codebook halves, since a
  // request is only made for a free half. A request is outstanding from the
  // cycle after it transfers at the gather port, so a beat that comes while
  // it waits there is dropped and flagged.
  logic [15:0]  queue [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_pop;

  logic         head_kind;
  logic [5:0]   head_expert;
  logic [7:0]   head_block;
  logic         head_half;
  logic         head_valid;

  assign head_valid  = (queue_count != 3'd0);
  assign head_kind   = queue[queue_head][15];
  assign head_expert = queue[queue_head][14:9];
  assign head_block  = queue[queue_head][8:1];
  assign head_half   = queue[queue_head][0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (request_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, request_push} - {2'd0, queue_pop};
    end
  end

  // The sequencer gives code and codebook requests their halves in turn,
  // and requests transfer in that order.
  logic         code_half;
  logic         book_half;
  logic         request_half;

  assign request_half = request_kind ? code_half : book_half;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      code_half <= 1'b0;
      book_half <= 1'b0;
    end else if (request_push) begin
      if (request_kind) begin
        code_half <= !code_half;
      end else begin
        book_half <= !book_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      queue[queue_tail] <= {request_kind, request_expert, request_block, request_half};
    end
  end

  // ==========================================================================
  // Beat check
  // ==========================================================================

  // A current beat with no request outstanding is dropped and flagged
  logic         beat_current;
  logic         beat_taken;
  logic         beat_mismatch;
  logic [9:0]   beat_index;

  assign beat_current  = beat_valid && (beat_epoch == epoch);
  assign beat_taken    = beat_current && head_valid;
  assign beat_mismatch = (beat_kind != head_kind)
                      || (beat_expert != head_expert)
                      || (beat_block != head_block);
  assign queue_pop     = beat_taken && (beat_index == 10'd1023);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_index     <= 10'd0;
      load_valid     <= 1'b0;
      complete       <= 1'b0;
      err_weight_set <= 1'b0;
    end else begin
      if (beat_taken) begin
        beat_index <= beat_index + 10'd1;
      end
      load_valid     <= beat_taken;
      complete       <= queue_pop;
      err_weight_set <= beat_current && (!head_valid || beat_mismatch);
    end
  end

  // Beat i goes to row i/256 at word i%256
  always_ff @(posedge clk) begin
    load_row      <= beat_index[9:8];
    load_addr     <= beat_index[7:0];
    load_kind     <= head_kind;
    load_sel      <= head_half;
    load_data     <= beat_data;
    complete_kind <= head_kind;
    complete_half <= head_half;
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

  // No queue overrun
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    request_push |-> (queue_count != 3'd4));

  // No load into a half in use
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    beat_taken |-> (head_kind ? code_loading[head_half] : book_loading[head_half]));

endmodule
