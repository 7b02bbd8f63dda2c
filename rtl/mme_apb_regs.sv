// ============================================================================
// mme_apb_regs.sv : APB slave and the APB ends of the crossings
// ============================================================================
module mme_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset_n_at_apb,
  input  logic        core_reset_n_at_apb,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        cfg_request,
  output logic [8:0]  cfg_hold,
  input  logic        cfg_acknowledge_at_apb,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge_at_apb,
  input  logic [15:0] snapshot_count,
  output logic [2:0]  clear_toggle,
  input  logic [2:0]  clear_echo_at_apb,
  input  logic        status_busy_at_apb,
  input  logic [2:0]  status_error_at_apb
);

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h008;
  localparam logic [11:0] ADDRESS_ERR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_BATCHES   = 12'h010;
  localparam logic [31:0] ID_VALUE          = 32'h4D4D_4531;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Crossing ends are held clear while either domain is in reset
  logic apb_reset;
  logic core_in_reset;
  logic crossing_reset;

  assign apb_reset      = !apb_reset_n_at_apb;
  assign core_in_reset  = !core_reset_n_at_apb;
  assign crossing_reset = apb_reset || core_in_reset;

  // ==========================================================================
  // Access decode
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_SNAPSHOT
  } access_state_t;

  access_state_t access_state;

  // An access is taken up in the first cycle that apb_sel is seen, so a
  // transfer whose setup phase fell inside the APB reset is still answered.
  logic access_start;

  assign access_start = (access_state == IDLE) && apb_sel && !apb_ready;

  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_clear;
  logic select_batches;

  assign select_id      = apb_addr == ADDRESS_ID;
  assign select_ctrl    = apb_addr == ADDRESS_CTRL;
  assign select_status  = apb_addr == ADDRESS_STATUS;
  assign select_clear   = apb_addr == ADDRESS_ERR_CLEAR;
  assign select_batches = apb_addr == ADDRESS_BATCHES;

  // Errors: unmapped, write to a read-only register, core-side register
  // while the core is in reset
  logic mapped;
  logic read_only;
  logic needs_core;
  logic access_error;
  logic access_waits;

  assign mapped       = select_id || select_ctrl || select_status || select_clear || select_batches;
  assign read_only    = select_id || select_status || select_batches;
  assign needs_core   = select_clear || select_batches;
  assign access_error = !mapped || (apb_write && read_only) || (needs_core && core_in_reset);
  assign access_waits = !access_error && ((select_clear && apb_write) || (select_batches && !apb_write));

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic       ctrl_enable;
  logic [7:0] ctrl_blocks_m1;
  logic       ctrl_write;
  logic       clear_write;

  assign ctrl_write  = access_start && select_ctrl && apb_write;
  assign clear_write = access_start && access_waits && select_clear;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      ctrl_enable    <= 1'b0;
      ctrl_blocks_m1 <= 8'd0;
    end else if (ctrl_write) begin
      ctrl_enable    <= apb_wdata[0];
      ctrl_blocks_m1 <= apb_wdata[15:8];
    end
  end

  // Read data
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign ctrl_value = {16'd0, ctrl_blocks_m1, 7'd0, ctrl_enable};

  // While the core is in reset only the core_reset bit is readable
  assign status_value = core_in_reset ? 32'h8000_0000 : {21'd0, status_error_at_apb, 7'd0, status_busy_at_apb};

  // Writes and errors return zero
  always_comb begin
    read_value = 32'd0;
    if (!apb_write && !access_error) begin
      if (select_id) begin
        read_value = ID_VALUE;
      end else if (select_ctrl) begin
        read_value = ctrl_value;
      end else if (select_status) begin
        read_value = status_value;
      end
    end
  end

  // ==========================================================================
  // Access sequencing
  // ==========================================================================
  logic clear_settled;
  logic snapshot_ready;
  logic snapshot_idle;

  assign clear_settled  = clear_toggle == clear_echo_at_apb;
  assign snapshot_ready = snapshot_request && snapshot_acknowledge_at_apb;
  assign snapshot_idle  = !snapshot_request && !snapshot_acknowledge_at_apb;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      access_state <= IDLE;
      apb_ready    <= 1'b0;
      apb_slverr   <= 1'b0;
      apb_rdata    <= 32'd0;
    end else begin
      if (apb_ready && (apb_enable || !apb_sel)) begin
        apb_ready <= 1'b0;
      end
      case (access_state)
        IDLE: begin
          if (access_start && access_waits) begin
            access_state <= select_clear ? WAIT_CLEAR : WAIT_SNAPSHOT;
          end else if (access_start) begin
            apb_ready  <= 1'b1;
            apb_slverr <= access_error;
            apb_rdata  <= read_value;
          end
        end

        // The write ends once the core has taken every toggle and the error
        // bits it cleared have had time to come back through their
        // synchronizers, so a STATUS read that follows sees the clear.
        WAIT_CLEAR: begin
          if (core_in_reset || clear_settled) begin
            access_state <= IDLE;
            apb_ready    <= 1'b1;
            apb_slverr   <= core_in_reset;
            apb_rdata    <= 32'd0;
          end
        end

        WAIT_SNAPSHOT: begin
          if (core_in_reset) begin
            access_state <= IDLE;
            apb_ready    <= 1'b1;
            apb_slverr   <= 1'b1;
            apb_rdata    <= 32'd0;
          end else if (snapshot_ready) begin
            access_state <= IDLE;
            apb_ready    <= 1'b1;
            apb_slverr   <= 1'b0;
            apb_rdata    <= {16'd0, snapshot_count};
          end
        end

        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration handshake
  // ==========================================================================

  // The held word is loaded one cycle ahead of the request, so it has a
  // whole APB period to settle before the core can sample it.
  logic cfg_pending;
  logic cfg_load;
  logic cfg_loaded;

  assign cfg_load = !crossing_reset && cfg_pending && !cfg_loaded && !cfg_request && !cfg_acknowledge_at_apb;

  always_ff @(posedge apb_clk) begin
    if (crossing_reset) begin
      cfg_pending <= 1'b1;
      cfg_loaded  <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      cfg_pending <= ctrl_write || (cfg_pending && !cfg_load);
      cfg_loaded  <= cfg_load;
      if (cfg_loaded) begin
        cfg_request <= 1'b1;
      end else if (cfg_acknowledge_at_apb) begin
        cfg_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (cfg_load) begin
      cfg_hold <= {ctrl_blocks_m1, ctrl_enable};
    end
  end

  // ==========================================================================
  // Batch count snapshot
  // ==========================================================================
  always_ff @(posedge apb_clk) begin
    if (crossing_reset) begin
      snapshot_request <= 1'b0;
    end else if (access_state == WAIT_SNAPSHOT) begin
      if (snapshot_idle) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ready) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Error clear toggles
  // ==========================================================================
  always_ff @(posedge apb_clk) begin
    if (crossing_reset) begin
      clear_toggle <= 3'd0;
    end else if (clear_write) begin
      clear_toggle <= clear_toggle ^ apb_wdata[10:8];
    end
  end

endmodule
