// ============================================================================
// lane_gate_check.sv : lane registers held while their gate is closed
// ============================================================================
module lane_gate_check
  import nlsolver_pkg::*;
(
  input logic             clk_core,
  input logic             core_rst_n,
  input logic             step_end,
  input logic [LANES-1:0] lane_pivfail
);

  localparam int ERROR_LIMIT = 20;

  int   errors                = 0;
  logic reset_seen            = 1'b0;
  int   closed_edges  [LANES] = '{default: 0};
  int   clears        [LANES] = '{default: 0};
  int   idle_clears   [LANES] = '{default: 0};

  always @(core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  function automatic void count_error();
    errors++;
    if (errors == ERROR_LIMIT) begin
      $fatal(1, "lane gate check stopped after %0d errors", ERROR_LIMIT);
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_check

    // ------------------------------------------------------------------------
    // Copy of the lane on the free-running clock
    // ------------------------------------------------------------------------
    // The copy takes the lane's own inputs and sees every edge. Its registers
    // equal the lane's before an edge, so one that moves at an edge with the
    // gate closed is a register whose next value differs from its present
    // value there, or one behind an inner gate that was enabled.
`define LANE_INPUT(name) .name(g_lane[l].u_lane.name),
`define LANE_GATE(path)
`define LANE_REGISTER(path, kind)
    lane #(.INDEX(l)) u_copy (
`include "lane_gate_list.svh"
      .clk       (clk_core),
      .clk_table (clk_core)
    );
`undef LANE_INPUT
`undef LANE_GATE
`undef LANE_REGISTER

    // ------------------------------------------------------------------------
    // Gate state at each edge
    // ------------------------------------------------------------------------
    logic open;
    logic closed;
    logic closed_before = 1'b0;

    assign open   = g_lane[l].lane_open;
    assign closed = (open === 1'b0);

    always @(posedge clk_core) begin
      closed_before <= closed;
      if (closed) begin
        closed_edges[l]++;
      end
      if (step_end === 1'b1 && lane_pivfail[l] === 1'b1) begin
        clears[l]++;
        if (g_lane[l].u_lane.busy === 1'b0) begin
          idle_clears[l]++;
        end
      end
    end

    logic open_reported = 1'b0;

    assert property (@(posedge clk_core) reset_seen && core_rst_n === 1'b1 |-> !$isunknown(open))
      else if (!open_reported) begin
        open_reported = 1'b1;
        $error("lane %0d: lane_open is %b", l, $sampled(open));
        count_error();
      end

    // ------------------------------------------------------------------------
    // Inner gates closed, registers unchanged
    // ------------------------------------------------------------------------
    // Registers without reset start unknown in both, hence ===. Each gate and
    // register is reported once, since a copy that has left the lane differs
    // at many later edges.
`define LANE_INPUT(name)
`define LANE_GATE(path) \
    if (1) begin \
      bit reported = 1'b0; \
      assert property (@(posedge clk_core) closed |-> g_lane[l].u_lane.path.enable === 1'b0) \
        else if (!reported) begin \
          reported = 1'b1; \
          $error("lane %0d: inner gate %s enabled (%b) with the lane gate closed", \
                 l, `"path`", $sampled(g_lane[l].u_lane.path.enable)); \
          count_error(); \
        end \
    end
`define LANE_REGISTER(path, kind) \
    if (1) begin \
      bit reported = 1'b0; \
      assert property (@(posedge clk_core) g_lane[l].u_lane.path === u_copy.path) \
        else if (!reported) begin \
          reported = 1'b1; \
          if ($sampled(closed_before)) begin \
            $error("lane %0d: register %s, %s, would change from %h to %h at an edge with the lane gate closed", \
                   l, `"path`", kind, $sampled(g_lane[l].u_lane.path), $sampled(u_copy.path)); \
          end else begin \
            $error("lane %0d: register %s, %s, is %h against %h in the copy after an edge with the lane gate open", \
                   l, `"path`", kind, $sampled(g_lane[l].u_lane.path), $sampled(u_copy.path)); \
          end \
          count_error(); \
        end \
    end
`include "lane_gate_list.svh"
`undef LANE_INPUT
`undef LANE_GATE
`undef LANE_REGISTER

  end

  // --------------------------------------------------------------------------
  // Coverage of the run
  // --------------------------------------------------------------------------
  string summary;
  int    file;

  final begin
    if ($value$plusargs("lane_gate_summary=%s", summary)) begin
      file = $fopen(summary, "w");
      for (int l = 0; l < LANES; l++) begin
        $fdisplay(file, "closed %0d %0d", l, closed_edges[l]);
        $fdisplay(file, "clears %0d %0d", l, clears[l]);
        $fdisplay(file, "idle_clears %0d %0d", l, idle_clears[l]);
      end
      $fclose(file);
    end
  end

endmodule

bind nlsolver lane_gate_check u_lane_gate_check (
  .clk_core     (clk_core),
  .core_rst_n   (core_rst_n),
  .step_end     (step_end),
  .lane_pivfail (lane_pivfail)
);
