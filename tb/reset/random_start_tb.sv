// ============================================================================
// random_start_tb.sv : resets from random registers and SRAM words
// ============================================================================
`timescale 1ns / 1ps

module random_start_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int ACT_BEATS    = 128;
  localparam int WEIGHT_BEATS = 1024;

  localparam logic [1:0] KIND_TOKEN    = 2'd0;
  localparam logic [1:0] KIND_CODEBOOK = 2'd1;
  localparam logic [1:0] KIND_CODES    = 2'd2;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES   = 12'h010;

  localparam logic [31:0] ID_VALUE      = 32'h4D4D_4531;
  localparam logic [31:0] CORE_IN_RESET = 32'h8000_0000;

  // STATUS bits other than busy and the error flags
  localparam logic [31:0] STATUS_RESERVED = 32'h7FFF_F8FE;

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
  localparam real APB_PERIOD_NS  = 10.0;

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

  // The random state runs free for this many apb_clk cycles before a reset,
  // so that a random synchronizer stage has acted by then
  localparam int  FREE_RUN       = 20;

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
  logic         rst_n     = 1'b1;
  logic         apb_rst_n = 1'b1;

  logic         route_valid = 1'b0;
  logic         route_ready;
  logic [63:0]  route_data  = '0;
  logic         route_last  = 1'b0;

  logic         gather_valid;
  logic         gather_ready = 1'b1;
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
  logic         result_ready = 1'b1;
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
    .scan_en       (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Internal state
  // ==========================================================================
  function automatic logic [31:0] ctrl_register();
    return {16'd0, dut.u_control.u_apb_regs.ctrl_blocks_m1, 7'd0, dut.u_control.u_apb_regs.ctrl_enable};
  endfunction

  function automatic logic [31:0] core_config();
    return {16'd0, dut.u_control.u_core.cfg_blocks_m1, 7'd0, dut.u_control.u_core.cfg_enable};
  endfunction

  // Epoch, applied configuration, busy, error flags and batch counter
  function automatic logic [30:0] core_state();
    return {dut.u_control.u_core.epoch, dut.u_control.u_core.cfg_blocks_m1, dut.u_control.u_core.cfg_enable,
            dut.u_control.u_core.status_busy, dut.u_control.u_core.status_error,
            dut.u_control.u_core.batch_count};
  endfunction

  // Registers of both domains and a word of each kind of SRAM
  task automatic show_start();
    $display("START control epoch=%0d batches=%04h ctrl=%08h access=%0d hold=%03h release=%0d",
             dut.u_control.u_core.epoch, dut.u_control.u_core.batch_count, ctrl_register(),
             dut.u_control.u_apb_regs.access_state, dut.u_control.u_apb_regs.cfg_hold,
             dut.u_control.u_core.release_count);
    $display("START core program=%0d compute=%0d tile7_code=%08h",
             dut.u_sequencer.program_state, dut.u_sequencer.compute_state,
             dut.u_tile_7.code_word[31:0]);
    $display("START sram bank=%08h list=%08h staging=%08h codes=%08h book=%08h",
             dut.u_act_bank.g_macro[3].u_sram.u_macro.u_model.memory[7][31:0],
             dut.u_regroup.g_list[1].u_list.u_macro.u_model.memory[100],
             dut.u_scatter.u_staging_low.u_macro.u_model.memory[60][31:0],
             dut.u_tile_5.code_buffers[1].u_codes.u_macro.u_model.memory[200][31:0],
             dut.u_tile_2.lanes[3].u_lane.books[0].u_book.u_macro.u_model.memory[9]);
  endtask

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       reset_case    = "";
  string       vector_prefix = "";
  int          batch         = 0;
  logic [31:0] expected_ctrl = 32'd0;
  longint      cycle         = 0;
  longint      last_activity = 0;
  int          error_count   = 0;

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("RANDOM START PASS case=%s", reset_case);
    end else begin
      $display("RANDOM START FAIL %0d mismatches in case=%s", error_count, reset_case);
    end
    $finish;
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [127:0] batch_words  [MAX_BATCHES];
  logic [64:0]  route_words  [MAX_ROUTES];
  logic [31:0]  gather_words [MAX_GATHERS];
  logic [279:0] result_words [MAX_RESULTS];

  int route_first   = 0;
  int gather_first  = 0;
  int result_first  = 0;

  function automatic logic [31:0] batch_seed(int b);      return batch_words[b][31:0];        endfunction
  function automatic logic [7:0]  batch_flavor(int b);    return batch_words[b][39:32];       endfunction
  function automatic logic [7:0]  batch_blocks_m1(int b); return batch_words[b][47:40];       endfunction
  function automatic int          batch_records(int b);   return int'(batch_words[b][63:48]); endfunction
  function automatic int          batch_gathers(int b);   return int'(batch_words[b][79:64]); endfunction
  function automatic int          batch_results(int b);   return int'(batch_words[b][95:80]); endfunction
  function automatic int          batch_rows(int b);      return int'(batch_words[b][111:96]); endfunction
  function automatic logic [1:0]  batch_errors(int b);    return batch_words[b][113:112];      endfunction

  task automatic load_vectors();
    foreach (batch_words[b]) batch_words[b] = '0;
    $readmemh({vector_prefix, ".batches.hex"}, batch_words);
    $readmemh({vector_prefix, ".routes.hex"},  route_words);
    $readmemh({vector_prefix, ".gathers.hex"}, gather_words);
    $readmemh({vector_prefix, ".results.hex"}, result_words);
    if (batch_seed(batch) == 32'd0) begin
      fail($sformatf("no batch %0d in %s", batch, vector_prefix));
      finish_run();
    end

    // Only the normal flavour is generated here
    if (batch_flavor(batch) != 8'd0) begin
      fail($sformatf("batch %0d of %s has flavour %0d", batch, vector_prefix, batch_flavor(batch)));
      finish_run();
    end
    for (int b = 0; b < batch; b++) begin
      route_first  += batch_records(b);
      gather_first += batch_gathers(b);
      result_first += batch_results(b);
    end
  endtask

  // ==========================================================================
  // Beats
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

  // Every byte but a NaN code
  function automatic logic [255:0] no_nan(input logic [255:0] data);
    for (int i = 0; i < 32; i++) begin
      if (data[8*i +: 7] == 7'h7F) begin
        data[8*i] = ~data[8*i];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Stream ports
  // ==========================================================================
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] token;
    logic [5:0] expert;
    logic [7:0] block;
    logic [1:0] epoch;
  } request_t;

  logic        judging        = 1'b0;
  int          route_next     = 0;
  int          route_stop     = 0;
  int          gather_index   = 0;
  int          gather_end     = 0;
  int          result_index   = 0;
  int          result_end     = 0;
  logic [1:0]  epoch_expected = 2'd0;
  logic        result_started = 1'b0;

  request_t    act_queue    [$];
  request_t    weight_queue [$];
  int          act_beat_index    = 0;
  int          weight_beat_index = 0;

  // Route records
  always @(posedge clk) begin
    if (route_valid && route_ready) begin
      route_next++;
      last_activity = cycle;
    end
    if (route_next >= route_stop) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= 1'b1;
      route_data  <= route_words[route_next][63:0];
      route_last  <= route_words[route_next][64];
    end
  end

  // Gather requests, judged from the first core reset release on
  always @(posedge clk) begin
    request_t request;
    logic [31:0] expected;
    if (judging && gather_valid) begin
      request = '{kind: gather_data[31:30], token: gather_data[7:0], expert: gather_data[13:8],
                  block: gather_data[21:14], epoch: gather_data[23:22]};
      if (request.epoch != epoch_expected) begin
        fail($sformatf("gather request %0d: epoch %0d, expected %0d", gather_index, request.epoch, epoch_expected));
      end
      if (gather_index >= gather_end) begin
        fail($sformatf("gather request %08h beyond the %0d expected", gather_data, gather_end - gather_first));
      end else begin
        expected = gather_words[gather_index];
        if ({gather_data[31:24], gather_data[21:0]} != {expected[31:24], expected[21:0]}) begin
          fail($sformatf("gather request %0d: %08h, expected %08h", gather_index, gather_data, expected));
        end
      end
      if (request.kind == KIND_TOKEN) begin
        act_queue.push_back(request);
      end else begin
        weight_queue.push_back(request);
      end
      gather_index++;
      last_activity = cycle;
    end
  end

  // Activation beats
  always @(posedge clk) begin
    if (act_valid && act_ready) begin
      act_beat_index++;
      if (act_beat_index == ACT_BEATS) begin
        void'(act_queue.pop_front());
        act_beat_index = 0;
      end
      last_activity = cycle;
    end
    if (!act_valid || act_ready) begin
      if (act_queue.size() > 0) begin
        act_valid <= 1'b1;
        act_data  <= no_nan(raw_beat(batch_seed(batch), KIND_TOKEN, 32'(act_queue[0].token), act_beat_index));
        act_epoch <= act_queue[0].epoch;
      end else begin
        act_valid <= 1'b0;
      end
    end
  end

  // Weight beats
  always @(posedge clk) begin
    request_t head;
    if (weight_valid && weight_ready) begin
      weight_beat_index++;
      if (weight_beat_index == WEIGHT_BEATS) begin
        void'(weight_queue.pop_front());
        weight_beat_index = 0;
      end
      last_activity = cycle;
    end
    if (!weight_valid || weight_ready) begin
      if (weight_queue.size() > 0) begin
        head = weight_queue[0];
        weight_valid  <= 1'b1;
        weight_kind   <= head.kind == KIND_CODES;
        weight_expert <= head.expert;
        weight_block  <= head.kind == KIND_CODES ? head.block : 8'd0;
        weight_epoch  <= head.epoch;
        if (head.kind == KIND_CODES) begin
          weight_data <= raw_beat(batch_seed(batch), KIND_CODES, {18'd0, head.expert, head.block}, weight_beat_index);
        end else begin
          weight_data <= no_nan(raw_beat(batch_seed(batch), KIND_CODEBOOK, 32'(head.expert), weight_beat_index));
        end
      end else begin
        weight_valid <= 1'b0;
      end
    end
  end

  // Result beats
  always @(posedge clk) begin
    if (judging && result_valid) begin
      if (result_index >= result_end) begin
        fail($sformatf("result beat with tag %06h beyond the %0d expected", result_tag, result_end - result_first));
      end else begin
        if (result_tag != result_words[result_index][279:256]) begin
          fail($sformatf("result beat %0d: tag %06h, expected %06h", result_index - result_first,
                         result_tag, result_words[result_index][279:256]));
        end
        if (result_data != result_words[result_index][255:0]) begin
          fail($sformatf("result beat %0d (tag %06h): data differs", result_index - result_first, result_tag));
        end
      end
      result_index++;
      result_started = 1'b1;
      last_activity  = cycle;
    end
  end

  // ==========================================================================
  // Reset rules and watchdog
  // ==========================================================================
  // The core outputs are judged from the first core reset, the APB outputs
  // from the first reset of either domain. A random apb_ready can stand
  // until an APB reset has passed the synchronizer.
  logic core_checked     = 1'b0;
  logic apb_checked      = 1'b0;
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

    if (core_checked && !core_reported) begin
      if (core_low_cycles > RESET_GRACE || (rst_n && core_high_cycles <= RELEASE_QUIET)) begin
        if (route_ready || act_ready || weight_ready) begin
          fail($sformatf("ready high %0d cycles %s core reset (route %b act %b weight %b)",
                         rst_n ? core_high_cycles : core_low_cycles, rst_n ? "after releasing" : "into",
                         route_ready, act_ready, weight_ready));
          core_reported = 1'b1;
        end
      end
      if (core_low_cycles > RESET_GRACE && (gather_valid || result_valid)) begin
        fail($sformatf("valid high %0d cycles into core reset (gather %b result %b)",
                       core_low_cycles, gather_valid, result_valid));
        core_reported = 1'b1;
      end
    end

    if (judging && cycle - last_activity > longint'(IDLE_LIMIT)) begin
      fail($sformatf("no transfer for %0d cycles (requests %0d/%0d, results %0d/%0d, records %0d/%0d)",
                     IDLE_LIMIT, gather_index - gather_first, gather_end - gather_first,
                     result_index - result_first, result_end - result_first,
                     route_next - route_first, route_stop - route_first));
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
    if (apb_checked && !apb_reported) begin
      if (apb_low_cycles > APB_GRACE && apb_ready) begin
        fail($sformatf("apb_ready high %0d cycles into APB reset", apb_low_cycles));
        apb_reported = 1'b1;
      end
      if (apb_ready && !(apb_sel && apb_enable) && (apb_rst_n || apb_low_cycles > APB_GRACE)) begin
        fail($sformatf("apb_ready high outside an access cycle (sel %b enable %b)", apb_sel, apb_enable));
        apb_reported = 1'b1;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  function automatic int wait_bound(input logic write, input logic [11:0] addr);
    if ((write && addr == ADDR_ERR_CLEAR) || (!write && addr == ADDR_BATCHES)) begin
      return CROSSING_WAITS;
    end
    return 0;
  endfunction

  // Driven and sampled on the falling edge, half a cycle from the engine's
  task automatic apb_access(input  logic        write,
                            input  logic [11:0] addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        slverr);
    int waits;
    @(negedge apb_clk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waits      = 0;
    while (apb_ready !== 1'b1 && waits <= APB_WAIT_LIMIT) begin
      @(negedge apb_clk);
      waits++;
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB access to %03h never completes", addr));
    end else if (waits > wait_bound(write, addr)) begin
      fail($sformatf("APB %s %03h took %0d wait states, at most %0d allowed",
                     write ? "write" : "read", addr, waits, wait_bound(write, addr)));
    end

    // the access completes on the rising edge between the two falling ones
    @(negedge apb_clk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, addr, 32'd0, rdata, slverr);
    if (slverr || (rdata & mask) != (value & mask)) begin
      fail($sformatf("%s: read %03h gives %08h slverr %b, expected %08h (mask %08h)",
                     what, addr, rdata, slverr, value, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, value, rdata, slverr);
    if (slverr) begin
      fail($sformatf("%s: write %03h <= %08h answered slverr", what, addr, value));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  realtime core_release_time = 0.0;

  task automatic core_reset();
    @(negedge clk);
    core_checked = 1'b1;
    apb_checked  = 1'b1;
    judging      = 1'b0;
    rst_n        = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n             = 1'b1;
    core_release_time = $realtime;
    judging           = 1'b1;
    last_activity     = cycle;
  endtask

  task automatic apb_reset();
    @(negedge apb_clk);
    apb_checked = 1'b1;
    apb_rst_n   = 1'b0;
    repeat (8) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // Both pins fall and rise together, and the epoch must read 0 just
  // before the release. At power-on the pins are low from time 0.
  task automatic both_reset();
    realtime start;
    start        = (rst_n || apb_rst_n) ? $realtime : 0.0;
    core_checked = 1'b1;
    apb_checked  = 1'b1;
    rst_n        = 1'b0;
    apb_rst_n    = 1'b0;
    #(start + RESET_NS - $realtime);
    if (dut.u_control.u_core.epoch != 2'd0) begin
      fail($sformatf("epoch %0d at the end of both resets, expected 0", dut.u_control.u_core.epoch));
    end
    rst_n             = 1'b1;
    apb_rst_n         = 1'b1;
    core_release_time = $realtime;
    judging           = 1'b1;
    last_activity     = cycle;
  endtask

  task automatic wait_core_running();
    while ($realtime < core_release_time + APB_PERIOD_NS * (CORE_START + STATUS_SETTLE)) begin
      @(negedge apb_clk);
    end
    expect_read(ADDR_STATUS, 32'd0, CORE_IN_RESET, "core out of reset");
  endtask

  // Register values after the core has left reset
  task automatic check_registers(input logic [31:0] ctrl, input string what);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID"});
    expect_read(ADDR_CTRL, ctrl, 32'hFFFF_FFFF, {what, ", CTRL"});
    expect_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, {what, ", STATUS"});
    expect_read(ADDR_BATCHES, 32'd0, 32'hFFFF_FFFF, {what, ", BATCHES"});
    expect_read(ADDR_ERR_CLEAR, 32'd0, 32'hFFFF_FFFF, {what, ", ERR_CLEAR"});
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Core reset alone, the APB domain running from its random state. CTRL and
  // the epoch keep their random values through the reset.
  task automatic run_core();
    logic [31:0] ctrl_before;
    logic [1:0]  epoch_before;
    repeat (FREE_RUN) @(negedge apb_clk);
    ctrl_before  = ctrl_register();
    epoch_before = dut.u_control.u_core.epoch;
    $display("before the core reset: CTRL %08h, epoch %0d", ctrl_before, epoch_before);
    fork
      core_reset();
      begin
        #(RESET_NS / 2.0);
        expect_read(ADDR_STATUS, CORE_IN_RESET, 32'hFFFF_FFFF, "inside the core reset");
      end
    join
    epoch_expected = epoch_before + 2'd1;
    wait_core_running();
    check_registers(ctrl_before, "after the core reset");
    if (core_config() != ctrl_before) begin
      fail($sformatf("configuration %08h in the core after the core reset, CTRL %08h",
                     core_config(), ctrl_before));
    end
  endtask

  // APB reset alone, the core running from its random state, which the
  // reset must leave as it is. A core reset follows, so that the batch
  // starts from a defined core.
  task automatic run_apb();
    logic [30:0] state_before;
    logic [1:0]  epoch_before;
    repeat (FREE_RUN) @(negedge apb_clk);
    state_before = core_state();
    epoch_before = dut.u_control.u_core.epoch;
    $display("before the APB reset: CTRL %08h, core state %08h", ctrl_register(), state_before);
    apb_reset();
    if (core_state() != state_before) begin
      fail($sformatf("core state %08h at the APB release, %08h before the reset", core_state(), state_before));
    end

    // an access may wait until the APB side sees the release
    repeat (APB_GRACE) @(negedge apb_clk);
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after the APB reset, ID");
    expect_read(ADDR_CTRL, expected_ctrl, 32'hFFFF_FFFF, "after the APB reset, CTRL");
    expect_read(ADDR_STATUS, 32'd0, STATUS_RESERVED | CORE_IN_RESET, "after the APB reset, STATUS");
    repeat (CONFIG_SETTLE) @(negedge apb_clk);
    if (core_config() != 32'd0) begin
      fail($sformatf("configuration %08h in the core after the APB reset, expected 0", core_config()));
    end
    if (dut.u_control.u_core.epoch != epoch_before) begin
      fail($sformatf("epoch %0d after the APB reset, %0d before", dut.u_control.u_core.epoch, epoch_before));
    end

    core_reset();
    epoch_expected = epoch_before + 2'd1;
    wait_core_running();
    check_registers(expected_ctrl, "after the APB reset and a core reset");
  endtask

  // Both resets together, after a free run or from power-on
  task automatic run_both(input int free_run);
    repeat (free_run) @(negedge apb_clk);
    both_reset();
    epoch_expected = 2'd1;
    wait_core_running();
    check_registers(expected_ctrl, "after both resets");
  endtask

  // ==========================================================================
  // Batch
  // ==========================================================================
  // With enable low in CTRL no record may be taken until CTRL is written.
  task automatic run_batch();
    logic [31:0] ctrl;
    logic [31:0] rdata;
    logic        slverr;
    @(negedge clk);
    gather_index   = gather_first;
    gather_end     = gather_first + batch_gathers(batch);
    result_index   = result_first;
    result_end     = result_first + batch_results(batch);
    route_next     = route_first;
    last_activity  = cycle;
    apb_access(1'b0, ADDR_CTRL, 32'd0, rdata, slverr);
    if (!rdata[0]) begin
      route_stop = route_first + batch_records(batch);
      repeat (2 * CONFIG_SETTLE) @(negedge apb_clk);
      if (route_next != route_first) begin
        fail($sformatf("%0d records taken with enable low in CTRL", route_next - route_first));
      end
    end

    ctrl = {16'd0, batch_blocks_m1(batch), 7'd0, 1'b1};
    expect_write(ADDR_CTRL, ctrl, "batch configuration");
    repeat (CONFIG_SETTLE) @(negedge apb_clk);
    route_stop = route_first + batch_records(batch);
    if (batch_rows(batch) > 1) begin
      while (!result_started) begin
        @(negedge clk);
      end
      expect_read(ADDR_STATUS, 32'd1, 32'd1, "batch open");
    end
    while (result_index < result_end || gather_index < gather_end || route_next < route_stop) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (act_queue.size() != 0 || weight_queue.size() != 0) begin
      fail($sformatf("batch done with %0d token rows and %0d weight requests unanswered",
                     act_queue.size(), weight_queue.size()));
    end
    repeat (STATUS_SETTLE) @(negedge apb_clk);
    expect_read(ADDR_STATUS, {21'd0, 1'b0, batch_errors(batch), 8'd0}, 32'hFFFF_FFFF, "batch done");
    expect_read(ADDR_BATCHES, 32'd1, 32'hFFFF_FFFF, "batch done");
    $display("batch %0d: %0d records, %0d requests and %0d result beats checked, epoch %0d",
             batch, route_next - route_first, gather_index - gather_first, result_index - result_first,
             epoch_expected);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    if (!$value$plusargs("case=%s", reset_case)) begin
      reset_case = "both";
    end
    if (!$value$plusargs("vectors=%s", vector_prefix)) begin
      vector_prefix = "tests/cases/reset_both";
    end
    void'($value$plusargs("batch=%d", batch));
    void'($value$plusargs("expect_ctrl=%h", expected_ctrl));
    if (reset_case == "power_on") begin
      rst_n     = 1'b0;
      apb_rst_n = 1'b0;
    end
    load_vectors();
    $display("case=%s vectors=%s batch=%0d period_ns=%0.4f", reset_case, vector_prefix, batch, period_ns);

    #0.01;
    show_start();
    case (reset_case)
      "core":     run_core();
      "apb":      run_apb();
      "both":     run_both(FREE_RUN);
      "power_on": run_both(0);
      default: begin
        fail($sformatf("unknown case %s", reset_case));
        finish_run();
      end
    endcase
    run_batch();
    repeat (16) @(negedge clk);
    finish_run();
  end

endmodule
