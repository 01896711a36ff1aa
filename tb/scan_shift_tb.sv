// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  `include "tb/csc_bench.svh"

  // Both clocks at the shift rate, rising in the middle of each cycle
  initial begin
    #(TESTER_NS / 2.0);
    forever begin
      clk = 1'b1;
      pclk = 1'b1;
      #(TESTER_NS / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      #(TESTER_NS / 2.0);
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Bit k of a chain's input: alternating over one chain length, then a single
  // one followed by a chain length of zeros, then pairs of ones and zeros
  function automatic logic pattern(int chain, int k);
    int size = length[chain];
    if (k < size) return logic'(k % 2);
    if (k <= 2 * size) return logic'(k == size);
    if (k <= 3 * size) return logic'((k - 2 * size - 1) % 4 >= 2);
    return 1'b0;
  endfunction

  function automatic int bits_in(int chain);
    return 3 * length[chain] + 1;
  endfunction

  initial begin
    int cycles;
    int faults;
    cycles = 0;
    faults = 0;

    // Shift mode throughout
    scan_en = 1'b1;
    scan_mode = 1'b1;

    // Read the chains as traced in the netlist
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) || length[c] < 1) begin
        $display("scan: no length for chain %0d", c);
        faults++;
        length[c] = 1;
      end
      if ($value$plusargs($sformatf("chain%0d_inverted=%%d", c), value)) inverted[c] = value[0];
      mismatches[c] = 0;
      compared[c] = 0;
      first_mismatch[c] = -1;
      if (bits_in(c) + length[c] > cycles) cycles = bits_in(c) + length[c];
      $display("scan: chain %0d, %0d flops%s", c, length[c], inverted[c] ? ", inverting" : "");
    end
    $display("scan: scan_mode 1, scan_en 1, clk and pclk at %0.1f ns, %0d shift cycles", TESTER_NS, cycles);

    // Compare what left each chain, then drive its next bit, while both clocks are low
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        logic expected;
        k = m - length[c];
        if (k >= 0 && k < bits_in(c)) begin
          expected = pattern(c, k) ^ inverted[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) first_mismatch[c] = k;
            if (mismatches[c] <= 3)
              $display("scan: chain %0d, bit %0d out after %0d cycles is %b, %b expected", c, k, m, scan_out[c], expected);
          end
        end
        scan_in[c] = m < bits_in(c) ? pattern(c, m) : 1'b0;
      end
      #(TESTER_NS);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d bits compared after %0d cycles, %0d mismatches%s", c, compared[c], length[c],
               mismatches[c], first_mismatch[c] >= 0 ? $sformatf(", first at bit %0d", first_mismatch[c]) : "");
      if (mismatches[c] != 0 || compared[c] != bits_in(c)) faults++;
    end
    if (faults == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", faults);
    end
    $finish;
  end

endmodule
