// ============================================================================
// scan_flush_tb.sv : shift flush through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int          CHAINS = 8;
  localparam real         PERIOD = 50.0;
  localparam logic [7:0]  MARKER = 8'b1110_1001;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================
  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [95:0]  lout_data;
  logic [191:0] pt_out;
  logic [31:0]  cfg_rdata;
  logic [3:0]   lout_nconv;
  logic         lin_ready;
  logic         lout_valid;
  logic         lout_first;
  logic         cfg_ack;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks come from the tester at the shift period
  nlsolver dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .lin_valid  (1'b0),
    .lin_first  (1'b0),
    .lin_topo   (4'h0),
    .lin_data   (96'h0),
    .lin_ready  (lin_ready),
    .lout_valid (lout_valid),
    .lout_first (lout_first),
    .lout_nconv (lout_nconv),
    .lout_data  (lout_data),
    .lout_ready (1'b0),
    .pt_in      (192'h0),
    .pt_out     (pt_out),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Shift stream
  // ==========================================================================

  // The marker holds a run of three ones, which 0011 never does, so its
  // arrival at scan_out measures the chain length
  function automatic logic stream_bit(int index);
    if (index < 8) begin
      return MARKER[7 - index];
    end
    return ((index - 8) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================
  int         expected [CHAINS];
  int         measured [CHAINS];
  int         compared [CHAINS];
  int         mismatches [CHAINS];
  logic [7:0] history [CHAINS];
  int         longest;
  int         failures;
  logic       observed;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k]) || expected[k] < 1) begin
        $fatal(1, "no length given for chain %0d", k);
      end
      if (expected[k] > longest) begin
        longest = expected[k];
      end
      measured[k]   = -1;
      compared[k]   = 0;
      mismatches[k] = 0;
      history[k]    = 'x;
    end

    // Scan inputs change on the falling edge, and each scan output is sampled
    // there before, so sample n follows n rising edges and carries bit n - L
    for (int n = 0; n < 2 * longest + 16; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed   = scan_out[k];
        history[k] = {history[k][6:0], observed};
        if (measured[k] < 0 && history[k] === MARKER) begin
          measured[k] = n - 7;
        end
        if (n >= expected[k]) begin
          compared[k]++;
          if (observed !== stream_bit(n - expected[k])) begin
            if (mismatches[k] < 4) begin
              $display("chain %0d: shift %0d: scan_out %b, expected %b", k, n, observed,
                       stream_bit(n - expected[k]));
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = stream_bit(n);
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    failures = 0;
    $display("chain  expected  measured  compared  mismatches");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %8d  %8d  %8d  %10d", k, expected[k], measured[k], compared[k], mismatches[k]);
      if (measured[k] != expected[k] || mismatches[k] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
