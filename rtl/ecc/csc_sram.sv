// Line store SRAM wrapper

module csc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        hold,
  input  logic        test_mode,
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [7:0]  bus_address,
  input  logic [63:0] bus_data,
  input  logic        bus_plane,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic        enable_d;
  logic        write_d;
  logic        read_d;
  logic        test_d;
  logic [7:0]  address_d;
  logic        control_clk;
  logic        data_clk;
  logic        capture_clk;
  logic        test_capture_clk;
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        test_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic        plane_q;
  logic        macro_enable;
  logic [63:0] macro_mask;
  logic [63:0] macro_dout;
  logic        read_done;
  logic        test_done;
  logic [54:0] word_q;
  logic [8:0]  upper_q;

  // Select test or write bus, else the fetch read
  // Functional reads stop in test mode, and nothing passes in the cycle in
  // which mbist_en changes.
  always_comb begin
    enable_d = 1'b0;
    write_d = 1'b0;
    read_d = 1'b0;
    test_d = 1'b0;
    address_d = read_address;
    if (!hold) begin
      if (bus_select) begin
        enable_d = 1'b1;
        write_d = bus_write;
        read_d = bus_read;
        test_d = bus_read;
        address_d = bus_address;
      end else if (read_enable && !test_mode) begin
        enable_d = 1'b1;
        read_d = 1'b1;
      end
    end
  end

  // Gate control and address on an access or its end
  csc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (enable_d || enable_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      test_q <= 1'b0;
    end else begin
      enable_q <= enable_d;
      write_q <= write_d;
      read_q <= read_d;
      test_q <= test_d;
    end
  end

  always_ff @(posedge control_clk) begin
    address_q <= address_d;
  end

  // Gate write data on a write
  csc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (enable_d && write_d),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= bus_data;
    plane_q <= bus_plane;
  end

  // Keep bits 15:0 on a write of test plane 1
  assign macro_mask = {{48{1'b1}}, {16{!plane_q}}};

  // Keep the macro off in scan mode
  assign macro_enable = enable_q && !scan_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (macro_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Mark the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      test_done <= 1'b0;
    end else begin
      read_done <= macro_enable && read_q;
      test_done <= macro_enable && test_q;
    end
  end

  // Capture at the macro pins
  csc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_q <= macro_dout[54:0];
  end

  // Capture the unused bits on test reads only
  csc_clock_gate u_gate_test_capture (
    .clk         (clk),
    .enable      (test_done),
    .test_enable (scan_en),
    .gated_clk   (test_capture_clk)
  );

  always_ff @(posedge test_capture_clk) begin
    upper_q <= macro_dout[63:55];
  end

  assign read_data = {upper_q, word_q};

endmodule
