// SRAM test enable checker

`timescale 1ns/1ps

module mbist_idle (
  input logic clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic mbist_en,
  input logic registered_enable,
  input logic patch_valid,
  input logic patch_ready,
  input logic req_valid,
  input logic req_ready
);

  localparam int PRINT_LIMIT = 20;

  logic enable_before = 1'bx;
  bit core_up_before = 1'b0;
  longint edge_index = 0;
  longint edges_checked = 0;
  int rises = 0;
  int falls = 0;
  int violations = 0;

  function automatic string count(longint number, string noun);
    return $sformatf("%0d %s%s", number, noun, number == 1 ? "" : "s");
  endfunction

  function automatic void violation(string reason);
    violations++;
    if (violations <= PRINT_LIMIT) begin
      $display("BENCH FAIL mbist idle: %s (at %0.1f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  always @(posedge clk) begin : sampler
    bit rise;
    bit fall;
    edge_index++;
    rise = mbist_en === 1'b1 && enable_before === 1'b0;
    fall = mbist_en === 1'b0 && enable_before === 1'b1;

    if (rst_n === 1'b1) begin
      edges_checked++;

      // Check that nothing is offered at the first edge that sees mbist_en high
      // The paths from mbist_en to the ready outputs have two cycles, so the
      // ready outputs may still show the functional value at this edge.
      if (rise) begin
        rises++;
        if (patch_valid !== 1'b0 || req_valid !== 1'b0)
          violation($sformatf("patch_valid %b, req_valid %b at edge %0d, the first that samples mbist_en high",
                              patch_valid, req_valid, edge_index));
      end

      // Check both ready outputs and the registered copy of mbist_en after the fall
      if (fall) begin
        falls++;
        if (patch_ready !== 1'b0 || req_ready !== 1'b0)
          violation($sformatf("patch_ready %b, req_ready %b at edge %0d, the first that samples mbist_en low again",
                              patch_ready, req_ready, edge_index));
        if (core_up_before && core_rst_n === 1'b1 && registered_enable !== 1'b1)
          violation($sformatf("registered copy of mbist_en %b at edge %0d, the first that samples mbist_en low again",
                              registered_enable, edge_index));
      end
    end

    enable_before = mbist_en;
    core_up_before = core_rst_n === 1'b1;
  end

  final begin
    if (edges_checked == 0) violation("rst_n never sampled high, nothing checked");
    if (violations == 0)
      $display("mbist idle: PASS, %s and %s checked in %s", count(rises, "rise"), count(falls, "fall"),
               count(edges_checked, "edge"));
    else
      $display("mbist idle: FAIL, %s, %s and %s checked in %s", count(violations, "violation"), count(rises, "rise"),
               count(falls, "fall"), count(edges_checked, "edge"));
  end

endmodule

bind sterna_csc mbist_idle u_mbist_idle (
  .clk               (clk),
  .rst_n             (rst_n),
  .core_rst_n        (core_rst_n),
  .mbist_en          (mbist_en),
  .registered_enable (u_mbist.en_p),
  .patch_valid       (patch_valid),
  .patch_ready       (patch_ready),
  .req_valid         (req_valid),
  .req_ready         (req_ready)
);
