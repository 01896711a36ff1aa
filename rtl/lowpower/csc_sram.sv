// Line store SRAM wrapper with read reuse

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
  input  logic [47:0] bus_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data
);

  logic        enable_d;
  logic        write_d;
  logic        read_d;
  logic [7:0]  address_d;
  logic        control_clk;
  logic        data_clk;
  logic        capture_clk;
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [47:0] data_q;
  logic        macro_enable;
  logic [47:0] macro_dout;
  logic        read_done;
  logic        held;
  logic        reuse;

  // Reuse the capture register where a fetch read repeats the address of
  // the macro's last access and that access read alone
  // The macro is not enabled and the capture register keeps the data of
  // that access, which the macro still holds.
  assign reuse = held && read_address == address_q;

  // Select test or write bus, else the fetch read
  // Functional reads stop in test mode, and nothing passes in the cycle in
  // which mbist_en changes.
  always_comb begin
    enable_d = 1'b0;
    write_d = 1'b0;
    read_d = 1'b0;
    address_d = read_address;
    if (!hold) begin
      if (bus_select) begin
        enable_d = 1'b1;
        write_d = bus_write;
        read_d = bus_read;
        address_d = bus_address;
      end else if (read_enable && !test_mode && !reuse) begin
        enable_d = 1'b1;
        read_d = 1'b1;
      end
    end
  end

  // Gate the controls on an access or its end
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
    end else begin
      enable_q <= enable_d;
      write_q <= write_d;
      read_q <= read_d;
    end
  end

  // Mark the capture register as holding the data at address_q
  // An access that reads alone sets the mark, since the capture register
  // then loads the data at its address, and any other access clears it.
  // The macro stays off in scan mode, so an access there clears it too.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (enable_d) begin
      held <= read_d && !write_d && !scan_mode;
    end
  end

  // Keep the address of the last access
  always_ff @(posedge control_clk) begin
    if (enable_d) begin
      address_q <= address_d;
    end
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
  end

  // Keep the macro off in scan mode
  assign macro_enable = enable_q && !scan_mode;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Mark the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable && read_q;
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
    read_data <= macro_dout;
  end

endmodule
