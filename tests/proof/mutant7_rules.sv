// Rules of use for the mutant 7 proof

module mutant7_rules #(
  parameter int RESET_EDGES = 2,
  parameter int SCAN_MODE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic req_valid,
  input  logic req_ready,
  input  logic core_rst_n,
  output logic first_step,
  output logic index_valid_free,
  output logic gate_active_free
);

  logic       started = 1'b0;
  logic       clk_last;
  logic       rst_n_last;
  logic       core_rst_n_last;
  logic       req_valid_last;
  logic       req_ready_last;
  logic [1:0] reset_edges_q = 2'd0;
  logic [1:0] reset_edges;
  logic       index_cleared_q;
  logic       index_cleared;
  logic       gate_active_free_q;
  logic       reset_fell_q;
  logic       reset_done_q;
  logic       reset_done;
  logic       clk_rise;
  logic       rst_n_rise;

  // Keep the previous step of the global clock
  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    rst_n_last <= rst_n;
    core_rst_n_last <= core_rst_n;
    req_valid_last <= req_valid;
    req_ready_last <= req_ready;
    reset_edges_q <= reset_edges;
    index_cleared_q <= index_cleared;
    gate_active_free_q <= gate_active_free;
    reset_fell_q <= started && (reset_fell_q || (rst_n_last && !rst_n));
    reset_done_q <= reset_done;
  end

  assign first_step = !started;
  assign clk_rise = started && !clk_last && clk;
  assign rst_n_rise = started && !rst_n_last && rst_n;

  // Count the clk edges that fall wholly inside the low period of rst_n
  // An edge at the step where rst_n falls or rises does not count, because
  // the flops may take it either side of the reset.
  always @* begin
    reset_edges = reset_edges_q;
    if (!rst_n) begin
      if (!started || rst_n_last) begin
        reset_edges = 2'd0;
      end else if (clk_rise && reset_edges_q != 2'd3) begin
        reset_edges = reset_edges_q + 2'd1;
      end
    end
  end

  // Hold rst_n low for the rule's edges
  always @* begin
    if (rst_n_rise) begin
      assume (reset_edges_q >= RESET_EDGES);
    end
  end

  // Hold scan_en low and scan_mode as the run asks
  always @* begin
    assume (!scan_en);
    if (SCAN_MODE == 0) begin
      assume (!scan_mode);
    end
    if (SCAN_MODE == 1) begin
      assume (scan_mode);
    end
  end

  // Mark the core reset once a clk edge has loaded index_valid under it
  // index_valid may differ from its reset until then, and the clock gate
  // of the active registers, whose enable it reaches, until the next low
  // phase of clk.
  always @* begin
    index_cleared = 1'b0;
    if (!core_rst_n && started && !core_rst_n_last) begin
      index_cleared = index_cleared_q || clk_rise;
    end
  end

  assign index_valid_free = !core_rst_n && !index_cleared;
  assign gate_active_free = index_valid_free || (started && gate_active_free_q && clk);

  // Tie the edge count to the core reset for the induction
  // rst_n holds the core in reset at once in every mode, so an edge that
  // counts for the rule has also loaded index_valid.
  always @* begin
    if (started) begin
      rule_core_reset: assert (rst_n_last || !core_rst_n_last);
      rule_index_cleared: assert (rst_n || reset_edges == 2'd0 || index_cleared);
    end
  end

  // Witness a request taken after a whole reset under the rule
  assign reset_done = rst_n && ((rst_n_rise && reset_fell_q) || (started && reset_done_q));

  always @* begin
    if (started) begin
      witness_request: cover (reset_done_q && clk_rise && core_rst_n_last && req_valid_last && req_ready_last);
    end
  end

endmodule
