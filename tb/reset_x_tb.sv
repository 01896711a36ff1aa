// Reset check with idle inputs

`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_START_NS = 61.7;
  localparam int CYCLES = 400;

  `include "tb/csc_bench.svh"

  // Clocks, asynchronous to each other
  initial run_clk();

  initial run_pclk();

  // Outputs of each clock, as one word
  wire [35:0] core_outputs = {patch_ready, req_ready, res_valid, res_velocity, res_variance, res_power};
  wire [9:0] apb_outputs = {apb_ready, apb_slverr, scan_out};

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int reported = 0;
  logic [31:0] signature = 32'h0;

  function automatic logic [31:0] fold(logic [31:0] value, logic [63:0] word);
    logic [31:0] mixed = value ^ word[31:0] ^ word[63:32];
    return {mixed[30:0], mixed[31]} * 32'h9E37_79B1 + 32'h7F4A_7C15;
  endfunction

  function automatic void judge(string clock_name, logic [63:0] word, string names, string value);
    samples++;
    if ($isunknown(word)) begin
      unknown++;
      if (reported < 10) begin
        $display("reset: unknown %s output at %0.1f ns: %s = %s", clock_name, $realtime, names, value);
        reported++;
      end
    end
    signature = fold(signature, word);
  endfunction

  // Sample between rising edges
  always @(negedge clk) begin
    if (checking)
      judge("clk", 64'(core_outputs), "{patch_ready, req_ready, res_valid, res_velocity, res_variance, res_power}",
            $sformatf("%b", core_outputs));
  end

  always @(negedge pclk) begin
    if (checking) judge("pclk", 64'(apb_outputs), "{apb_ready, apb_slverr, scan_out}", $sformatf("%b", apb_outputs));
  end

  initial begin
    $display("reset: inputs idle, clk %0.1f ns, pclk %0.1f ns", CLK_NS, PCLK_NS);

    // Show the start state, then hold both resets for exactly their least length
    #(RESET_START_NS - 1.0);
    $display("reset: outputs before reset %b %b", core_outputs, apb_outputs);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset: both resets asserted at %0.1f ns", $realtime);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset: both resets released at %0.1f ns, after %0.1f ns", $realtime, RESET_NS);

    checking = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #1;
    checking = 1'b0;

    $display("reset: %0d samples over %0d clk cycles, %0d unknown", samples, CYCLES, unknown);
    $display("reset: final outputs patch_ready %b req_ready %b res_valid %b apb_ready %b apb_slverr %b scan_out %b",
             patch_ready, req_ready, res_valid, apb_ready, apb_slverr, scan_out);
    $display("reset: signature %08h", signature);
    if (unknown != 0) begin
      $display("RESET X FAIL");
      $error("%0d samples with an unknown output after reset", unknown);
    end
    else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
