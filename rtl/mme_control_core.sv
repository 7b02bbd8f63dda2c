// ============================================================================
// mme_control_core.sv : core resets, run gate, epoch and crossing ends
// ============================================================================
module mme_control_core (
  input  logic        clk,
  input  logic        core_reset_n_at_core,
  input  logic        apb_reset_n_at_core,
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
  input  logic        batch_done,
  input  logic        cfg_request_at_core,
  input  logic [8:0]  cfg_hold,
  output logic        cfg_acknowledge,
  input  logic        snapshot_request_at_core,
  output logic        snapshot_acknowledge,
  output logic [15:0] snapshot_count,
  input  logic [2:0]  clear_toggle_at_core,
  output logic [2:0]  clear_echo,
  output logic        status_busy,
  output logic [2:0]  status_error
);

  // Release reaches the farthest tile within this many cycles
  localparam logic [3:0] TILE_RELEASE_CYCLES = 4'd8;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  always_ff @(posedge clk) begin
    core_rst   <= !core_reset_n_at_core;
    tile_rst_n <= core_reset_n_at_core;
  end

  logic apb_reset;
  logic crossing_reset;

  assign apb_reset      = !apb_reset_n_at_core;
  assign crossing_reset = core_rst || apb_reset;

  // ==========================================================================
  // Run gate
  // ==========================================================================
  logic [3:0] release_count;
  logic       tiles_released;
  logic       cfg_received;

  assign tiles_released = release_count == TILE_RELEASE_CYCLES;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      release_count <= 4'd0;
    end else if (!tiles_released) begin
      release_count <= release_count + 4'd1;
    end
  end

  // Drops in the same cycle that core_rst rises
  always_ff @(posedge clk) begin
    core_run <= core_reset_n_at_core && tiles_released && cfg_received;
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================
  // A release while the APB reset is still seen gives 1, so after a reset of
  // both domains the first requests carry epoch 1 whichever release comes first
  always_ff @(posedge clk) begin
    if (core_rst && core_reset_n_at_core) begin
      epoch <= apb_reset ? 2'd1 : epoch + 2'd1;
    end else if (apb_reset && core_rst) begin
      epoch <= 2'd0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // The held word is stable from a cycle before the request rises
  logic cfg_take;

  assign cfg_take = !crossing_reset && cfg_request_at_core && !cfg_acknowledge;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      cfg_acknowledge <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_at_core;
    end
  end

  // An APB reset alone keeps the running configuration
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_enable    <= 1'b0;
      cfg_blocks_m1 <= 8'd0;
      cfg_received  <= 1'b0;
    end else if (cfg_take) begin
      cfg_enable    <= cfg_hold[0];
      cfg_blocks_m1 <= cfg_hold[8:1];
      cfg_received  <= 1'b1;
    end
  end

  // ==========================================================================
  // Batch counter snapshot
  // ==========================================================================
  logic [15:0] batch_count;
  logic        batch_counted;
  logic        snapshot_take;

  assign snapshot_take = !crossing_reset && snapshot_request_at_core && !snapshot_acknowledge;

  // The pulse is registered first so the 16-bit increment has the cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      batch_counted <= 1'b0;
      batch_count   <= 16'd0;
    end else begin
      batch_counted <= batch_done;
      if (batch_counted) begin
        batch_count <= batch_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_at_core;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_count <= batch_count;
    end
  end

  // ==========================================================================
  // Status and sticky errors
  // ==========================================================================
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set   = {err_weight_set, err_expert_set, err_dup_set};
  assign error_clear = (clear_toggle_at_core ^ clear_echo) & {3{!apb_reset}};

  // The echo follows the toggles even in reset, so the APB side never
  // waits on a toggle that the core will not take.
  always_ff @(posedge clk) begin
    clear_echo <= clear_toggle_at_core;
  end

  // An error raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_busy  <= 1'b0;
      status_error <= 3'd0;
    end else begin
      status_busy  <= stat_busy;
      status_error <= (status_error & ~error_clear) | error_set;
    end
  end

endmodule
