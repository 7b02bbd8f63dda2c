// ============================================================================
// xcheck_tb.sv : control outputs known after reset from all-X
// ============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.7407;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS      = 80.0;

  // The release falls between edges of both clocks
  localparam real RELEASE_SKEW_NS = 0.3;

  localparam int IDLE_CYCLES     = 300;
  localparam int TAIL_CYCLES     = 100;
  localparam int APB_WAIT_LIMIT  = 64;
  localparam int SHOWN_ERRORS    = 10;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE       = 32'h4D4D_4531;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic         clk       = 1'b0;
  logic         apb_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         apb_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;

  logic         route_ready;
  logic         gather_valid;
  logic [31:0]  gather_data;
  logic         act_ready;
  logic         weight_ready;
  logic         result_valid;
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
    .route_valid   (1'b0),
    .route_ready   (route_ready),
    .route_data    (64'd0),
    .route_last    (1'b0),
    .gather_valid  (gather_valid),
    .gather_ready  (1'b1),
    .gather_data   (gather_data),
    .act_valid     (1'b0),
    .act_ready     (act_ready),
    .act_data      (256'd0),
    .act_epoch     (2'd0),
    .weight_valid  (1'b0),
    .weight_ready  (weight_ready),
    .weight_data   (256'd0),
    .weight_kind   (1'b0),
    .weight_expert (6'd0),
    .weight_block  (8'd0),
    .weight_epoch  (2'd0),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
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
  // Monitor
  // ==========================================================================
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   error_count   = 0;

  task automatic check_known(input string name, input logic [36:0] value, input int bits);
    for (int i = 0; i < bits; i++) begin
      if ($isunknown(value[i])) begin
        unknown_count++;
        if (unknown_count <= SHOWN_ERRORS) begin
          $display("[%0t] xcheck: %s bit %0d is %b", $time, name, i, value[i]);
        end
      end
    end
  endtask

  task automatic check_outputs();
    check_known("route_ready",  37'(route_ready),  1);
    check_known("gather_valid", 37'(gather_valid), 1);
    check_known("act_ready",    37'(act_ready),    1);
    check_known("weight_ready", 37'(weight_ready), 1);
    check_known("result_valid", 37'(result_valid), 1);
    check_known("apb_ready",    37'(apb_ready),    1);
    check_known("apb_slverr",   37'(apb_slverr),   1);
    check_known("scan_out",     scan_out,          37);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ==========================================================================
  // APB access
  // ==========================================================================
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_clk);
    apb_sel   <= 1'b1;
    apb_write <= write;
    apb_addr  <= address;
    apb_wdata <= data;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_ready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (apb_ready !== 1'b1) begin
      error_count++;
      $display("[%0t] xcheck: access to 0x%03h not answered in %0d cycles", $time, address, APB_WAIT_LIMIT);
    end
    read_data = apb_rdata;
    error     = apb_slverr;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #(RESET_NS + RELEASE_SKEW_NS);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    checking  = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // APB access
    apb_access(1'b0, ADDRESS_ID, '0, read_data, read_error);
    if (read_data !== ID_VALUE || read_error !== 1'b0) begin
      error_count++;
      $display("[%0t] xcheck: ID read 0x%08h, error %b", $time, read_data, read_error);
    end
    apb_access(1'b1, ADDRESS_CTRL, 32'h0000_0001, read_data, read_error);
    if (read_error !== 1'b0) begin
      error_count++;
      $display("[%0t] xcheck: CTRL write gave error %b", $time, read_error);
    end
    apb_access(1'b0, ADDRESS_STATUS, '0, read_data, read_error);
    if ($isunknown(read_data) || read_error !== 1'b0) begin
      error_count++;
      $display("[%0t] xcheck: STATUS read 0x%08h, error %b", $time, read_data, read_error);
    end

    // Idle again
    repeat (TAIL_CYCLES) @(posedge clk);

    // Verdict
    $display("xcheck: %0d unknown output bits, %0d access errors", unknown_count, error_count);
    if (unknown_count > 0 || error_count > 0) begin
      $error("xcheck: control outputs unknown or access failed");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
