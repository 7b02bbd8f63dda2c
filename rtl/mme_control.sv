// ============================================================================
// mme_control.sv : resets, APB registers and their clock crossings
// ============================================================================
module mme_control (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  output logic        core_rst,
  output logic        tile_rst_n,
  output logic        core_run,
  output logic [1:0]  epoch,
  output logic        cfg_enable,
  output logic [7:0]  cfg_blocks_m1,
  input  logic        stat_busy,
  input  logic        err_dup_set,
  input  logic        err_expert_set,
  input  logic        err_weight_set,
  input  logic        batch_done
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Each reset pin is sampled in both domains. Assertion and release are
  // both synchronous, because an asynchronous assertion would break setup
  // at the registers and clock-gate enables that the reset drives.
  logic apb_reset_n_at_apb;
  logic core_reset_n_at_apb;
  logic core_reset_n_at_core;
  logic apb_reset_n_at_core;

  mme_sync u_apb_reset_at_apb (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n_at_apb)
  );

  mme_sync u_core_reset_at_apb (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_reset_n_at_apb)
  );

  mme_sync u_core_reset_at_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_at_core)
  );

  mme_sync u_apb_reset_at_core (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n_at_core)
  );

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  // APB to core
  logic        cfg_request;
  logic        cfg_request_at_core;
  logic [8:0]  cfg_hold;
  logic        snapshot_request;
  logic        snapshot_request_at_core;
  logic [2:0]  clear_toggle;
  logic [2:0]  clear_toggle_at_core;

  // Core to APB
  logic        cfg_acknowledge;
  logic        cfg_acknowledge_at_apb;
  logic        snapshot_acknowledge;
  logic        snapshot_acknowledge_at_apb;
  logic [15:0] snapshot_count;
  logic [2:0]  clear_echo;
  logic [2:0]  clear_echo_at_apb;
  logic        status_busy;
  logic        status_busy_at_apb;
  logic [2:0]  status_error;
  logic [2:0]  status_error_at_apb;

  mme_sync u_cfg_request_sync (
    .clk (clk),
    .d   (cfg_request),
    .q   (cfg_request_at_core)
  );

  mme_sync u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_at_core)
  );

  mme_sync u_cfg_acknowledge_sync (
    .clk (apb_clk),
    .d   (cfg_acknowledge),
    .q   (cfg_acknowledge_at_apb)
  );

  mme_sync u_snapshot_acknowledge_sync (
    .clk (apb_clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_at_apb)
  );

  mme_sync u_busy_sync (
    .clk (apb_clk),
    .d   (status_busy),
    .q   (status_busy_at_apb)
  );

  for (genvar i = 0; i < 3; i++) begin : g_error_sync
    mme_sync u_clear_toggle_sync (
      .clk (clk),
      .d   (clear_toggle[i]),
      .q   (clear_toggle_at_core[i])
    );

    mme_sync u_clear_echo_sync (
      .clk (apb_clk),
      .d   (clear_echo[i]),
      .q   (clear_echo_at_apb[i])
    );

    mme_sync u_error_sync (
      .clk (apb_clk),
      .d   (status_error[i]),
      .q   (status_error_at_apb[i])
    );
  end

  // ==========================================================================
  // Domain halves
  // ==========================================================================
  mme_apb_regs u_apb_regs (
    .apb_clk                     (apb_clk),
    .apb_reset_n_at_apb          (apb_reset_n_at_apb),
    .core_reset_n_at_apb         (core_reset_n_at_apb),
    .apb_sel                     (apb_sel),
    .apb_enable                  (apb_enable),
    .apb_write                   (apb_write),
    .apb_addr                    (apb_addr),
    .apb_wdata                   (apb_wdata),
    .apb_rdata                   (apb_rdata),
    .apb_ready                   (apb_ready),
    .apb_slverr                  (apb_slverr),
    .cfg_request                 (cfg_request),
    .cfg_hold                    (cfg_hold),
    .cfg_acknowledge_at_apb      (cfg_acknowledge_at_apb),
    .snapshot_request            (snapshot_request),
    .snapshot_acknowledge_at_apb (snapshot_acknowledge_at_apb),
    .snapshot_count              (snapshot_count),
    .clear_toggle                (clear_toggle),
    .clear_echo_at_apb           (clear_echo_at_apb),
    .status_busy_at_apb          (status_busy_at_apb),
    .status_error_at_apb         (status_error_at_apb)
  );

  mme_control_core u_core (
    .clk                      (clk),
    .core_reset_n_at_core     (core_reset_n_at_core),
    .apb_reset_n_at_core      (apb_reset_n_at_core),
    .core_rst                 (core_rst),
    .tile_rst_n               (tile_rst_n),
    .core_run                 (core_run),
    .epoch                    (epoch),
    .cfg_enable               (cfg_enable),
    .cfg_blocks_m1            (cfg_blocks_m1),
    .stat_busy                (stat_busy),
    .err_dup_set              (err_dup_set),
    .err_expert_set           (err_expert_set),
    .err_weight_set           (err_weight_set),
    .batch_done               (batch_done),
    .cfg_request_at_core      (cfg_request_at_core),
    .cfg_hold                 (cfg_hold),
    .cfg_acknowledge          (cfg_acknowledge),
    .snapshot_request_at_core (snapshot_request_at_core),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_count           (snapshot_count),
    .clear_toggle_at_core     (clear_toggle_at_core),
    .clear_echo               (clear_echo),
    .status_busy              (status_busy),
    .status_error             (status_error)
  );

endmodule
