// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_NS = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic patch_valid = 1'b0;
  logic patch_ready;
  logic patch_last = 1'b0;
  logic [95:0] patch_data = '0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [11:0] req_x = '0;
  logic [11:0] req_y = '0;
  logic res_valid;
  logic [9:0] res_velocity;
  logic [7:0] res_variance;
  logic [15:0] res_power;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic [2:0] mbist_sel = '0;
  logic mbist_men = 1'b0;
  logic mbist_wen = 1'b0;
  logic mbist_ren = 1'b0;
  logic [7:0] mbist_addr = '0;
  logic [47:0] mbist_din = '0;
  logic [47:0] mbist_dout;

  sterna_csc dut (.*);

  // Both clocks at the shift rate, rising in the middle of each cycle
  initial begin
    #(SHIFT_NS / 2.0);
    forever begin
      clk = 1'b1;
      pclk = 1'b1;
      #(SHIFT_NS / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      #(SHIFT_NS / 2.0);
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
    $display("scan: scan_mode 1, scan_en 1, clk and pclk at %0.1f ns, %0d shift cycles", SHIFT_NS, cycles);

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
      #(SHIFT_NS);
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
