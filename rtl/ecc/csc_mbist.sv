// SRAM test access

module csc_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            mbist_en,
  input  logic [2:0]      mbist_sel,
  input  logic            mbist_men,
  input  logic            mbist_wen,
  input  logic            mbist_ren,
  input  logic [7:0]      mbist_addr,
  input  logic [47:0]     mbist_din,
  output logic [47:0]     mbist_dout,
  input  logic            write_valid,
  input  logic            write_buffer,
  input  logic            write_parity,
  input  logic [7:0]      write_address,
  input  logic [1:0][63:0] write_word,
  input  logic            ecc_plane,
  output logic            functional_off,
  output logic            test_mode,
  output logic            hold,
  output logic [7:0]      bus_select,
  output logic            bus_write,
  output logic            bus_read,
  output logic [7:0]      bus_address,
  output logic [1:0][63:0] bus_data,
  output logic            bus_plane,
  output logic            test_pick,
  output logic            test_buffer,
  input  logic [3:0][63:0] bank_read
);

  logic       port_clk;
  logic       en_p;
  logic [2:0] sel_p;
  logic       men_p;
  logic       wen_p;
  logic       ren_p;
  logic [7:0] addr_p;
  logic [47:0] din_p;
  logic [6:0] check_p;
  logic       plane_sync;
  logic [63:0] test_word;
  logic       enable_q;
  logic       test_read;
  logic [2:0] read_q;
  logic [2:0] select_0_q;
  logic [2:0] select_1_q;
  logic [2:0] select_2_q;
  logic       plane_0_q;
  logic       plane_1_q;
  logic       plane_2_q;
  logic [2:0] select_clk;
  logic       dout_clk;

  // Register the test port
  // The port registers sit at the south edge, so that the paths from the
  // port budget end there and a whole cycle is left to reach the eight
  // macros' input clock gates. Every test access takes effect one cycle
  // after it is sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_p <= 1'b0;
    end else begin
      en_p <= mbist_en;
    end
  end

  csc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (mbist_en || en_p),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_p <= '0;
      men_p <= 1'b0;
      wen_p <= 1'b0;
      ren_p <= 1'b0;
    end else begin
      sel_p <= mbist_sel;
      men_p <= mbist_men;
      wen_p <= mbist_wen;
      ren_p <= mbist_ren;
    end
  end

  always_ff @(posedge port_clk) begin
    addr_p <= mbist_addr;
    din_p <= mbist_din;
  end

  // Encode the test data
  csc_ecc_encoder u_encoder (
    .data  (din_p),
    .check (check_p)
  );

  // Synchronize the test plane, which is static while mbist_en is high
  csc_sync u_sync_plane (
    .clk (clk),
    .d   (ecc_plane),
    .q   (plane_sync)
  );

  // Keep the functional units off from the port's rise until the registered
  // copy has fallen
  assign functional_off = mbist_en || en_p;

  // Register a second copy of the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= en_p;
    end
  end

  // Disable every macro in the cycle in which the registered enable changes
  assign test_mode = en_p && enable_q;
  assign hold = en_p ^ enable_q;

  // Put the test access or the writer's beat on the shared bus
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (test_mode) begin
        bus_select[m] = men_p && (sel_p == m[2:0]);
      end else begin
        bus_select[m] = write_valid && (write_buffer == m[2]) && (write_parity == m[1]);
      end
    end
  end

  assign bus_write = test_mode ? wen_p : 1'b1;
  assign bus_read = test_mode && ren_p;
  assign bus_address = test_mode ? addr_p : write_address;
  assign bus_plane = test_mode && plane_sync;

  // Place the test data in plane 0 with its check bits, or raw in plane 1
  assign test_word = plane_sync ? {din_p, 16'd0} : {9'd0, check_p, din_p};

  assign bus_data[0] = test_mode ? test_word : write_word[0];
  assign bus_data[1] = test_mode ? test_word : write_word[1];

  // Follow each test read to its capture register
  assign test_read = test_mode && men_p && ren_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[1:0], test_read};
    end
  end

  csc_clock_gate u_gate_select_0 (
    .clk         (clk),
    .enable      (test_read),
    .test_enable (scan_en),
    .gated_clk   (select_clk[0])
  );

  csc_clock_gate u_gate_select_1 (
    .clk         (clk),
    .enable      (read_q[0]),
    .test_enable (scan_en),
    .gated_clk   (select_clk[1])
  );

  csc_clock_gate u_gate_select_2 (
    .clk         (clk),
    .enable      (read_q[1]),
    .test_enable (scan_en),
    .gated_clk   (select_clk[2])
  );

  always_ff @(posedge select_clk[0]) begin
    select_0_q <= sel_p;
    plane_0_q <= plane_sync;
  end

  always_ff @(posedge select_clk[1]) begin
    select_1_q <= select_0_q;
    plane_1_q <= plane_0_q;
  end

  always_ff @(posedge select_clk[2]) begin
    select_2_q <= select_1_q;
    plane_2_q <= plane_1_q;
  end

  // Register the selected capture word
  csc_clock_gate u_gate_dout (
    .clk         (clk),
    .enable      (read_q[2]),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  assign test_pick = read_q[2];
  assign test_buffer = select_2_q[2];

  always_ff @(posedge dout_clk) begin
    mbist_dout <= plane_2_q ? bank_read[select_2_q[1:0]][63:16] : bank_read[select_2_q[1:0]][47:0];
  end

endmodule
