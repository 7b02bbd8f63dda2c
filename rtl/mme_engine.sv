// ============================================================================
// mme_engine.sv : engine top, spine datapath around eight tiles
// ============================================================================
module mme_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         route_valid,
  output logic         route_ready,
  input  logic [63:0]  route_data,
  input  logic         route_last,

  output logic         gather_valid,
  input  logic         gather_ready,
  output logic [31:0]  gather_data,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,
  input  logic [1:0]   act_epoch,

  input  logic         weight_valid,
  output logic         weight_ready,
  input  logic [255:0] weight_data,
  input  logic         weight_kind,
  input  logic [5:0]   weight_expert,
  input  logic [7:0]   weight_block,
  input  logic [1:0]   weight_epoch,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,
  output logic [23:0]  result_tag,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic        core_rst;
  logic        tile_rst_n;
  logic        core_run;
  logic [1:0]  epoch;
  logic        cfg_enable;
  logic [7:0]  cfg_blocks_m1;
  logic        stat_busy;
  logic        err_dup_set;
  logic        err_expert_set;
  logic        err_weight_set;
  logic        batch_done;

  logic        regroup_busy;
  logic        sequencer_busy;
  logic        tracker_open;
  logic        scatter_idle;

  mme_control u_control (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (scan_en),
    .core_rst       (core_rst),
    .tile_rst_n     (tile_rst_n),
    .core_run       (core_run),
    .epoch          (epoch),
    .cfg_enable     (cfg_enable),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .stat_busy      (stat_busy),
    .err_dup_set    (err_dup_set),
    .err_expert_set (err_expert_set),
    .err_weight_set (err_weight_set),
    .batch_done     (batch_done)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= regroup_busy || sequencer_busy || tracker_open || !scatter_idle;
    end
  end

  // ==========================================================================
  // North port registers
  // ==========================================================================

  // Each input port holds its ready low until the core runs, because the
  // slice itself shows ready while it is in reset.
  logic         route_open;
  logic         route_slice_ready;
  logic         record_valid;
  logic         record_ready;
  logic [55:0]  record_data;
  logic         record_last;
  logic         pin_record_taken;
  logic         pin_last_taken;

  assign route_ready      = route_slice_ready && route_open;
  assign pin_record_taken = route_valid && route_ready;
  assign pin_last_taken   = pin_record_taken && route_last;

  // The reserved byte [63:56] is not registered
  mme_skid #(.WIDTH(57)) u_route_port (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (route_valid && route_open),
    .in_ready  (route_slice_ready),
    .in_data   ({route_last, route_data[55:0]}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  ({record_last, record_data})
  );

  // The banks and the distributor take a beat every cycle, so these two
  // ports need no spare entry and their pin register is a plain one.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_epoch;

  logic         weight_beat_valid;
  logic [255:0] weight_beat_data;
  logic         weight_beat_kind;
  logic [5:0]   weight_beat_expert;
  logic [7:0]   weight_beat_block;
  logic [1:0]   weight_beat_epoch;

  assign act_ready    = core_run;
  assign weight_ready = core_run;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid        <= 1'b0;
      weight_beat_valid <= 1'b0;
    end else begin
      beat_valid        <= act_valid && core_run;
      weight_beat_valid <= weight_valid && core_run;
    end
  end

  always_ff @(posedge clk) begin
    beat_data          <= act_data;
    beat_epoch         <= act_epoch;
    weight_beat_data   <= weight_data;
    weight_beat_kind   <= weight_kind;
    weight_beat_expert <= weight_expert;
    weight_beat_block  <= weight_block;
    weight_beat_epoch  <= weight_epoch;
  end

  // Bits [29:24] of a request are zero and are not registered
  logic         request_valid;
  logic         request_ready;
  logic [25:0]  request_data;
  logic [25:0]  gather_word;

  mme_skid #(.WIDTH(26)) u_gather_port (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request_data),
    .out_valid (gather_valid),
    .out_ready (gather_ready),
    .out_data  (gather_word)
  );

  assign gather_data = {gather_word[25:24], 6'd0, gather_word[23:0]};

  // A request is issued when it transfers at the pins. Its answer can start
  // in the next cycle, and the beat registers delay it by one more, so the
  // weight distributor and the activation fill count it from this register.
  logic         gather_sent;
  logic [1:0]   gather_sent_kind;
  logic [5:0]   gather_sent_expert;
  logic [7:0]   gather_sent_block;
  logic         weight_request_push;
  logic         weight_request_kind;
  logic [5:0]   weight_request_expert;
  logic [7:0]   weight_request_block;
  logic         fill_row_requested;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gather_sent <= 1'b0;
    end else begin
      gather_sent <= gather_valid && gather_ready;
    end
  end

  always_ff @(posedge clk) begin
    gather_sent_kind   <= gather_word[25:24];
    gather_sent_expert <= gather_word[13:8];
    gather_sent_block  <= gather_word[21:14];
  end

  assign weight_request_push   = gather_sent && (gather_sent_kind != 2'd0);
  assign weight_request_kind   = gather_sent_kind[1];
  assign weight_request_expert = gather_sent_expert;
  assign weight_request_block  = gather_sent_block;
  assign fill_row_requested    = gather_sent && (gather_sent_kind == 2'd0);

  logic         scatter_valid;
  logic         scatter_ready;
  logic [255:0] scatter_data;
  logic [23:0]  scatter_tag;

  mme_skid #(.WIDTH(280)) u_result_port (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (scatter_valid),
    .in_ready  (scatter_ready),
    .in_data   ({scatter_tag, scatter_data}),
    .out_valid (result_valid),
    .out_ready (result_ready),
    .out_data  ({result_tag, result_data})
  );

  // ==========================================================================
  // Regroup
  // ==========================================================================

  logic         sort_valid;
  logic         sort_ready;
  logic [5:0]   sort_expert;
  logic [7:0]   sort_token;
  logic         sort_slot;
  logic [15:0]  sort_gate;
  logic         sort_last_of_expert;
  logic         sort_last_of_batch;
  logic [7:0]   sort_blocks_m1;
  logic         empty_batch;

  mme_regroup u_regroup (
    .clk                 (clk),
    .core_rst            (core_rst),
    .core_run            (core_run),
    .cfg_enable          (cfg_enable),
    .cfg_blocks_m1       (cfg_blocks_m1),
    .pin_record_taken    (pin_record_taken),
    .pin_last_taken      (pin_last_taken),
    .route_open          (route_open),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_data         (record_data),
    .record_last         (record_last),
    .sort_valid          (sort_valid),
    .sort_ready          (sort_ready),
    .sort_expert         (sort_expert),
    .sort_token          (sort_token),
    .sort_slot           (sort_slot),
    .sort_gate           (sort_gate),
    .sort_last_of_expert (sort_last_of_expert),
    .sort_last_of_batch  (sort_last_of_batch),
    .sort_blocks_m1      (sort_blocks_m1),
    .empty_batch         (empty_batch),
    .err_dup_set         (err_dup_set),
    .err_expert_set      (err_expert_set),
    .busy                (regroup_busy)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         weight_complete;
  logic         weight_complete_kind;
  logic         weight_complete_half;
  logic [1:0]   code_loading;
  logic [1:0]   book_loading;

  logic [4:0]   fill_count_0;
  logic [4:0]   fill_count_1;
  logic [1:0]   fill_count_known;
  logic         fill_row_done;
  logic         fill_row_bank;

  logic         step_valid;
  logic [9:0]   step_index;
  logic         step_code_sel;
  logic         step_book_sel;
  logic         step_code_release;
  logic         step_book_release;
  logic         read_bank;
  logic [2:0]   read_pair;
  logic         read_has_b;
  logic         read_last;
  logic         bank_free;
  logic         bank_free_bank;

  logic         row_push;
  logic [7:0]   row_token_a;
  logic [7:0]   row_token_b;
  logic         row_slot_a;
  logic         row_slot_b;
  logic         row_has_b;
  logic [15:0]  row_gate_a;
  logic [15:0]  row_gate_b;
  logic [5:0]   row_expert;
  logic [7:0]   row_block;
  logic         row_room;

  logic         code_free;
  logic         book_free;

  logic         track_push;
  logic [22:0]  track_tag;
  logic         track_full;

  mme_sequencer u_sequencer (
    .clk                   (clk),
    .core_rst              (core_rst),
    .core_run              (core_run),
    .scan_en               (scan_en),
    .epoch                 (epoch),
    .sort_valid            (sort_valid),
    .sort_ready            (sort_ready),
    .sort_expert           (sort_expert),
    .sort_token            (sort_token),
    .sort_slot             (sort_slot),
    .sort_gate             (sort_gate),
    .sort_last_of_expert   (sort_last_of_expert),
    .sort_last_of_batch    (sort_last_of_batch),
    .sort_blocks_m1        (sort_blocks_m1),
    .gather_valid          (request_valid),
    .gather_ready          (request_ready),
    .gather_word           (request_data),
    .weight_complete       (weight_complete),
    .weight_complete_kind  (weight_complete_kind),
    .weight_complete_half  (weight_complete_half),
    .code_loading          (code_loading),
    .book_loading          (book_loading),
    .fill_count_0          (fill_count_0),
    .fill_count_1          (fill_count_1),
    .fill_count_known      (fill_count_known),
    .fill_row_done         (fill_row_done),
    .fill_row_bank         (fill_row_bank),
    .step_valid            (step_valid),
    .step_index            (step_index),
    .step_code_sel         (step_code_sel),
    .step_book_sel         (step_book_sel),
    .step_code_release     (step_code_release),
    .step_book_release     (step_book_release),
    .read_bank             (read_bank),
    .read_pair             (read_pair),
    .read_has_b            (read_has_b),
    .read_last             (read_last),
    .bank_free             (bank_free),
    .bank_free_bank        (bank_free_bank),
    .row_push              (row_push),
    .row_token_a           (row_token_a),
    .row_token_b           (row_token_b),
    .row_slot_a            (row_slot_a),
    .row_slot_b            (row_slot_b),
    .row_has_b             (row_has_b),
    .row_gate_a            (row_gate_a),
    .row_gate_b            (row_gate_b),
    .row_expert            (row_expert),
    .row_block             (row_block),
    .row_room              (row_room),
    .code_free             (code_free),
    .book_free             (book_free),
    .track_push            (track_push),
    .track_tag             (track_tag),
    .track_full            (track_full),
    .busy                  (sequencer_busy)
  );

  mme_batch_tracker u_batch_tracker (
    .clk          (clk),
    .core_rst     (core_rst),
    .push         (track_push),
    .push_tag     (track_tag),
    .empty_batch  (empty_batch),
    .full         (track_full),
    .open         (tracker_open),
    .result_taken (result_valid && result_ready),
    .result_tag   (result_tag),
    .batch_done   (batch_done)
  );

  // ==========================================================================
  // Activation banks and broadcast
  // ==========================================================================

  logic [63:0]  head_data;

  mme_act_bank u_act_bank (
    .clk                (clk),
    .core_rst           (core_rst),
    .epoch              (epoch),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_epoch         (beat_epoch),
    .fill_count_0       (fill_count_0),
    .fill_count_1       (fill_count_1),
    .fill_count_known   (fill_count_known),
    .fill_row_requested (fill_row_requested),
    .fill_row_done      (fill_row_done),
    .fill_row_bank      (fill_row_bank),
    .read_valid         (step_valid),
    .read_bank          (read_bank),
    .read_pair          (read_pair),
    .read_step          (step_index),
    .read_has_b         (read_has_b),
    .read_last          (read_last),
    .head_data          (head_data),
    .bank_free          (bank_free),
    .bank_free_bank     (bank_free_bank)
  );

  // S1 head, S2 trunk, S3 rows
  logic         head_valid;
  logic [9:0]   head_step;
  logic         head_code_sel;
  logic         head_book_sel;
  logic         head_code_release;
  logic         head_book_release;
  logic [63:0]  head_bcast_data;
  logic         head_tile_rst_n;

  mme_bcast_station u_bcast_head (
    .clk              (clk),
    .in_valid         (step_valid),
    .in_step          (step_index),
    .in_code_sel      (step_code_sel),
    .in_book_sel      (step_book_sel),
    .in_code_release  (step_code_release),
    .in_book_release  (step_book_release),
    .in_data          (head_data),
    .in_tile_rst_n    (tile_rst_n),
    .out_valid        (head_valid),
    .out_step         (head_step),
    .out_code_sel     (head_code_sel),
    .out_book_sel     (head_book_sel),
    .out_code_release (head_code_release),
    .out_book_release (head_book_release),
    .out_data         (head_bcast_data),
    .out_tile_rst_n   (head_tile_rst_n)
  );

  logic [1:0]   trunk_bcast_valid;
  logic [9:0]   trunk_bcast_step [2];
  logic [1:0]   trunk_bcast_code_sel;
  logic [1:0]   trunk_bcast_book_sel;
  logic [1:0]   trunk_bcast_code_release;
  logic [1:0]   trunk_bcast_book_release;
  logic [63:0]  trunk_bcast_data [2];
  logic [1:0]   trunk_tile_rst_n;

  logic [3:0]   row_bcast_valid;
  logic [9:0]   row_bcast_step [4];
  logic [3:0]   row_bcast_code_sel;
  logic [3:0]   row_bcast_book_sel;
  logic [3:0]   row_bcast_code_release;
  logic [3:0]   row_bcast_book_release;
  logic [63:0]  row_bcast_data [4];
  logic [3:0]   row_tile_rst_n;

  for (genvar t = 0; t < 2; t++) begin : g_bcast_trunk
    mme_bcast_station u_station (
      .clk              (clk),
      .in_valid         (head_valid),
      .in_step          (head_step),
      .in_code_sel      (head_code_sel),
      .in_book_sel      (head_book_sel),
      .in_code_release  (head_code_release),
      .in_book_release  (head_book_release),
      .in_data          (head_bcast_data),
      .in_tile_rst_n    (head_tile_rst_n),
      .out_valid        (trunk_bcast_valid[t]),
      .out_step         (trunk_bcast_step[t]),
      .out_code_sel     (trunk_bcast_code_sel[t]),
      .out_book_sel     (trunk_bcast_book_sel[t]),
      .out_code_release (trunk_bcast_code_release[t]),
      .out_book_release (trunk_bcast_book_release[t]),
      .out_data         (trunk_bcast_data[t]),
      .out_tile_rst_n   (trunk_tile_rst_n[t])
    );
  end

  for (genvar r = 0; r < 4; r++) begin : g_bcast_row
    mme_bcast_station u_station (
      .clk              (clk),
      .in_valid         (trunk_bcast_valid[r/2]),
      .in_step          (trunk_bcast_step[r/2]),
      .in_code_sel      (trunk_bcast_code_sel[r/2]),
      .in_book_sel      (trunk_bcast_book_sel[r/2]),
      .in_code_release  (trunk_bcast_code_release[r/2]),
      .in_book_release  (trunk_bcast_book_release[r/2]),
      .in_data          (trunk_bcast_data[r/2]),
      .in_tile_rst_n    (trunk_tile_rst_n[r/2]),
      .out_valid        (row_bcast_valid[r]),
      .out_step         (row_bcast_step[r]),
      .out_code_sel     (row_bcast_code_sel[r]),
      .out_book_sel     (row_bcast_book_sel[r]),
      .out_code_release (row_bcast_code_release[r]),
      .out_book_release (row_bcast_book_release[r]),
      .out_data         (row_bcast_data[r]),
      .out_tile_rst_n   (row_tile_rst_n[r])
    );
  end

  // ==========================================================================
  // Weight distribution
  // ==========================================================================

  logic         dist_valid;
  logic [1:0]   dist_row;
  logic         dist_kind;
  logic         dist_sel;
  logic [7:0]   dist_addr;
  logic [255:0] dist_data;

  mme_weight_dist u_weight_dist (
    .clk            (clk),
    .core_rst       (core_rst),
    .epoch          (epoch),
    .beat_valid     (weight_beat_valid),
    .beat_data      (weight_beat_data),
    .beat_kind      (weight_beat_kind),
    .beat_expert    (weight_beat_expert),
    .beat_block     (weight_beat_block),
    .beat_epoch     (weight_beat_epoch),
    .request_push   (weight_request_push),
    .request_kind   (weight_request_kind),
    .request_expert (weight_request_expert),
    .request_block  (weight_request_block),
    .complete       (weight_complete),
    .complete_kind  (weight_complete_kind),
    .complete_half  (weight_complete_half),
    .code_loading   (code_loading),
    .book_loading   (book_loading),
    .load_valid     (dist_valid),
    .load_row       (dist_row),
    .load_kind      (dist_kind),
    .load_sel       (dist_sel),
    .load_addr      (dist_addr),
    .load_data      (dist_data),
    .err_weight_set (err_weight_set)
  );

  logic [1:0]   trunk_load_valid;
  logic [1:0]   trunk_load_row [2];
  logic [1:0]   trunk_load_kind;
  logic [1:0]   trunk_load_sel;
  logic [7:0]   trunk_load_addr [2];
  logic [255:0] trunk_load_data [2];

  logic [3:0]   row_load_valid;
  logic [1:0]   row_load_row [4];
  logic [3:0]   row_load_kind;
  logic [3:0]   row_load_sel;
  logic [7:0]   row_load_addr [4];
  logic [255:0] row_load_data [4];

  for (genvar t = 0; t < 2; t++) begin : g_load_trunk
    mme_load_station #(.ROWS(t == 0 ? 4'b0011 : 4'b1100)) u_station (
      .clk       (clk),
      .core_rst  (core_rst),
      .scan_en   (scan_en),
      .in_valid  (dist_valid),
      .in_row    (dist_row),
      .in_kind   (dist_kind),
      .in_sel    (dist_sel),
      .in_addr   (dist_addr),
      .in_data   (dist_data),
      .out_valid (trunk_load_valid[t]),
      .out_row   (trunk_load_row[t]),
      .out_kind  (trunk_load_kind[t]),
      .out_sel   (trunk_load_sel[t]),
      .out_addr  (trunk_load_addr[t]),
      .out_data  (trunk_load_data[t])
    );
  end

  for (genvar r = 0; r < 4; r++) begin : g_load_row
    mme_load_station #(.ROWS(4'(1 << r))) u_station (
      .clk       (clk),
      .core_rst  (core_rst),
      .scan_en   (scan_en),
      .in_valid  (trunk_load_valid[r/2]),
      .in_row    (trunk_load_row[r/2]),
      .in_kind   (trunk_load_kind[r/2]),
      .in_sel    (trunk_load_sel[r/2]),
      .in_addr   (trunk_load_addr[r/2]),
      .in_data   (trunk_load_data[r/2]),
      .out_valid (row_load_valid[r]),
      .out_row   (row_load_row[r]),
      .out_kind  (row_load_kind[r]),
      .out_sel   (row_load_sel[r]),
      .out_addr  (row_load_addr[r]),
      .out_data  (row_load_data[r])
    );
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]   tile_result_valid;
  logic [255:0] tile_result_data;
  logic [7:0]   tile_code_free;
  logic [7:0]   tile_book_free;

  mme_tile u_tile_0 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .bcast_valid        (row_bcast_valid[0]),
    .bcast_step         (row_bcast_step[0]),
    .bcast_code_sel     (row_bcast_code_sel[0]),
    .bcast_book_sel     (row_bcast_book_sel[0]),
    .bcast_code_release (row_bcast_code_release[0]),
    .bcast_book_release (row_bcast_book_release[0]),
    .bcast_data         (row_bcast_data[0]),
    .load_valid         (row_load_valid[0]),
    .load_kind          (row_load_kind[0]),
    .load_sel           (row_load_sel[0]),
    .load_addr          (row_load_addr[0]),
    .load_data          (row_load_data[0][127:0]),
    .result_valid       (tile_result_valid[0]),
    .result_data        (tile_result_data[31:0]),
    .result_code_free   (tile_code_free[0]),
    .result_book_free   (tile_book_free[0])
  );

  mme_tile u_tile_1 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .bcast_valid        (row_bcast_valid[0]),
    .bcast_step         (row_bcast_step[0]),
    .bcast_code_sel     (row_bcast_code_sel[0]),
    .bcast_book_sel     (row_bcast_book_sel[0]),
    .bcast_code_release (row_bcast_code_release[0]),
    .bcast_book_release (row_bcast_book_release[0]),
    .bcast_data         (row_bcast_data[0]),
    .load_valid         (row_load_valid[0]),
    .load_kind          (row_load_kind[0]),
    .load_sel           (row_load_sel[0]),
    .load_addr          (row_load_addr[0]),
    .load_data          (row_load_data[0][255:128]),
    .result_valid       (tile_result_valid[1]),
    .result_data        (tile_result_data[63:32]),
    .result_code_free   (tile_code_free[1]),
    .result_book_free   (tile_book_free[1])
  );

  mme_tile u_tile_2 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .bcast_valid        (row_bcast_valid[1]),
    .bcast_step         (row_bcast_step[1]),
    .bcast_code_sel     (row_bcast_code_sel[1]),
    .bcast_book_sel     (row_bcast_book_sel[1]),
    .bcast_code_release (row_bcast_code_release[1]),
    .bcast_book_release (row_bcast_book_release[1]),
    .bcast_data         (row_bcast_data[1]),
    .load_valid         (row_load_valid[1]),
    .load_kind          (row_load_kind[1]),
    .load_sel           (row_load_sel[1]),
    .load_addr          (row_load_addr[1]),
    .load_data          (row_load_data[1][127:0]),
    .result_valid       (tile_result_valid[2]),
    .result_data        (tile_result_data[95:64]),
    .result_code_free   (tile_code_free[2]),
    .result_book_free   (tile_book_free[2])
  );

  mme_tile u_tile_3 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .bcast_valid        (row_bcast_valid[1]),
    .bcast_step         (row_bcast_step[1]),
    .bcast_code_sel     (row_bcast_code_sel[1]),
    .bcast_book_sel     (row_bcast_book_sel[1]),
    .bcast_code_release (row_bcast_code_release[1]),
    .bcast_book_release (row_bcast_book_release[1]),
    .bcast_data         (row_bcast_data[1]),
    .load_valid         (row_load_valid[1]),
    .load_kind          (row_load_kind[1]),
    .load_sel           (row_load_sel[1]),
    .load_addr          (row_load_addr[1]),
    .load_data          (row_load_data[1][255:128]),
    .result_valid       (tile_result_valid[3]),
    .result_data        (tile_result_data[127:96]),
    .result_code_free   (tile_code_free[3]),
    .result_book_free   (tile_book_free[3])
  );

  mme_tile u_tile_4 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .bcast_valid        (row_bcast_valid[2]),
    .bcast_step         (row_bcast_step[2]),
    .bcast_code_sel     (row_bcast_code_sel[2]),
    .bcast_book_sel     (row_bcast_book_sel[2]),
    .bcast_code_release (row_bcast_code_release[2]),
    .bcast_book_release (row_bcast_book_release[2]),
    .bcast_data         (row_bcast_data[2]),
    .load_valid         (row_load_valid[2]),
    .load_kind          (row_load_kind[2]),
    .load_sel           (row_load_sel[2]),
    .load_addr          (row_load_addr[2]),
    .load_data          (row_load_data[2][127:0]),
    .result_valid       (tile_result_valid[4]),
    .result_data        (tile_result_data[159:128]),
    .result_code_free   (tile_code_free[4]),
    .result_book_free   (tile_book_free[4])
  );

  mme_tile u_tile_5 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .bcast_valid        (row_bcast_valid[2]),
    .bcast_step         (row_bcast_step[2]),
    .bcast_code_sel     (row_bcast_code_sel[2]),
    .bcast_book_sel     (row_bcast_book_sel[2]),
    .bcast_code_release (row_bcast_code_release[2]),
    .bcast_book_release (row_bcast_book_release[2]),
    .bcast_data         (row_bcast_data[2]),
    .load_valid         (row_load_valid[2]),
    .load_kind          (row_load_kind[2]),
    .load_sel           (row_load_sel[2]),
    .load_addr          (row_load_addr[2]),
    .load_data          (row_load_data[2][255:128]),
    .result_valid       (tile_result_valid[5]),
    .result_data        (tile_result_data[191:160]),
    .result_code_free   (tile_code_free[5]),
    .result_book_free   (tile_book_free[5])
  );

  mme_tile u_tile_6 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .bcast_valid        (row_bcast_valid[3]),
    .bcast_step         (row_bcast_step[3]),
    .bcast_code_sel     (row_bcast_code_sel[3]),
    .bcast_book_sel     (row_bcast_book_sel[3]),
    .bcast_code_release (row_bcast_code_release[3]),
    .bcast_book_release (row_bcast_book_release[3]),
    .bcast_data         (row_bcast_data[3]),
    .load_valid         (row_load_valid[3]),
    .load_kind          (row_load_kind[3]),
    .load_sel           (row_load_sel[3]),
    .load_addr          (row_load_addr[3]),
    .load_data          (row_load_data[3][127:0]),
    .result_valid       (tile_result_valid[6]),
    .result_data        (tile_result_data[223:192]),
    .result_code_free   (tile_code_free[6]),
    .result_book_free   (tile_book_free[6])
  );

  mme_tile u_tile_7 (
    .clk                (clk),
    .rst_n              (row_tile_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .bcast_valid        (row_bcast_valid[3]),
    .bcast_step         (row_bcast_step[3]),
    .bcast_code_sel     (row_bcast_code_sel[3]),
    .bcast_book_sel     (row_bcast_book_sel[3]),
    .bcast_code_release (row_bcast_code_release[3]),
    .bcast_book_release (row_bcast_book_release[3]),
    .bcast_data         (row_bcast_data[3]),
    .load_valid         (row_load_valid[3]),
    .load_kind          (row_load_kind[3]),
    .load_sel           (row_load_sel[3]),
    .load_addr          (row_load_addr[3]),
    .load_data          (row_load_data[3][255:128]),
    .result_valid       (tile_result_valid[7]),
    .result_data        (tile_result_data[255:224]),
    .result_code_free   (tile_code_free[7]),
    .result_book_free   (tile_book_free[7])
  );

  assign scan_out[36:32] = 5'd0;

  // ==========================================================================
  // Result and release stations
  // ==========================================================================

  // Every tile sees three stations on the way back, so the eight result
  // words and release pulses reach the scatter in the same cycle.
  logic [7:0]   row_result_valid;
  logic [255:0] row_result_data;
  logic [7:0]   row_code_free;
  logic [7:0]   row_book_free;

  for (genvar r = 0; r < 4; r++) begin : g_result_row
    mme_result_station #(.TILES(2)) u_station (
      .clk           (clk),
      .in_valid      (tile_result_valid[2*r +: 2]),
      .in_data       (tile_result_data[64*r +: 64]),
      .in_code_free  (tile_code_free[2*r +: 2]),
      .in_book_free  (tile_book_free[2*r +: 2]),
      .out_valid     (row_result_valid[2*r +: 2]),
      .out_data      (row_result_data[64*r +: 64]),
      .out_code_free (row_code_free[2*r +: 2]),
      .out_book_free (row_book_free[2*r +: 2])
    );
  end

  logic [7:0]   trunk_result_valid;
  logic [255:0] trunk_result_data;
  logic [7:0]   trunk_code_free;
  logic [7:0]   trunk_book_free;

  for (genvar t = 0; t < 2; t++) begin : g_result_trunk
    mme_result_station #(.TILES(4)) u_station (
      .clk           (clk),
      .in_valid      (row_result_valid[4*t +: 4]),
      .in_data       (row_result_data[128*t +: 128]),
      .in_code_free  (row_code_free[4*t +: 4]),
      .in_book_free  (row_book_free[4*t +: 4]),
      .out_valid     (trunk_result_valid[4*t +: 4]),
      .out_data      (trunk_result_data[128*t +: 128]),
      .out_code_free (trunk_code_free[4*t +: 4]),
      .out_book_free (trunk_book_free[4*t +: 4])
    );
  end

  logic [7:0]   scatter_result_valid;
  logic [255:0] scatter_result_data;
  logic [7:0]   head_code_free;
  logic [7:0]   head_book_free;

  mme_result_station #(.TILES(8)) u_result_head (
    .clk           (clk),
    .in_valid      (trunk_result_valid),
    .in_data       (trunk_result_data),
    .in_code_free  (trunk_code_free),
    .in_book_free  (trunk_book_free),
    .out_valid     (scatter_result_valid),
    .out_data      (scatter_result_data),
    .out_code_free (head_code_free),
    .out_book_free (head_book_free)
  );

  // The tiles run in lockstep, so their last-read reports coincide
  assign code_free = &head_code_free;
  assign book_free = &head_book_free;

  // ==========================================================================
  // Scatter
  // ==========================================================================

  mme_scatter u_scatter (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .row_push          (row_push),
    .row_token_a       (row_token_a),
    .row_token_b       (row_token_b),
    .row_slot_a        (row_slot_a),
    .row_slot_b        (row_slot_b),
    .row_has_b         (row_has_b),
    .row_gate_a        (row_gate_a),
    .row_gate_b        (row_gate_b),
    .row_expert        (row_expert),
    .row_block         (row_block),
    .row_room          (row_room),
    .tile_result_valid (scatter_result_valid),
    .tile_result_data  (scatter_result_data),
    .out_valid         (scatter_valid),
    .out_ready         (scatter_ready),
    .out_data          (scatter_data),
    .out_tag           (scatter_tag),
    .idle              (scatter_idle)
  );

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

  // Row stations two behind the head
  for (genvar r = 0; r < 4; r++) begin : g_lead_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
      (row_bcast_valid[r] == $past(head_valid, 2))
      && (row_bcast_step[r] == $past(head_step, 2))
      && (row_bcast_data[r] == $past(head_bcast_data, 2)));
  end

  // Reports of all tiles together
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    (head_code_free == 8'h00) || (head_code_free == 8'hff));

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || reset_cycles != 3'd4)
    (head_book_free == 8'h00) || (head_book_free == 8'hff));

endmodule
