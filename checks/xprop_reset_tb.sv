// ============================================================================
// xprop_reset_tb.sv : control outputs known after each reset alone
// ============================================================================
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CORE_PERIOD = 7.35;
  localparam real CFG_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 24;
  localparam int  FIRST_CHECK  = 2;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // ==========================================================================
  // Two copies from an all-X start
  // ==========================================================================

  // Copy 0 resets clk_core first and clk_cfg second, copy 1 the other way
  // round. Every input but the resets is held at a known value throughout.
  for (genvar run = 0; run < 2; run++) begin : g_run
    logic         rst_core_n = 1'b1;
    logic         rst_cfg_n  = 1'b1;
    logic         lin_ready;
    logic         lout_valid;
    logic         lout_first;
    logic [3:0]   lout_nconv;
    logic [95:0]  lout_data;
    logic [191:0] pt_out;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [7:0]   scan_out;
    logic         core_armed = 1'b0;
    logic         cfg_armed  = 1'b0;
    logic         finished   = 1'b0;
    int           errors     = 0;
    int           samples    = 0;
    logic [2:0]   at_start;

    nlsolver u_dut (
      .clk_core   (clk_core),
      .clk_cfg    (clk_cfg),
      .rst_core_n (rst_core_n),
      .rst_cfg_n  (rst_cfg_n),
      .lin_valid  (1'b0),
      .lin_first  (1'b0),
      .lin_topo   (4'h0),
      .lin_data   (96'h0),
      .lin_ready  (lin_ready),
      .lout_valid (lout_valid),
      .lout_first (lout_first),
      .lout_nconv (lout_nconv),
      .lout_data  (lout_data),
      .lout_ready (1'b1),
      .pt_in      (192'h0),
      .pt_out     (pt_out),
      .cfg_req    (1'b0),
      .cfg_we     (1'b0),
      .cfg_addr   (16'h0),
      .cfg_wdata  (32'h0),
      .cfg_ack    (cfg_ack),
      .cfg_rdata  (cfg_rdata),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (8'h00),
      .scan_out   (scan_out)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    // lin_ready, lout_valid and cfg_ack must also be low, since ENABLE stays
    // clear and no request is made
    always @(negedge clk_core) begin
      if (core_armed) begin
        samples++;
        if ($isunknown({lin_ready, lout_valid, lout_first, lout_nconv, scan_out})
            || lin_ready || lout_valid) begin
          if (errors < 8) begin
            $display("copy %0d, %0.2f ns: lin_ready %b lout_valid %b lout_first %b lout_nconv %b scan_out %b",
                     run, $realtime, lin_ready, lout_valid, lout_first, lout_nconv, scan_out);
          end
          errors++;
        end
      end
    end

    always @(negedge clk_cfg) begin
      if (cfg_armed) begin
        samples++;
        if ($isunknown(cfg_ack) || cfg_ack) begin
          if (errors < 8) begin
            $display("copy %0d, %0.2f ns: cfg_ack %b", run, $realtime, cfg_ack);
          end
          errors++;
        end
      end
    end

    // ========================================================================
    // Resets, one domain at a time
    // ========================================================================

    // Each reset edge falls 1.3 ns after a clock edge, clear of both clocks
    initial begin
      repeat (4) @(posedge clk_cfg);
      at_start = {lin_ready, lout_valid, cfg_ack};
      for (int step = 0; step < 2; step++) begin
        if ((step + run) % 2 == 0) begin
          #1.3 rst_core_n = 1'b0;
          repeat (FIRST_CHECK) @(posedge clk_core);
          core_armed = 1'b1;
          repeat (RESET_CYCLES - FIRST_CHECK) @(posedge clk_core);
          #1.3 rst_core_n = 1'b1;
          repeat (AFTER_CYCLES) @(posedge clk_core);
        end else begin
          #1.3 rst_cfg_n = 1'b0;
          repeat (FIRST_CHECK) @(posedge clk_cfg);
          cfg_armed = 1'b1;
          repeat (RESET_CYCLES - FIRST_CHECK) @(posedge clk_cfg);
          #1.3 rst_cfg_n = 1'b1;
          repeat (AFTER_CYCLES) @(posedge clk_cfg);
        end
      end
      finished = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    wait (g_run[0].finished && g_run[1].finished);
    $display("copy  first reset  start (lin_ready lout_valid cfg_ack)  samples  unknown or wrong");
    $display("0     clk_core     %b %34s %7d  %16d", g_run[0].at_start, "", g_run[0].samples, g_run[0].errors);
    $display("1     clk_cfg      %b %34s %7d  %16d", g_run[1].at_start, "", g_run[1].samples, g_run[1].errors);
    if (g_run[0].errors + g_run[1].errors > 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
