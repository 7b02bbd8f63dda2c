// ============================================================================
// mme_tb.sv : self-checking top-level testbench of the engine
// ============================================================================
`timescale 1ns / 1ps

module mme_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int ACT_BEATS      = 128;
  localparam int WEIGHT_BEATS   = 1024;
  localparam int STEPS          = 1024;

  localparam logic [1:0] KIND_TOKEN    = 2'd0;
  localparam logic [1:0] KIND_CODEBOOK = 2'd1;
  localparam logic [1:0] KIND_CODES    = 2'd2;

  localparam logic [7:0] FLAVOR_NORMAL  = 8'd0;
  localparam logic [7:0] FLAVOR_SPECIAL = 8'd1;
  localparam logic [7:0] FLAVOR_CANCEL  = 8'd2;
  localparam logic [7:0] FLAVOR_TIES    = 8'd3;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES   = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h4D4D_4531;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_ERR_DUP    = 8;
  localparam int STATUS_ERR_EXPERT = 9;
  localparam int STATUS_ERR_WEIGHT = 10;
  localparam int STATUS_CORE_RESET = 31;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int  MAX_BATCHES    = 16;
  localparam int  MAX_ROUTES     = 1024;
  localparam int  MAX_GATHERS    = 2048;
  localparam int  MAX_RESULTS    = 2048;
  localparam int  MAX_ERRORS     = 20;
  localparam int  IDLE_LIMIT     = 60000;
  localparam real RESET_NS       = 80.0;

  // clk cycles
  localparam int  RESET_GRACE    = 4;
  localparam int  RELEASE_QUIET  = 10;

  // apb_clk cycles
  localparam int  APB_GRACE      = 3;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  CROSSING_WAITS = 6;
  localparam int  CONFIG_SETTLE  = 12;
  localparam int  STATUS_SETTLE  = 4;
  localparam int  CORE_START     = 12;
  localparam real APB_PERIOD_NS  = 10.0;

  // reset sweeps span a crossing access and its handshake, in clk cycles
  localparam int  SWEEP_SPAN     = 112;

  localparam int     MIN_OCCUPANCY        = 990;
  localparam longint MACS_PER_TOKEN_BLOCK = 131072;
  localparam int     MEMORY_LATENCY       = 2;
  localparam int     ENGINE_RELOAD        = 64;

  localparam int PORT_ROUTE  = 0;
  localparam int PORT_GATHER = 1;
  localparam int PORT_ACT    = 2;
  localparam int PORT_WEIGHT = 3;
  localparam int PORT_RESULT = 4;

  // generators of answer delays, stray beats and test timing
  localparam int DRAW_ANSWER = 5;
  localparam int DRAW_STRAY  = 6;
  localparam int DRAW_TIMING = 7;
  localparam int GENERATORS  = 8;

  // ==========================================================================
  // Pending gather request
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  token;
    logic [5:0]  expert;
    logic [7:0]  block;
    logic [1:0]  epoch;
    logic [31:0] seed;
    logic [7:0]  flavor;
    longint      due;
  } request_t;

  // ==========================================================================
  // Shared hash
  // ==========================================================================
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] raw_beat(input logic [31:0] seed, input logic [1:0] kind,
                                            input logic [31:0] index, input int beat);
    logic [31:0]  key;
    logic [255:0] data;
    key = mix32(seed ^ {2'b00, kind, 28'd0});
    key = mix32(key ^ index);
    key = mix32(key ^ 32'(beat));
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = mix32(key ^ 32'(w));
    end
    return data;
  endfunction

  function automatic logic [7:0] no_nan(input logic [7:0] value);
    return (value[6:0] == 7'h7F) ? (value ^ 8'h01) : value;
  endfunction

  // ==========================================================================
  // Beats of each kind
  // ==========================================================================
  function automatic logic [255:0] act_beat(input logic [31:0] seed, input logic [7:0] flavor,
                                            input logic [7:0] token, input int beat);
    logic [255:0] data;
    logic [7:0]   value;
    if (flavor == FLAVOR_TIES) begin
      return ties_act_beat(seed, token, beat);
    end

    // the cancel flavour repeats beats 0 to 63 negated
    data = raw_beat(seed, KIND_TOKEN, 32'(token), flavor == FLAVOR_CANCEL ? beat % 64 : beat);
    for (int i = 0; i < 32; i++) begin
      value = data[8*i +: 8];
      if (flavor == FLAVOR_SPECIAL) begin
        case (token[1:0])
          2'd0:    value = value & 8'h80;
          2'd1:    value = value & 8'h87;
          2'd2:    value = value;
          default: value = no_nan(value);
        endcase
      end else if (flavor == FLAVOR_CANCEL && beat >= 64) begin
        value = no_nan(value) ^ 8'h80;
      end else begin
        value = no_nan(value);
      end
      data[8*i +: 8] = value;
    end
    return data;
  endfunction

  // Ties flavour: 4, 1, 2^-9 and 2^-9 or 0 at positions 0, 4, 12 and 13
  function automatic logic [255:0] ties_act_beat(input logic [31:0] seed, input logic [7:0] token,
                                                 input int beat);
    logic [255:0] raw;
    logic [255:0] data;
    logic [7:0]   sign;
    data = '0;
    if (beat == 0) begin
      raw  = raw_beat(seed, KIND_TOKEN, 32'(token), 0);
      sign = {raw[7], 7'd0};
      data[7:0]     = 8'h48 | sign;
      data[39:32]   = 8'h38 | sign;
      data[103:96]  = 8'h01 | sign;
      data[111:104] = raw[8] ? (8'h01 | sign) : 8'h00;
    end
    return data;
  endfunction

  function automatic logic [255:0] codebook_beat(input logic [31:0] seed, input logic [7:0] flavor,
                                                 input logic [5:0] expert, input int beat);
    logic [255:0] raw;
    logic [255:0] data;
    logic [7:0]   entry;
    raw   = raw_beat(seed, KIND_CODEBOOK, 32'(expert), beat);
    data  = raw;
    entry = beat[7:0];
    for (int i = 0; i < 32; i++) begin
      if (flavor == FLAVOR_SPECIAL && entry < 8'd16) begin
        data[8*i +: 8] = data[8*i +: 8] & 8'h87;
      end else begin
        data[8*i +: 8] = no_nan(data[8*i +: 8]);
      end
    end

    // ties flavour: first weight 256, -2 or small and negative by entry range
    if (flavor == FLAVOR_TIES) begin
      for (int i = 0; i < 32; i += 4) begin
        if (entry < 8'd64) begin
          data[8*i +: 8] = 8'h78;
        end else if (entry < 8'd128) begin
          data[8*i +: 8] = 8'hC0;
        end else begin
          data[8*i +: 8]     = 8'h88 | (raw[8*i +: 8] & 8'h07);
          data[8*i + 8 +: 8] = 8'h80 | (raw[8*i + 8 +: 8] & 8'h07);
        end
      end
    end

    // NaN weight for the first input position of entry 255
    if (flavor == FLAVOR_SPECIAL && entry == 8'd255) begin
      for (int i = 0; i < 32; i += 4) begin
        data[8*i +: 8] = 8'h7F;
      end
    end
    return data;
  endfunction

  function automatic logic [255:0] code_beat(input logic [31:0] seed, input logic [7:0] flavor,
                                             input logic [5:0] expert, input logic [7:0] block,
                                             input int beat);
    logic [255:0] data;
    int           source;

    // the cancel flavour repeats code words 0 to 127 of each tile row
    source = (flavor == FLAVOR_CANCEL && beat[7]) ? beat - 128 : beat;
    data   = raw_beat(seed, KIND_CODES, {18'd0, expert, block}, source);

    // ties flavour: entry range by step within the code word
    if (flavor == FLAVOR_TIES) begin
      for (int i = 0; i < 32; i++) begin
        case (i[3:2])
          2'd0:    data[8*i +: 8] = data[8*i +: 8] & 8'h3F;
          2'd1:    data[8*i +: 8] = 8'h40 | (data[8*i +: 8] & 8'h3F);
          2'd3:    data[8*i +: 8] = 8'h80 | (data[8*i +: 8] & 8'h7F);
          default: ;
        endcase
      end
    end

    if (flavor == FLAVOR_SPECIAL) begin
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = 8'(data[8*i +: 8] % 8'd255);
      end

      // entry 255 only at step 0 of lane 0 in block 0
      if (block == 8'd0 && beat[7:0] == 8'd0) begin
        data[7:0]     = 8'd255;
        data[135:128] = 8'd255;
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  real  period_ns;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Offset so that the two clocks seldom share an edge
  initial begin : bus_clock
    #1.234;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic         rst_n     = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         route_valid = 1'b0;
  logic         route_ready;
  logic [63:0]  route_data  = '0;
  logic         route_last  = 1'b0;

  logic         gather_valid;
  logic         gather_ready = 1'b0;
  logic [31:0]  gather_data;

  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [255:0] act_data  = '0;
  logic [1:0]   act_epoch = '0;

  logic         weight_valid  = 1'b0;
  logic         weight_ready;
  logic [255:0] weight_data   = '0;
  logic         weight_kind   = 1'b0;
  logic [5:0]   weight_expert = '0;
  logic [7:0]   weight_block  = '0;
  logic [1:0]   weight_epoch  = '0;

  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [255:0] result_data;
  logic [23:0]  result_tag;

  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [11:0]  apb_addr   = '0;
  logic [31:0]  apb_wdata  = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  mme_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .route_valid   (route_valid),
    .route_ready   (route_ready),
    .route_data    (route_data),
    .route_last    (route_last),
    .gather_valid  (gather_valid),
    .gather_ready  (gather_ready),
    .gather_data   (gather_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_epoch     (act_epoch),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .weight_data   (weight_data),
    .weight_kind   (weight_kind),
    .weight_expert (weight_expert),
    .weight_block  (weight_block),
    .weight_epoch  (weight_epoch),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_tag    (result_tag),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  run_tests;
  string  test_name;
  int     run_seed;
  longint cycle         = 0;
  longint last_activity = 0;
  longint start_cycle   = 0;
  int     error_count   = 0;
  logic   powered       = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test=%s", error_count, run_tests);
    end
    $finish;
  endtask

  // Separate generator per port keeps the traffic of one port independent
  // of how often the others draw.
  logic [31:0] random_state [GENERATORS];

  function automatic logic chance(int port, int percent);
    random_state[port] = mix32(random_state[port] + 32'h9E37_79B9);
    return int'(random_state[port] % 32'd100) < percent;
  endfunction

  // A number from 0 to span - 1
  function automatic int draw(int generator, int span);
    random_state[generator] = mix32(random_state[generator] + 32'h9E37_79B9);
    return int'(random_state[generator] % 32'(span));
  endfunction

  function automatic logic [255:0] random_beat(int generator);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      random_state[generator] = mix32(random_state[generator] + 32'h9E37_79B9);
      data[32*w +: 32] = random_state[generator];
    end
    return data;
  endfunction

  // port behaviour
  int   route_gap_percent    = 0;
  int   gather_stall_percent = 0;
  int   act_gap_percent      = 0;
  int   weight_gap_percent   = 0;
  int   result_stall_percent = 0;
  logic result_hold          = 1'b0;

  // beats let through a held port, one of them aimed at an empty batch
  int     result_credit      = 0;
  logic   empty_aim          = 1'b0;
  int     empty_lead         = 0;
  int     empty_countdown    = -1;
  longint empty_record_cycle = 0;

  // one corrupted weight beat
  logic inject_enable  = 1'b0;
  int   inject_request = 0;
  int   inject_beat    = 0;

  // gather port held not ready
  logic gather_hold = 1'b0;

  // Timed answers: the first beat of a request is offered a gap of
  // answer_gap_min to answer_gap_max cycles after the request transfers and
  // transfers one cycle later, and the rest follow one a cycle, each answer
  // after the one before it on its port. Without timing a request is
  // answered as soon as its port is free.
  logic   answer_timed   = 1'b0;
  int     answer_gap_min = 0;
  int     answer_gap_max = 0;
  longint memory_clock   = 0;

  // single beats of the current epoch that answer no request
  logic stray_act_owed    = 1'b0;
  logic stray_weight_owed = 1'b0;
  logic act_stray_on      = 1'b0;
  logic weight_stray_on   = 1'b0;
  int   strays_sent       = 0;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [127:0] batch_words  [MAX_BATCHES];
  logic [64:0]  route_words  [MAX_ROUTES];
  logic [31:0]  gather_words [MAX_GATHERS];
  logic [279:0] result_words [MAX_RESULTS];

  int batch_count;
  int route_offset  [MAX_BATCHES];
  int gather_offset [MAX_BATCHES];
  int result_offset [MAX_BATCHES];

  function automatic logic [31:0] batch_seed(int b);       return batch_words[b][31:0];        endfunction
  function automatic logic [7:0]  batch_flavor(int b);     return batch_words[b][39:32];       endfunction
  function automatic logic [7:0]  batch_blocks_m1(int b);  return batch_words[b][47:40];       endfunction
  function automatic int          batch_records(int b);    return int'(batch_words[b][63:48]); endfunction
  function automatic int          batch_gathers(int b);    return int'(batch_words[b][79:64]); endfunction
  function automatic int          batch_results(int b);    return int'(batch_words[b][95:80]); endfunction
  function automatic int          batch_rows(int b);       return int'(batch_words[b][111:96]); endfunction
  function automatic logic        batch_err_dup(int b);    return batch_words[b][112];         endfunction
  function automatic logic        batch_err_expert(int b); return batch_words[b][113];         endfunction

  task automatic load_vectors();
    string prefix;
    prefix = {"tests/cases/", test_name};
    foreach (batch_words[b]) batch_words[b] = '0;
    $readmemh({prefix, ".batches.hex"}, batch_words);
    $readmemh({prefix, ".routes.hex"},  route_words);
    $readmemh({prefix, ".gathers.hex"}, gather_words);
    $readmemh({prefix, ".results.hex"}, result_words);

    batch_count = 0;
    while (batch_count < MAX_BATCHES && batch_words[batch_count][31:0] != 32'd0) begin
      if (batch_count == 0) begin
        route_offset[0]  = 0;
        gather_offset[0] = 0;
        result_offset[0] = 0;
      end else begin
        route_offset[batch_count]  = route_offset[batch_count-1]  + batch_records(batch_count-1);
        gather_offset[batch_count] = gather_offset[batch_count-1] + batch_gathers(batch_count-1);
        result_offset[batch_count] = result_offset[batch_count-1] + batch_results(batch_count-1);
      end
      batch_count++;
    end
    if (batch_count == 0) begin
      fail($sformatf("no vectors for test %s", test_name));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int          route_next   = 0;
  int          route_stop   = 0;
  int          gather_index = 0;
  int          gather_end   = 0;
  int          result_index = 0;
  int          result_end   = 0;
  logic [31:0] data_seed    = 32'd1;
  logic [7:0]  data_flavor  = FLAVOR_NORMAL;

  request_t    act_queue    [$];
  request_t    weight_queue [$];
  int          act_beat_index     = 0;
  int          weight_beat_index  = 0;
  int          weight_request_count = 0;

  logic [1:0]  epoch_expected = 2'd1;
  logic        flush_owed     = 1'b0;

  // Set by reset_edge: the memory side delivers beats until the readies
  // fall and drops every owed beat from then on
  logic        drop_at_ready  = 1'b0;

  longint      result_cycle [MAX_RESULTS];
  longint      first_result_cycle;
  longint      last_result_cycle;
  logic        result_started = 1'b0;

  // ==========================================================================
  // Route records
  // ==========================================================================
  always @(posedge clk) begin
    if (route_valid && route_ready) begin
      route_next++;
      last_activity = cycle;
    end
    if (route_next >= route_stop) begin
      route_valid <= 1'b0;
    end else if (!route_valid || route_ready) begin
      if (chance(PORT_ROUTE, route_gap_percent)) begin
        route_valid <= 1'b0;
      end else begin
        route_valid <= 1'b1;
        route_data  <= route_words[route_next][63:0];
        route_last  <= route_words[route_next][64];
      end
    end
  end

  // ==========================================================================
  // Gather requests
  // ==========================================================================
  task automatic check_gather(input logic [31:0] word);
    logic [31:0] expected;
    if (word[23:22] != epoch_expected) begin
      fail($sformatf("gather request %0d: epoch %0d, expected %0d", gather_index, word[23:22], epoch_expected));
    end
    if (gather_index >= gather_end) begin
      fail($sformatf("gather request %0d: %08h beyond the %0d expected", gather_index, word, gather_end));
      return;
    end

    // every field but the epoch, unused ones zero
    expected = gather_words[gather_index];
    if ({word[31:24], word[21:0]} != {expected[31:24], expected[21:0]}) begin
      fail($sformatf("gather request %0d: %08h (kind %0d token %0d expert %0d block %0d), expected %08h (kind %0d token %0d expert %0d block %0d)",
                     gather_index, word, word[31:30], word[7:0], word[13:8], word[21:14],
                     expected | {8'd0, epoch_expected, 22'd0}, expected[31:30], expected[7:0],
                     expected[13:8], expected[21:14]));
    end
  endtask

  always @(posedge clk) begin
    request_t request;
    // Outputs mean nothing before the first reset has acted
    if (powered && gather_valid === 1'b1 && gather_ready) begin
      check_gather(gather_data);
      request.kind   = gather_data[31:30];
      request.token  = gather_data[7:0];
      request.expert = gather_data[13:8];
      request.block  = gather_data[21:14];
      request.epoch  = gather_data[23:22];
      request.seed   = data_seed;
      request.flavor = data_flavor;
      request.due    = answer_timed ? memory_clock + longint'(answer_gap_min)
                                      + longint'(draw(DRAW_ANSWER, answer_gap_max - answer_gap_min + 1))
                                    : 64'sd0;
      if (request.kind == KIND_TOKEN) begin
        act_queue.push_back(request);
      end else begin
        weight_queue.push_back(request);
      end
      gather_index++;
      last_activity = cycle;
    end
    gather_ready <= !chance(PORT_GATHER, gather_stall_percent) && !gather_hold;
  end

  // read at a rising edge, it gives the count before that edge in every block
  always @(posedge clk) begin
    memory_clock <= memory_clock + 1;
  end

  // ==========================================================================
  // Activation beats
  // ==========================================================================
  always @(posedge clk) begin
    if (flush_owed || (drop_at_ready && !act_ready)) begin
      act_queue.delete();
      act_beat_index = 0;
      act_stray_on   = 1'b0;
      act_valid <= 1'b0;
    end else begin
      if (act_valid && act_ready) begin
        if (act_stray_on) begin
          act_stray_on = 1'b0;
          strays_sent++;
        end else begin
          act_beat_index++;
          if (act_beat_index == ACT_BEATS) begin
            void'(act_queue.pop_front());
            act_beat_index = 0;
          end
        end
        last_activity = cycle;
      end
      if (!act_valid || act_ready) begin
        if (stray_act_owed) begin
          stray_act_owed = 1'b0;
          act_stray_on   = 1'b1;
          act_valid <= 1'b1;
          act_data  <= random_beat(DRAW_STRAY);
          act_epoch <= epoch_expected;
        end else if (act_queue.size() > 0 && (act_beat_index != 0 || memory_clock >= act_queue[0].due)
                     && !chance(PORT_ACT, act_gap_percent)) begin
          act_valid <= 1'b1;
          act_data  <= act_beat(act_queue[0].seed, act_queue[0].flavor, act_queue[0].token, act_beat_index);
          act_epoch <= act_queue[0].epoch;
        end else begin
          act_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Weight beats
  // ==========================================================================
  always @(posedge clk) begin
    request_t head;
    logic     corrupt;
    if (flush_owed || (drop_at_ready && !weight_ready)) begin
      weight_queue.delete();
      weight_beat_index = 0;
      weight_stray_on   = 1'b0;
      weight_valid <= 1'b0;
    end else begin
      if (weight_valid && weight_ready) begin
        if (weight_stray_on) begin
          weight_stray_on = 1'b0;
          strays_sent++;
        end else begin
          weight_beat_index++;
          if (weight_beat_index == WEIGHT_BEATS) begin
            void'(weight_queue.pop_front());
            weight_beat_index = 0;
            weight_request_count++;
          end
        end
        last_activity = cycle;
      end
      if (!weight_valid || weight_ready) begin
        if (stray_weight_owed) begin
          stray_weight_owed = 1'b0;
          weight_stray_on   = 1'b1;
          weight_valid  <= 1'b1;
          weight_kind   <= 1'(draw(DRAW_STRAY, 2));
          weight_expert <= 6'(draw(DRAW_STRAY, 64));
          weight_block  <= 8'(draw(DRAW_STRAY, 256));
          weight_epoch  <= epoch_expected;
          weight_data   <= random_beat(DRAW_STRAY);
        end else if (weight_queue.size() > 0 && (weight_beat_index != 0 || memory_clock >= weight_queue[0].due)
                     && !chance(PORT_WEIGHT, weight_gap_percent)) begin
          head    = weight_queue[0];
          corrupt = inject_enable && weight_request_count == inject_request
                    && weight_beat_index == inject_beat;
          weight_valid  <= 1'b1;
          weight_kind   <= head.kind == KIND_CODES;
          weight_expert <= head.expert ^ {5'd0, corrupt};
          weight_block  <= head.kind == KIND_CODES ? head.block : 8'd0;
          weight_epoch  <= head.epoch;
          if (head.kind == KIND_CODES) begin
            weight_data <= code_beat(head.seed, head.flavor, head.expert, head.block, weight_beat_index);
          end else begin
            weight_data <= codebook_beat(head.seed, head.flavor, head.expert, weight_beat_index);
          end
        end else begin
          weight_valid <= 1'b0;
        end
      end
    end
  end

  // Whether a weight beat transferred at the last edge before weight_ready
  // fell, that is, at the edge at which a core reset took effect
  logic weight_taken_last    = 1'b0;
  logic weight_ready_last    = 1'b0;
  logic weight_taken_at_fall = 1'b0;

  always @(posedge clk) begin
    if (weight_ready_last && !weight_ready) begin
      weight_taken_at_fall = weight_taken_last;
    end
    weight_taken_last = weight_valid && weight_ready;
    weight_ready_last = weight_ready;
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================
  task automatic check_result(input logic [255:0] data, input logic [23:0] tag);
    logic [255:0] expected_data;
    logic [23:0]  expected_tag;
    string        lanes;
    if (result_index >= result_end) begin
      fail($sformatf("result beat %0d: tag %06h beyond the %0d expected", result_index, tag, result_end));
      return;
    end
    expected_data = result_words[result_index][255:0];
    expected_tag  = result_words[result_index][279:256];
    if (tag != expected_tag) begin
      fail($sformatf("result beat %0d: tag %06h (token %0d slot %0d block %0d expert %0d half %0d), expected %06h (token %0d slot %0d block %0d expert %0d half %0d)",
                     result_index, tag, tag[8:1], tag[9], tag[17:10], tag[23:18], tag[0],
                     expected_tag, expected_tag[8:1], expected_tag[9], expected_tag[17:10],
                     expected_tag[23:18], expected_tag[0]));
    end
    if (data != expected_data) begin
      lanes = "";
      for (int j = 0; j < 16; j++) begin
        if (data[16*j +: 16] != expected_data[16*j +: 16]) begin
          lanes = {lanes, $sformatf(" ch%0d %04h/%04h", 16*expected_tag[0] + j,
                                    data[16*j +: 16], expected_data[16*j +: 16])};
        end
      end
      fail($sformatf("result beat %0d (tag %06h) got/expected:%s", result_index, expected_tag, lanes));
    end
  endtask

  always @(posedge clk) begin
    if (powered && result_valid === 1'b1 && result_ready) begin
      check_result(result_data, result_tag);
      if (!result_started) begin
        first_result_cycle = cycle;
        result_started     = 1'b1;
      end
      last_result_cycle = cycle;
      if (result_index < MAX_RESULTS) begin
        result_cycle[result_index] = cycle;
      end
      result_index++;
      if (result_credit > 0) begin
        result_credit--;
      end
      last_activity = cycle;
    end

    // aim from the empty batch's record
    if (empty_aim && route_valid && route_ready && route_last) begin
      empty_aim          = 1'b0;
      empty_countdown    = empty_lead;
      empty_record_cycle = cycle;
    end else if (empty_countdown > 0) begin
      empty_countdown--;
    end
    if (empty_countdown == 0) begin
      result_credit   = 1;
      empty_countdown = -1;
    end
    result_ready <= (!result_hold || result_credit > 0) && !chance(PORT_RESULT, result_stall_percent);
  end

  // ==========================================================================
  // Reset rules and watchdog
  // ==========================================================================
  int   core_low_cycles  = 0;
  int   core_high_cycles = 0;
  int   apb_low_cycles   = 0;
  logic core_reported    = 1'b0;
  logic apb_reported     = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      if (core_low_cycles > 0) begin
        core_reported = 1'b0;
      end
      core_low_cycles = 0;
      core_high_cycles++;
    end

    // quiet from the fourth edge into a core reset until the tiles are out
    if (powered && !core_reported) begin
      if (core_low_cycles > RESET_GRACE || (rst_n && core_high_cycles <= RELEASE_QUIET)) begin
        if (route_ready === 1'b1 || act_ready === 1'b1 || weight_ready === 1'b1) begin
          fail($sformatf("ready high %0d cycles %s core reset (route %b act %b weight %b)",
                         rst_n ? core_high_cycles : core_low_cycles,
                         rst_n ? "after releasing" : "into",
                         route_ready, act_ready, weight_ready));
          core_reported = 1'b1;
        end
      end
      if (core_low_cycles > RESET_GRACE && (gather_valid === 1'b1 || result_valid === 1'b1)) begin
        fail($sformatf("valid high %0d cycles into core reset (gather %b result %b)",
                       core_low_cycles, gather_valid, result_valid));
        core_reported = 1'b1;
      end
    end

    if (cycle - last_activity > longint'(IDLE_LIMIT)) begin
      fail($sformatf("no transfer for %0d cycles (requests %0d/%0d, results %0d/%0d, records %0d/%0d)",
                     IDLE_LIMIT, gather_index, gather_end, result_index, result_end,
                     route_next, route_stop));
      finish_run();
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_cycles++;
    end else begin
      apb_low_cycles = 0;
      apb_reported   = 1'b0;
    end
    if (powered && !apb_reported) begin
      if (apb_low_cycles > APB_GRACE && apb_ready === 1'b1) begin
        fail($sformatf("apb_ready high %0d cycles into APB reset", apb_low_cycles));
        apb_reported = 1'b1;
      end
      if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
        fail($sformatf("apb_ready high outside an access cycle (sel %b enable %b)", apb_sel, apb_enable));
        apb_reported = 1'b1;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  realtime apb_free_time     = 0.0;
  realtime apb_complete_time = 0.0;
  realtime apb_release_time  = 0.0;
  realtime core_release_time = 0.0;

  function automatic int wait_bound(input logic write, input logic [11:0] addr);
    if ((write && addr == ADDR_ERR_CLEAR) || (!write && addr == ADDR_BATCHES)) begin
      return CROSSING_WAITS;
    end
    return 0;
  endfunction

  // The master drives and samples on the falling edge, half a cycle away
  // from the edge on which the engine samples, so no update order between
  // initial blocks and the engine's registers matters. An access that meets
  // an APB reset, or starts while its release is still in the synchronizer,
  // stays pending, and its wait states are not bounded.
  task automatic apb_access(input  logic        write,
                            input  logic [11:0] addr,
                            input  logic [31:0] wdata,
                            input  logic        at_this_edge,
                            output logic [31:0] rdata,
                            output logic        slverr,
                            output int          waits,
                            output logic        timed_out);
    logic met_reset;
    if (!at_this_edge && $realtime != apb_free_time) begin
      @(negedge apb_clk);
    end
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    met_reset  = !apb_rst_n || $realtime < apb_release_time + APB_PERIOD_NS * APB_GRACE;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waits      = 0;
    timed_out  = 1'b0;
    rdata      = '0;
    slverr     = 1'b0;

    forever begin
      met_reset = met_reset || !apb_rst_n;
      if (apb_ready === 1'b1) begin
        rdata  = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      @(negedge apb_clk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h never completes", addr));
        timed_out = 1'b1;
        break;
      end
    end

    if (!timed_out) begin
      if (!met_reset && waits > wait_bound(write, addr)) begin
        fail($sformatf("APB %s %03h took %0d wait states, at most %0d allowed",
                       write ? "write" : "read", addr, waits, wait_bound(write, addr)));
      end
      if ((write || slverr) && rdata != 32'd0) begin
        fail($sformatf("APB %s %03h returned data %08h with slverr %b",
                       write ? "write" : "read", addr, rdata, slverr));
      end
      last_activity = cycle;
    end

    // the access completes on the rising edge between the two falling ones
    @(negedge apb_clk);
    apb_complete_time = $realtime;
    apb_free_time     = $realtime;
    apb_sel           = 1'b0;
    apb_enable        = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    int   waits;
    logic timed_out;
    apb_access(1'b0, addr, 32'd0, 1'b0, rdata, slverr, waits, timed_out);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] mask, input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_read(addr, rdata, slverr);
    if (slverr !== slverr_expected || (rdata & mask) !== (value & mask)) begin
      fail($sformatf("APB read %03h: data %08h slverr %b, expected %08h (mask %08h) slverr %b",
                     addr, rdata, slverr, value, mask, slverr_expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value,
                              input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;
    apb_access(1'b1, addr, value, 1'b0, rdata, slverr, waits, timed_out);
    if (slverr !== slverr_expected) begin
      fail($sformatf("APB write %03h <= %08h: slverr %b, expected %b", addr, value, slverr, slverr_expected));
    end
  endtask

  // ==========================================================================
  // Engine control
  // ==========================================================================
  logic [31:0] ctrl_value   = 32'd0;
  int          batches_done = 0;

  task automatic configure(input logic [7:0] blocks_m1);
    logic [31:0] value;
    value = {16'd0, blocks_m1, 7'd0, 1'b1};
    if (value != ctrl_value) begin
      expect_write(ADDR_CTRL, value, 1'b0);
      ctrl_value = value;
      repeat (CONFIG_SETTLE) @(negedge apb_clk);
    end
  endtask

  task automatic settle_status();
    repeat (STATUS_SETTLE) @(negedge apb_clk);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value);
    expect_read(ADDR_STATUS, value, mask, 1'b0);
  endtask

  // An ERR_CLEAR write completes only once the flags read clear.
  task automatic check_errors(input logic err_dup, input logic err_expert, input logic err_weight);
    logic [31:0] errors;
    errors = 32'(err_dup) << STATUS_ERR_DUP | 32'(err_expert) << STATUS_ERR_EXPERT
             | 32'(err_weight) << STATUS_ERR_WEIGHT;
    expect_status(32'h0000_0700, errors);
    if (errors != 32'd0) begin
      expect_write(ADDR_ERR_CLEAR, errors, 1'b0);
      expect_status(32'h0000_0700, 32'd0);
    end
  endtask

  task automatic check_batches(input int expected);
    expect_read(ADDR_BATCHES, 32'(expected), 32'hFFFF_FFFF, 1'b0);
  endtask

  // ==========================================================================
  // Batches
  // ==========================================================================
  task automatic start_batch(input int b);
    configure(batch_blocks_m1(b));
    offer_batch(b);
  endtask

  task automatic offer_batch(input int b);
    @(negedge clk);
    if (gather_index != gather_offset[b] || result_index != result_offset[b]) begin
      fail($sformatf("batch %0d starts with %0d requests and %0d results seen, expected %0d and %0d",
                     b, gather_index, result_index, gather_offset[b], result_offset[b]));
      gather_index = gather_offset[b];
      result_index = result_offset[b];
    end
    data_seed      = batch_seed(b);
    data_flavor    = batch_flavor(b);
    gather_end     = gather_offset[b] + batch_gathers(b);
    result_end     = result_offset[b] + batch_results(b);
    result_started = 1'b0;
    route_next     = route_offset[b];
    route_stop     = route_offset[b] + batch_records(b);
    last_activity  = cycle;
  endtask

  task automatic wait_first_result();
    while (!result_started) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_batch();
    while (result_index < result_end || gather_index < gather_end || route_next < route_stop) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (act_queue.size() != 0 || weight_queue.size() != 0) begin
      fail($sformatf("batch done with %0d token rows and %0d weight requests unanswered",
                     act_queue.size(), weight_queue.size()));
    end
  endtask

  task automatic finish_batch(input int b, input logic err_weight);
    batches_done++;
    settle_status();
    expect_status(32'd1 << STATUS_BUSY, 32'd0);
    check_errors(batch_err_dup(b), batch_err_expert(b), err_weight);
    check_batches(batches_done);
  endtask

  task automatic run_batch(input int b, input logic err_weight);
    start_batch(b);
    if (batch_rows(b) > 1) begin
      wait_first_result();
      expect_status(32'd1 << STATUS_BUSY, 32'd1 << STATUS_BUSY);
    end
    wait_batch();
    finish_batch(b, err_weight);
  endtask

  // Requests already queued stay queued, so their beats are still offered
  // under the old epoch.
  task automatic abandon_batch(input int next);
    @(negedge clk);
    route_stop   = route_next;
    gather_index = gather_offset[next];
    gather_end   = gather_offset[next];
    result_index = result_offset[next];
    result_end   = result_offset[next];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge apb_clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    core_release_time = $realtime;
    apb_release_time  = $realtime;
    @(negedge clk);
    powered     = 1'b1;
    start_cycle = cycle;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    epoch_expected    = epoch_expected + 2'd1;
    batches_done      = 0;
  endtask

  task automatic apb_reset();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (8) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
    ctrl_value       = 32'd0;
  endtask

  // Asserted at any point of apb_clk, for sweeps in clk steps
  task automatic apb_reset_now();
    apb_rst_n = 1'b0;
    #(RESET_NS);
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
    ctrl_value       = 32'd0;
  endtask

  // The epoch restarts at 1, the value of the requests before the reset,
  // so every beat still owed is dropped instead of delivered.
  task automatic both_reset();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    fork
      #(RESET_NS);
      begin
        @(negedge clk);
        flush_owed = 1'b1;
        @(negedge clk);
        flush_owed = 1'b0;
      end
    join
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    core_release_time = $realtime;
    apb_release_time  = $realtime;
    epoch_expected    = 2'd1;
    ctrl_value        = 32'd0;
    batches_done      = 0;
  endtask

  // A sweep step starts its access SWEEP_LEAD apb_clk cycles in and counts
  // its reset offsets in clk cycles from that setup phase. The first offsets
  // are negative, because the APB side sees a reset only 2 or 3 apb_clk
  // cycles after it is asserted, and the earliest resets must reach it as
  // the access is taken up.
  localparam int SWEEP_LEAD = 2;

  function automatic int sweep_lead_cycles();
    return int'($ceil(SWEEP_LEAD * APB_PERIOD_NS / period_ns));
  endfunction

  // The core runs within 12 apb_clk cycles of the release and STATUS shows
  // it within 4 more.
  task automatic wait_core_running();
    while ($realtime < core_release_time + APB_PERIOD_NS * (CORE_START + STATUS_SETTLE)) begin
      @(negedge apb_clk);
    end
    expect_status(32'd1 << STATUS_CORE_RESET, 32'd0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Lane occupancy and MACs per cycle over the result beats of batches
  // first to last, as specification section 5.3 measures them: only rows
  // whose results leave after those of the first row count, over the cycles
  // from the first result beat to the last.
  longint rate_cycles;
  longint rate_rows;
  longint rate_tokens;

  task automatic measure_rate(input int first, input int last);
    rate_cycles = last_result_cycle - first_result_cycle;
    rate_rows   = -1;
    rate_tokens = -2;
    for (int b = first; b <= last; b++) begin
      rate_rows   += longint'(batch_rows(b));
      rate_tokens += longint'(batch_results(b)) / 2;
    end
  endtask

  function automatic longint occupancy_permille();
    return 1000 * STEPS * rate_rows / rate_cycles;
  endfunction

  function automatic longint rate_macs();
    return MACS_PER_TOKEN_BLOCK * rate_tokens / rate_cycles;
  endfunction

  task automatic check_occupancy();
    if (1000 * STEPS * rate_rows < longint'(MIN_OCCUPANCY) * rate_cycles) begin
      fail($sformatf("lane occupancy %0d per mille, at least %0d required",
                     occupancy_permille(), MIN_OCCUPANCY));
    end
  endtask

  task automatic run_workload();
    run_batch(0, 1'b0);
    measure_rate(0, 0);
    $display("FIGURE lane_occupancy_permille %0d", occupancy_permille());
    $display("FIGURE macs_per_cycle %0d", rate_macs());
    check_occupancy();
  endtask

  task automatic run_backpressure();
    route_gap_percent    = 30;
    gather_stall_percent = 30;
    act_gap_percent      = 30;
    weight_gap_percent   = 30;
    result_stall_percent = 30;
    run_all_batches();
  endtask

  task automatic run_all_batches();
    for (int b = 0; b < batch_count; b++) begin
      run_batch(b, 1'b0);
    end
  endtask

  // The second batch's configuration is written while the first is open.
  task automatic run_groups();
    start_batch(0);
    wait_first_result();
    configure(batch_blocks_m1(1));
    wait_batch();
    finish_batch(0, 1'b0);
    check_small_group_rate();
    run_batch(1, 1'b0);
  endtask

  task automatic run_weights();
    inject_enable  = 1'b1;
    inject_request = 2;
    inject_beat    = 100;
    run_batch(0, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Held result port
  // --------------------------------------------------------------------------
  task automatic run_stalls();
    run_row_stalls();
    run_open_batches(1);
  endtask

  // The staging holds 14 rows, so with the port held the broadcast stops in
  // the fourteenth row, about 12 rows after the first beat reaches the port.
  // Each row then let out lets the stopped row finish, and the broadcast
  // stops again in the row after it. The room falls two cycles after a row
  // starts, so every stop is at step 2.
  localparam int FILL_CYCLES  = 12 * STEPS + 512;
  localparam int ROW_CYCLES   = STEPS + 256;
  localparam int ROWS_LET_OUT = 2;
  localparam int ROW_BEATS    = 4;

  task automatic run_row_stalls();
    result_hold = 1'b1;
    start_batch(0);
    while (result_valid !== 1'b1) begin
      @(negedge clk);
    end
    repeat (FILL_CYCLES) @(negedge clk);
    repeat (ROWS_LET_OUT) begin
      result_credit = ROW_BEATS;
      repeat (ROW_CYCLES) @(negedge clk);
    end
    result_hold          = 1'b0;
    result_stall_percent = 20;
    wait_batch();
    finish_batch(0, 1'b0);
    result_stall_percent = 0;
  endtask

  // One-row batches offered back to back behind the held port. Four wait in
  // the tracker, the fifth waits to start and the sixth in the regroup, so
  // the fifth issues no request and the seventh's record is not taken.
  // Batches from the seventh on have no accepted record. The wait covers the
  // weight loads and the row of the fourth batch, after which the fifth
  // could otherwise start.
  localparam int TRACKER_ENTRIES = 4;
  localparam int OPEN_WAIT       = 3 * STEPS + 512;

  // An empty batch ends this many cycles after its record transfers
  localparam int EMPTY_LATENCY = 3;

  task automatic run_open_batches(input int first);
    int fifth;
    int empty;
    int last;
    fifth = first + TRACKER_ENTRIES;
    empty = fifth + 2;
    last  = batch_count - 1;

    // one memory seed for all
    for (int b = first + 1; b <= last; b++) begin
      if (batch_seed(b) != batch_seed(first) || batch_flavor(b) != batch_flavor(first)) begin
        fail($sformatf("batch %0d has other memory contents than batch %0d", b, first));
      end
    end

    result_hold   = 1'b1;
    result_credit = 0;
    offer_batch(first);
    gather_end    = gather_offset[last] + batch_gathers(last);
    result_end    = result_offset[last] + batch_results(last);
    route_stop    = route_offset[empty] + batch_records(empty);

    // four batches on the held port
    while (gather_index < gather_offset[fifth]) begin
      @(negedge clk);
    end
    repeat (OPEN_WAIT) @(negedge clk);
    if (gather_index != gather_offset[fifth]) begin
      fail($sformatf("batch %0d issued %0d requests while %0d batches wait for the result port",
                     fifth, gather_index - gather_offset[fifth], TRACKER_ENTRIES));
    end
    if (route_next != route_offset[empty]) begin
      fail($sformatf("records up to %0d taken while %0d batches wait for the result port, expected %0d",
                     route_next, TRACKER_ENTRIES, route_offset[empty]));
    end
    expect_status(32'd1 << STATUS_BUSY, 32'd1 << STATUS_BUSY);
    check_batches(batches_done);

    // oldest out, first empty batch in
    result_credit = batch_results(first);
    while (result_index < result_offset[first + 1] || route_next < route_stop) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    batches_done += 2;
    check_batches(batches_done);

    // final beats with, after and before an empty batch
    end_with_empty(first + 1, empty + 1, 0);
    end_with_empty(first + 2, empty + 2, 1);
    end_with_empty(first + 3, empty + 3, -1);

    result_hold = 1'b0;
    wait_batch();
    batches_done += 2;
    settle_status();
    expect_status(32'd1 << STATUS_BUSY, 32'd0);
    check_errors(1'b0, 1'b1, 1'b0);
    check_batches(batches_done);
  endtask

  // The beats of batch b before its final one pass, and the final beat is
  // let through offset cycles after the end of the empty batch.
  task automatic end_with_empty(input int b, input int empty, input int offset);
    int final_beat;
    final_beat    = result_offset[b] + batch_results(b) - 1;
    result_credit = final_beat - result_index;
    while (result_index < final_beat || result_valid !== 1'b1) begin
      @(negedge clk);
    end
    empty_lead = EMPTY_LATENCY - 1 + offset;
    empty_aim  = 1'b1;
    route_stop = route_offset[empty] + batch_records(empty);
    while (result_index <= final_beat || route_next < route_stop) begin
      @(negedge clk);
    end
    if (result_cycle[final_beat] - empty_record_cycle != longint'(EMPTY_LATENCY + offset)) begin
      fail($sformatf("final beat of batch %0d taken %0d cycles after the record of batch %0d, aimed at %0d",
                     b, result_cycle[final_beat] - empty_record_cycle, empty, EMPTY_LATENCY + offset));
    end
    repeat (8) @(negedge clk);
    batches_done += 2;
    check_batches(batches_done);
  endtask

  // --------------------------------------------------------------------------
  // Rate of the one-token group
  // --------------------------------------------------------------------------
  // The first batch of the groups case runs expert 10 (3 tokens), expert 13
  // (1 token) and expert 14 (2 tokens) over two blocks. A row leaves a fixed
  // time after it starts, so the spacing of first result beats is the
  // spacing of row starts.
  function automatic longint first_beat_cycle(input int b, input logic [5:0] expert, input logic [7:0] block);
    for (int i = result_offset[b]; i < result_offset[b] + batch_results(b); i++) begin
      if (result_words[i][279:274] == expert && result_words[i][273:266] == block) begin
        return result_cycle[i];
      end
    end
    return 0;
  endfunction

  task automatic check_small_group_rate();
    longint single_block0;
    longint single_block1;
    longint next_group;
    longint block_bound;
    longint group_bound;
    single_block0 = first_beat_cycle(0, 6'd13, 8'd0);
    single_block1 = first_beat_cycle(0, 6'd13, 8'd1);
    next_group    = first_beat_cycle(0, 6'd14, 8'd0);
    block_bound   = STEPS + MEMORY_LATENCY + ENGINE_RELOAD;
    group_bound   = 3 * STEPS + MEMORY_LATENCY + ENGINE_RELOAD;
    $display("one-token group: block 1 starts %0d cycles after block 0 (bound %0d), next group %0d cycles after it (bound %0d)",
             single_block1 - single_block0, block_bound, next_group - single_block0, group_bound);
    if (single_block1 - single_block0 > block_bound) begin
      fail($sformatf("one-token group: block 1 starts %0d cycles after block 0, bound %0d",
                     single_block1 - single_block0, block_bound));
    end
    if (next_group - single_block0 > group_bound) begin
      fail($sformatf("group after the one-token group starts %0d cycles after it, bound %0d",
                     next_group - single_block0, group_bound));
    end
  endtask

  // --------------------------------------------------------------------------
  // Batches offered while others run
  // --------------------------------------------------------------------------
  // Every request is answered with the memory of the batch that
  // offer_batch set up, so the batches that offer_next adds to it must have
  // the same memory contents.
  task automatic check_same_memory(input int first, input int last);
    for (int b = first + 1; b <= last; b++) begin
      if (batch_seed(b) != batch_seed(first) || batch_flavor(b) != batch_flavor(first)) begin
        fail($sformatf("batch %0d has other memory contents than batch %0d", b, first));
      end
    end
  endtask

  // Batch b's records, requests and results follow those of the batches
  // already offered, which may still be running
  task automatic offer_next(input int b);
    @(negedge clk);
    if (route_stop != route_offset[b]) begin
      fail($sformatf("batch %0d offered after %0d records, expected %0d", b, route_stop, route_offset[b]));
    end
    gather_end    = gather_offset[b] + batch_gathers(b);
    result_end    = result_offset[b] + batch_results(b);
    route_stop    = route_offset[b] + batch_records(b);
    last_activity = cycle;
  endtask

  // Batches without errors, all of whose beats have been seen
  task automatic finish_batches(input int count);
    batches_done += count;
    settle_status();
    expect_status(32'd1 << STATUS_BUSY, 32'd0);
    check_errors(1'b0, 1'b0, 1'b0);
    check_batches(batches_done);
  endtask

  task automatic write_blocks(input logic [7:0] blocks_m1);
    logic [31:0] value;
    value = {16'd0, blocks_m1, 7'd0, 1'b1};
    expect_write(ADDR_CTRL, value, 1'b0);
    ctrl_value = value;
  endtask

  // --------------------------------------------------------------------------
  // NB changed while a batch is open
  // --------------------------------------------------------------------------
  // Batch A opens with one NB. Once its last record has transferred, CTRL
  // is written with the NB of batch B, which is offered 14 apb_clk cycles
  // after the write completes, beyond the 12 in which the core receives the
  // value. A batch keeps the NB with which it opened, so A's requests and
  // results follow A's NB. Batches 0 and 1 change NB 1 to 2, batches 2 and
  // 3 NB 2 to 1. From batch 4 on each batch's CTRL is written at a random
  // time after the batch before it has opened, and the batch is offered 14
  // apb_clk cycles later. Every request is answered 0 to 5 cycles after it
  // transfers.
  localparam int OFFER_AFTER_CTRL = 14;
  localparam int ANSWER_GAP       = 5;
  localparam int CTRL_WRITE_SPAN  = 2000;

  task automatic run_nb_change();
    check_same_memory(0, batch_count - 1);
    answer_timed   = 1'b1;
    answer_gap_min = 0;
    answer_gap_max = ANSWER_GAP;

    for (int a = 0; a < 4; a += 2) begin
      configure(batch_blocks_m1(a));
      offer_batch(a);
      while (route_next < route_stop) begin
        @(negedge clk);
      end
      write_blocks(batch_blocks_m1(a + 1));
      repeat (OFFER_AFTER_CTRL) @(negedge apb_clk);
      offer_next(a + 1);
      wait_batch();
      finish_batches(2);
    end

    configure(batch_blocks_m1(4));
    offer_batch(4);
    for (int b = 5; b < batch_count; b++) begin
      while (route_next == route_offset[b - 1]) begin
        @(negedge clk);
      end
      repeat (draw(DRAW_TIMING, CTRL_WRITE_SPAN)) @(negedge clk);
      write_blocks(batch_blocks_m1(b));
      repeat (OFFER_AFTER_CTRL) @(negedge apb_clk);
      offer_next(b);
    end
    wait_batch();
    finish_batches(batch_count - 4);
  endtask

  // --------------------------------------------------------------------------
  // Bank order across batches
  // --------------------------------------------------------------------------
  // Two batches of three 16-entry groups over 2 blocks, offered back to back,
  // with every request answered 960 cycles after it transfers (specification
  // section 5.1). The groups alternate between the two banks across the
  // batch boundary, so the rate of 16-token groups holds over both batches.
  localparam int BANK_LATENCY = 960;

  task automatic run_bank_order();
    check_same_memory(0, 1);
    if (batch_blocks_m1(1) != batch_blocks_m1(0)) begin
      fail("bank order: batches with other NB");
    end
    answer_timed   = 1'b1;
    answer_gap_min = BANK_LATENCY - 1;
    answer_gap_max = BANK_LATENCY - 1;
    configure(batch_blocks_m1(0));
    offer_batch(0);
    offer_next(1);
    wait_batch();
    finish_batches(2);
    measure_rate(0, 1);
    $display("bank order: lane occupancy %0d.%0d per mille over 2 batches (at least %0d), macs_per_cycle %0d, %0d rows in %0d cycles",
             occupancy_permille(), 10000 * STEPS * rate_rows / rate_cycles % 10, MIN_OCCUPANCY,
             rate_macs(), rate_rows, rate_cycles);
    check_occupancy();
  endtask

  // --------------------------------------------------------------------------
  // Stray beat while a request waits on the gather port
  // --------------------------------------------------------------------------
  // With gather_ready held low the engine presents T(7). A weight beat
  // (batch 0) or an activation beat (batch 1) of the current epoch, with
  // random data and sidebands, transfers 20 cycles later, while no request
  // has transferred. gather_ready rises 3 cycles after it, and every request
  // is answered 0 to 5 cycles after it transfers. The beat is discarded, the
  // weight beat with err_weight, and every result is as without it.
  localparam int STRAY_AFTER   = 20;
  localparam int STRAY_RELEASE = 3;

  task automatic run_stray_beat();
    answer_timed   = 1'b1;
    answer_gap_min = 0;
    answer_gap_max = ANSWER_GAP;
    stray_case(0, 1'b1);
    stray_case(1, 1'b0);
  endtask

  task automatic stray_case(input int b, input logic weight);
    int sent;
    gather_hold = 1'b1;
    start_batch(b);
    while (gather_valid !== 1'b1) begin
      @(negedge clk);
    end

    // offered after 18 edges, taken at the twentieth
    repeat (STRAY_AFTER - 2) @(negedge clk);
    sent = strays_sent;
    if (weight) begin
      stray_weight_owed = 1'b1;
    end else begin
      stray_act_owed = 1'b1;
    end
    while (strays_sent == sent) begin
      @(negedge clk);
    end
    if (gather_index != gather_offset[b] || gather_valid !== 1'b1) begin
      fail($sformatf("stray %s beat: gather_valid %b with %0d requests taken, expected T(7) waiting",
                     weight ? "weight" : "activation", gather_valid, gather_index - gather_offset[b]));
    end

    // ready registered at the edge after the third
    repeat (STRAY_RELEASE - 1) @(negedge clk);
    gather_hold = 1'b0;
    wait_batch();
    finish_batch(b, weight);
  endtask

  // --------------------------------------------------------------------------
  // APB register map
  // --------------------------------------------------------------------------
  task automatic run_apb();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;

    // reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_BATCHES, 32'd0, 32'hFFFF_FFFF, 1'b0);

    // CTRL fields
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_FF01, 32'hFFFF_FFFF, 1'b0);
    expect_write(ADDR_CTRL, 32'h0000_0300, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0300, 32'hFFFF_FFFF, 1'b0);
    ctrl_value = 32'h0000_0300;

    // a read of the write-only ERR_CLEAR returns 0 without error
    expect_read(ADDR_ERR_CLEAR, 32'd0, 32'hFFFF_FFFF, 1'b0);

    // error responses, without effect
    expect_write(ADDR_ID, 32'h1234_5678, 1'b1);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_write(ADDR_BATCHES, 32'h0000_0001, 1'b1);
    expect_read(12'h014, 32'd0, 32'hFFFF_FFFF, 1'b1);
    expect_read(12'h100, 32'd0, 32'hFFFF_FFFF, 1'b1);
    expect_read(12'hFFC, 32'd0, 32'hFFFF_FFFF, 1'b1);
    expect_read(12'h002, 32'd0, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h005, 32'h0000_FF01, 1'b1);
    expect_write(12'h018, 32'h0000_0001, 1'b1);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_CTRL, 32'h0000_0300, 32'hFFFF_FFFF, 1'b0);

    // a batch with a repeated token and an expert out of range
    start_batch(0);
    wait_first_result();
    expect_status(32'h0000_0701, 32'h0000_0301);
    wait_batch();
    batches_done++;
    settle_status();
    expect_status(32'hFFFF_FFFF, 32'h0000_0300);

    // ERR_CLEAR one flag at a time
    expect_write(ADDR_ERR_CLEAR, 32'd1 << STATUS_ERR_WEIGHT, 1'b0);
    expect_status(32'hFFFF_FFFF, 32'h0000_0300);
    expect_write(ADDR_ERR_CLEAR, 32'd1 << STATUS_ERR_DUP, 1'b0);
    expect_status(32'hFFFF_FFFF, 32'h0000_0200);
    expect_write(ADDR_ERR_CLEAR, 32'hFFFF_F8FF | 32'd1 << STATUS_ERR_EXPERT, 1'b0);
    expect_status(32'hFFFF_FFFF, 32'h0000_0000);

    // counter behind wait states
    apb_access(1'b0, ADDR_BATCHES, 32'd0, 1'b0, rdata, slverr, waits, timed_out);
    $display("BATCHES read in %0d wait states", waits);
    if (slverr || rdata != 32'd1) begin
      fail($sformatf("BATCHES read %08h slverr %b, expected 1", rdata, slverr));
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  task automatic run_reset_core();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;

    // in mid-traffic with a result beat waiting at the port, STATUS read
    // inside it and the first cycle after it
    start_batch(0);
    wait_first_result();
    result_hold = 1'b1;
    repeat (300) @(negedge clk);
    if (result_valid !== 1'b1) begin
      fail("no result beat waiting when the core reset starts");
    end
    fork
      core_reset();
      begin
        #(RESET_NS / 2.0);
        expect_status(32'hFFFF_FFFF, 32'd1 << STATUS_CORE_RESET);
      end
    join
    result_hold = 1'b0;
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, rdata, slverr, waits, timed_out);
        if (slverr || (rdata != (32'd1 << STATUS_CORE_RESET) && rdata != 32'd0)) begin
          fail($sformatf("STATUS in the first cycle after core reset: %08h slverr %b", rdata, slverr));
        end
        wait_core_running();
      end
      begin
        abandon_batch(1);
        offer_batch(1);
      end
    join
    wait_batch();
    finish_batch(1, 1'b0);

    // accesses that the core would answer, inside a reset
    access_in_core_reset(1'b0, ADDR_BATCHES, 32'd0, 1'b1);
    access_in_core_reset(1'b1, ADDR_ERR_CLEAR, 32'h0000_0700, 1'b1);
    access_in_core_reset(1'b1, ADDR_CTRL, ctrl_value, 1'b0);
    access_in_core_reset(1'b0, ADDR_ID, 32'd0, 1'b0);

    // reset in each cycle of accesses that cross to the core
    sweep_core_reset(1'b0, ADDR_BATCHES, 32'd0);
    sweep_core_reset(1'b1, ADDR_ERR_CLEAR, 32'h0000_0700);
    sweep_core_reset(1'b1, ADDR_CTRL, 32'd0);

    // configuration kept and resent
    run_batch(2, 1'b0);
  endtask

  task automatic access_in_core_reset(input logic write, input logic [11:0] addr,
                                      input logic [31:0] wdata, input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;
    fork
      core_reset();
      begin
        #(RESET_NS / 2.0);
        apb_access(write, addr, wdata, 1'b0, rdata, slverr, waits, timed_out);
        if (slverr !== slverr_expected) begin
          fail($sformatf("APB %s %03h in core reset: slverr %b, expected %b",
                         write ? "write" : "read", addr, slverr, slverr_expected));
        end
        if (addr == ADDR_ID && rdata != ID_VALUE) begin
          fail($sformatf("ID in core reset reads %08h", rdata));
        end
      end
    join
    wait_core_running();
  endtask

  task automatic sweep_core_reset(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;
    logic [31:0] value;
    logic [31:0] final_ctrl;
    int          count_before;
    final_ctrl = ctrl_value;
    for (int offset = -sweep_lead_cycles(); offset <= SWEEP_SPAN; offset++) begin
      value = wdata;
      if (addr == ADDR_CTRL) begin
        value = (offset == SWEEP_SPAN) ? final_ctrl : {16'd0, 8'(offset & 1), 7'd0, 1'b1};
      end
      count_before = batches_done;

      @(negedge apb_clk);
      fork
        begin
          repeat (SWEEP_LEAD) @(negedge apb_clk);
          apb_access(write, addr, value, 1'b1, rdata, slverr, waits, timed_out);
        end
        begin
          repeat (offset + sweep_lead_cycles()) @(negedge clk);
          core_reset();
        end
      join

      if (addr == ADDR_CTRL && slverr) begin
        fail($sformatf("CTRL write answered slverr with a core reset at cycle %0d", offset));
      end
      if (addr == ADDR_BATCHES && !slverr && rdata != 32'(count_before) && rdata != 32'd0) begin
        fail($sformatf("BATCHES read %0d with a core reset at cycle %0d, expected %0d or 0",
                       rdata, offset, count_before));
      end
      if (addr == ADDR_CTRL) begin
        ctrl_value = value;
        expect_read(ADDR_CTRL, value, 32'hFFFF_FFFF, 1'b0);
      end
      wait_core_running();
      expect_status(32'hFFFF_FFFF, 32'd0);
      check_batches(0);
    end
  endtask

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------
  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;

    // in mid-traffic, first access right at the release
    start_batch(0);
    wait_first_result();
    repeat (300) @(negedge clk);
    apb_reset();
    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, rdata, slverr, waits, timed_out);
    if (slverr || (rdata & 32'h8000_0701) != 32'h0000_0301) begin
      fail($sformatf("STATUS in the first cycle after APB reset: %08h slverr %b, expected busy and both flags",
                     rdata, slverr));
    end
    expect_read(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0);

    // the open batch completes, core state kept
    wait_batch();
    batches_done++;
    settle_status();
    expect_status(32'hFFFF_FFFF, 32'h0000_0300);
    check_batches(batches_done);

    // no batch opens before CTRL is written again
    offer_batch(1);
    repeat (2 * CONFIG_SETTLE) @(negedge apb_clk);
    if (route_next != route_offset[1]) begin
      fail($sformatf("%0d records accepted with CTRL cleared by the APB reset", route_next - route_offset[1]));
    end
    abandon_batch(1);

    // reset in each cycle of accesses that cross to the core
    sweep_apb_reset(1'b0, ADDR_BATCHES, 32'd0);
    sweep_apb_reset(1'b1, ADDR_ERR_CLEAR, 32'd1 << STATUS_ERR_WEIGHT);
    sweep_apb_reset(1'b1, ADDR_CTRL, 32'h0000_0101);

    check_errors(1'b1, 1'b1, 1'b0);
    run_batch(1, 1'b0);

    // An APB reset clears the clear toggles, all three now at 1, while a
    // flag is raised. The core must not take that as a clear.
    expect_write(ADDR_ERR_CLEAR, 32'd1 << STATUS_ERR_WEIGHT, 1'b0);
    inject_enable  = 1'b1;
    inject_request = weight_request_count + 1;
    inject_beat    = 100;
    start_batch(2);
    if (batch_rows(2) > 1) begin
      wait_first_result();
      expect_status(32'd1 << STATUS_BUSY, 32'd1 << STATUS_BUSY);
    end
    wait_batch();
    inject_enable = 1'b0;
    batches_done++;
    apb_reset();
    settle_status();
    expect_status(32'hFFFF_FFFF, 32'd1 << STATUS_ERR_WEIGHT);
    check_batches(batches_done);
    check_errors(1'b0, 1'b0, 1'b1);
  endtask

  // Flags set before the sweep must survive every APB reset.
  task automatic sweep_apb_reset(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;
    logic [31:0] ctrl_after;
    for (int offset = -sweep_lead_cycles(); offset <= SWEEP_SPAN; offset++) begin
      @(negedge apb_clk);
      fork
        begin
          repeat (SWEEP_LEAD) @(negedge apb_clk);
          apb_access(write, addr, wdata, 1'b1, rdata, slverr, waits, timed_out);
        end
        begin
          repeat (offset + sweep_lead_cycles()) @(negedge clk);
          apb_reset_now();
        end
      join

      if (slverr) begin
        fail($sformatf("APB %s %03h answered slverr with an APB reset at cycle %0d",
                       write ? "write" : "read", addr, offset));
      end
      if (addr == ADDR_BATCHES && rdata != 32'(batches_done)) begin
        fail($sformatf("BATCHES read %0d with an APB reset at cycle %0d, expected %0d",
                       rdata, offset, batches_done));
      end
      ctrl_after = (addr == ADDR_CTRL && apb_complete_time > apb_release_time) ? wdata : 32'd0;
      ctrl_value = ctrl_after;
      while ($realtime < apb_release_time + APB_PERIOD_NS * STATUS_SETTLE) begin
        @(negedge apb_clk);
      end
      expect_read(ADDR_CTRL, ctrl_after, 32'hFFFF_FFFF, 1'b0);
      expect_status(32'hFFFF_FFFF, 32'h0000_0300);
      check_batches(batches_done);
    end
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------
  task automatic run_reset_both();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;

    // in mid-traffic, first access right at the release
    start_batch(0);
    wait_first_result();
    repeat (300) @(negedge clk);
    @(negedge apb_clk);
    both_reset();
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, rdata, slverr, waits, timed_out);
        if (slverr || (rdata != (32'd1 << STATUS_CORE_RESET) && rdata != 32'd0)) begin
          fail($sformatf("STATUS in the first cycle after both resets: %08h slverr %b", rdata, slverr));
        end
        wait_core_running();
      end
      abandon_batch(1);
    join
    expect_read(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, 1'b0);
    check_batches(0);
    run_batch(1, 1'b0);

    // both resets in each cycle of accesses that cross to the core
    sweep_both_reset(1'b0, ADDR_BATCHES, 32'd0);
    sweep_both_reset(1'b1, ADDR_ERR_CLEAR, 32'h0000_0700);
    sweep_both_reset(1'b1, ADDR_CTRL, 32'h0000_0101);
    run_batch(2, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Beat at the edge at which the resets take effect
  // --------------------------------------------------------------------------
  // Both resets come in the middle of a weight load of epoch 1. The memory
  // side goes on delivering until the readies fall and drops the owed beats
  // then, so a weight beat transfers at the edge at which the core reset
  // takes effect (Ettringite-MME interface, section 12), and the epoch after
  // the release is 1 again, that of the beat. The reset discards the beat:
  // no error flag is set, and the next batch runs as from power-on.
  task automatic run_reset_edge();
    int waited;

    start_batch(0);
    waited = 0;
    while (!(weight_valid && weight_ready && weight_beat_index >= WEIGHT_BEATS / 4
             && weight_beat_index < 3 * WEIGHT_BEATS / 4) && waited < IDLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == IDLE_LIMIT) begin
      fail("no weight load under way in the first batch");
    end
    if (epoch_expected != 2'd1) begin
      fail($sformatf("weight load of epoch %0d, expected 1", epoch_expected));
    end

    weight_taken_at_fall = 1'b0;
    drop_at_ready        = 1'b1;
    rst_n                = 1'b0;
    apb_rst_n            = 1'b0;
    #(RESET_NS);
    rst_n                = 1'b1;
    apb_rst_n            = 1'b1;
    core_release_time    = $realtime;
    apb_release_time     = $realtime;
    epoch_expected       = 2'd1;
    ctrl_value           = 32'd0;
    batches_done         = 0;
    // the readies stay low for at least 8 clk cycles after the release
    @(negedge clk);
    drop_at_ready        = 1'b0;
    if (!weight_taken_at_fall) begin
      fail("no weight beat transferred at the edge at which the core reset took effect");
    end

    fork
      wait_core_running();
      abandon_batch(1);
    join
    expect_status(32'hFFFF_FFFF, 32'd0);
    check_batches(0);
    run_batch(1, 1'b0);
  endtask

  task automatic sweep_both_reset(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        timed_out;
    logic [31:0] ctrl_after;
    int          count_before;
    for (int offset = -sweep_lead_cycles(); offset <= SWEEP_SPAN; offset++) begin
      count_before = batches_done;
      @(negedge apb_clk);
      fork
        begin
          repeat (SWEEP_LEAD) @(negedge apb_clk);
          apb_access(write, addr, wdata, 1'b1, rdata, slverr, waits, timed_out);
        end
        begin
          repeat (offset + sweep_lead_cycles()) @(negedge clk);
          both_reset();
        end
      join

      if (addr == ADDR_CTRL && slverr) begin
        fail($sformatf("CTRL write answered slverr with both resets at cycle %0d", offset));
      end
      if (addr == ADDR_BATCHES && !slverr && rdata != 32'(count_before) && rdata != 32'd0) begin
        fail($sformatf("BATCHES read %0d with both resets at cycle %0d, expected %0d or 0",
                       rdata, offset, count_before));
      end
      ctrl_after = (addr == ADDR_CTRL && apb_complete_time > apb_release_time) ? wdata : 32'd0;
      ctrl_value = ctrl_after;
      wait_core_running();
      expect_read(ADDR_CTRL, ctrl_after, 32'hFFFF_FFFF, 1'b0);
      expect_status(32'hFFFF_FFFF, 32'd0);
      check_batches(0);
    end
  endtask

  // ==========================================================================
  // Interface properties
  // ==========================================================================
  // Port data holds between beats
  logic [31:0]  gather_data_seen;
  logic [279:0] result_beat_seen;
  int           release_cycles = 0;
  logic         hold_reported  = 1'b0;

  // The first edge of a core reset can still load a port register, so the
  // check is skipped from the fall of rst_n until the core is out of reset.
  always @(posedge clk) begin
    if (powered && !hold_reported && release_cycles > RELEASE_QUIET) begin
      if (gather_valid === 1'b0 && gather_data !== gather_data_seen) begin
        fail($sformatf("gather_data changed from %08h to %08h with gather_valid low",
                       gather_data_seen, gather_data));
        hold_reported = 1'b1;
      end
      if (result_valid === 1'b0 && {result_tag, result_data} !== result_beat_seen) begin
        fail($sformatf("result beat changed with result_valid low: tag %06h to %06h, data bits %0s",
                       result_beat_seen[279:256], result_tag,
                       changed_bits(result_beat_seen[255:0] ^ result_data)));
        hold_reported = 1'b1;
      end
    end
    if (!rst_n) begin
      release_cycles = 0;
    end else if (release_cycles <= RELEASE_QUIET) begin
      release_cycles++;
    end
    gather_data_seen = gather_data;
    result_beat_seen = {result_tag, result_data};
  end

  function automatic string changed_bits(input logic [255:0] difference);
    string bits;
    bits = "";
    for (int i = 0; i < 256; i++) begin
      if (difference[i] !== 1'b0) begin
        bits = {bits, bits == "" ? "" : " ", $sformatf("%0d", i)};
      end
    end
    return bits == "" ? "none" : bits;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  // +test takes one test or several separated by commas. Each test after the
  // first starts from both resets, with the bench's ports and scoreboard as
  // at power-on.
  task automatic split_tests(input string list, output string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic restart();
    route_stop           = route_next;
    route_gap_percent    = 0;
    gather_stall_percent = 0;
    act_gap_percent      = 0;
    weight_gap_percent   = 0;
    result_stall_percent = 0;
    result_hold          = 1'b0;
    result_credit        = 0;
    empty_aim            = 1'b0;
    empty_countdown      = -1;
    inject_enable        = 1'b0;
    gather_hold          = 1'b0;
    answer_timed         = 1'b0;
    stray_act_owed       = 1'b0;
    stray_weight_owed    = 1'b0;
    @(negedge apb_clk);
    both_reset();
    route_next           = 0;
    route_stop           = 0;
    gather_index         = 0;
    gather_end           = 0;
    result_index         = 0;
    result_end           = 0;
    result_started       = 1'b0;
    weight_request_count = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "regroup":      run_all_batches();
      "groups":       run_groups();
      "weights":      run_weights();
      "reload":       run_all_batches();
      "stalls":       run_stalls();
      "special":      run_all_batches();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "reset_edge":   run_reset_edge();
      "apb":          run_apb();
      "nb_change":    run_nb_change();
      "bank_order":   run_bank_order();
      "stray_beat":   run_stray_beat();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin : main
    string names[$];
    int    errors_before;
    if (!$value$plusargs("test=%s", run_tests)) begin
      run_tests = "workload";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    split_tests(run_tests, names);
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0) begin
        restart();
      end
      for (int generator = 0; generator < GENERATORS; generator++) begin
        random_state[generator] = mix32(32'(run_seed) ^ (32'(generator) << 24));
      end
      load_vectors();
      $display("test=%s seed=%0d period_ns=%0.4f batches=%0d", test_name, run_seed, period_ns, batch_count);
      if (i == 0) begin
        power_up();
      end
      wait_core_running();
      errors_before = error_count;
      run_test();
      repeat (16) @(negedge clk);
      if (names.size() > 1) begin
        $display("test=%s done with %0d mismatches", test_name, error_count - errors_before);
      end
    end
    finish_run();
  end

endmodule
