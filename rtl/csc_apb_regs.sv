// APB register file

module csc_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apply_request,
  input  logic        apply_acknowledge,
  input  logic        configured,
  input  logic        core_active,
  input  logic [7:0]  patch_count,
  input  logic [7:0]  tile_count,
  input  logic [7:0]  error_count,
  output logic [12:0] shadow_apex_x,
  output logic [12:0] shadow_apex_y,
  output logic [15:0] shadow_angle_start,
  output logic [15:0] shadow_beam_scale,
  output logic [15:0] shadow_range_scale,
  output logic [15:0] shadow_threshold
);

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] STATUS      = 10'h001;
  localparam logic [9:0] APEX_X      = 10'h002;
  localparam logic [9:0] APEX_Y      = 10'h003;
  localparam logic [9:0] ANGLE_START = 10'h004;
  localparam logic [9:0] BEAM_SCALE  = 10'h005;
  localparam logic [9:0] RANGE_SCALE = 10'h006;
  localparam logic [9:0] THRESHOLD   = 10'h007;
  localparam logic [9:0] PATCH_COUNT = 10'h008;
  localparam logic [9:0] TILE_COUNT  = 10'h009;
  localparam logic [9:0] ERROR_COUNT = 10'h00A;

  logic                   acknowledge_sync;
  logic                   configured_sync;
  logic                   core_running_sync;
  logic [2:0][7:0]        count_sync;
  logic [2:0][7:0]        count_delay;
  logic [2:0][7:0]        count_gray;
  logic [2:0][15:0]       total;
  logic [2:0]             total_clk;
  logic                   delay_clk;
  logic                   delay_change;
  logic                   reload;
  logic [2:0]             startup_q;

  logic [9:0]             word;
  logic                   access;
  logic                   shadow_hit;
  logic                   count_hit;
  logic                   known;
  logic                   pending;
  logic                   error_d;
  logic [31:0]            read_value;
  logic [5:0]             shadow_write;
  logic [5:0]             shadow_clk;
  logic                   apply_write;
  logic                   apply_start;
  logic                   resend_start;
  logic                   clear_core_reset;
  logic                   configured_fall;
  logic                   configured_last;
  logic                   applied_q;
  logic                   resend_q;
  logic                   core_reset_q;
  logic                   response_clk;

  // Synchronize the core's handshake and status
  csc_sync u_sync_apply_acknowledge (
    .clk (pclk),
    .d   (apply_acknowledge),
    .q   (acknowledge_sync)
  );

  csc_sync u_sync_configured (
    .clk (pclk),
    .d   (configured),
    .q   (configured_sync)
  );

  csc_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_active),
    .q   (core_running_sync)
  );

  // Synchronize the Gray event counts
  csc_sync #(.WIDTH(8)) u_sync_patch_count (
    .clk (pclk),
    .d   (patch_count),
    .q   (count_sync[0])
  );

  csc_sync #(.WIDTH(8)) u_sync_tile_count (
    .clk (pclk),
    .d   (tile_count),
    .q   (count_sync[1])
  );

  csc_sync #(.WIDTH(8)) u_sync_error_count (
    .clk (pclk),
    .d   (error_count),
    .q   (count_sync[2])
  );

  // Delay the counts two more cycles
  // A count then arrives two cycles after the core reset indication, so the
  // reference reload always sees the cleared count.
  always_comb begin
    delay_change = 1'b0;
    for (int e = 0; e < 3; e++) begin
      delay_change = delay_change || (count_sync[e] != count_delay[e])
                     || (count_delay[e] != count_gray[e]);
    end
  end

  csc_clock_gate u_gate_delay (
    .clk         (pclk),
    .enable      (delay_change),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Clear the delay stages with this side's reset, since their clock gate
  // compares them and would otherwise start from an unknown state
  always_ff @(posedge delay_clk or negedge presetn) begin
    if (!presetn) begin
      count_delay <= '0;
      count_gray <= '0;
    end else begin
      count_delay <= count_sync;
      count_gray <= count_delay;
    end
  end

  // Count four cycles after reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      startup_q <= '0;
    end else if (startup_q != 3'd4) begin
      startup_q <= startup_q + 3'd1;
    end
  end

  // Reload the references during a core reset and after this side's reset
  assign reload = !core_running_sync || (startup_q != 3'd4);

  for (genvar e = 0; e < 3; e++) begin : g_total
    logic [7:0]  count_binary;
    logic [7:0]  reference_q;
    logic [15:0] total_q;
    logic [16:0] sum;
    logic [15:0] total_d;

    // Convert Gray to binary
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        count_binary[i] = ^(count_gray[e] >> i);
      end
    end

    assign sum = {1'b0, total_q} + {9'd0, 8'(count_binary - reference_q)};

    // Hold the error total at 0xFFFF, so that a link with many errors never reads small
    if (e == 2) begin : g_saturate
      assign total_d = sum[16] ? 16'hFFFF : sum[15:0];
    end else begin : g_wrap
      assign total_d = sum[15:0];
    end

    csc_clock_gate u_gate_total (
      .clk         (pclk),
      .enable      (count_binary != reference_q),
      .test_enable (scan_en),
      .gated_clk   (total_clk[e])
    );

    always_ff @(posedge total_clk[e] or negedge presetn) begin
      if (!presetn) begin
        reference_q <= '0;
        total_q <= '0;
      end else begin
        reference_q <= count_binary;
        if (!reload) begin
          total_q <= total_d;
        end
      end
    end

    assign total[e] = total_q;
  end

  // Decode the transfer
  assign word = apb_addr[11:2];
  assign access = apb_sel && apb_enable && !apb_ready;
  assign shadow_hit = (word >= APEX_X) && (word <= THRESHOLD);
  assign count_hit = (word >= PATCH_COUNT) && (word <= ERROR_COUNT);
  assign known = (word <= ERROR_COUNT);
  assign pending = apply_request || acknowledge_sync;

  // Refuse unknown offsets, writes to counts, and changes while pending
  always_comb begin
    error_d = !known;
    if (apb_write && count_hit) begin
      error_d = 1'b1;
    end
    if (apb_write && pending && (shadow_hit || (word == CTRL && apb_wdata[0]))) begin
      error_d = 1'b1;
    end
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      shadow_write[r] = access && apb_write && !pending && (word == APEX_X + 10'(r));
    end
  end

  assign apply_write = access && apb_write && !pending && (word == CTRL) && apb_wdata[0];
  assign clear_core_reset = access && apb_write && (word == STATUS) && apb_wdata[2];

  // Select the read value
  always_comb begin
    read_value = '0;
    case (word)
      STATUS:      read_value = {29'd0, core_reset_q, configured_sync, pending};
      APEX_X:      read_value = {19'd0, shadow_apex_x};
      APEX_Y:      read_value = {19'd0, shadow_apex_y};
      ANGLE_START: read_value = {16'd0, shadow_angle_start};
      BEAM_SCALE:  read_value = {16'd0, shadow_beam_scale};
      RANGE_SCALE: read_value = {16'd0, shadow_range_scale};
      THRESHOLD:   read_value = {16'd0, shadow_threshold};
      PATCH_COUNT: read_value = {16'd0, total[0]};
      TILE_COUNT:  read_value = {16'd0, total[1]};
      ERROR_COUNT: read_value = {16'd0, total[2]};
      default:     read_value = '0;
    endcase
  end

  // Raise ready after the first access cycle
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= access;
    end
  end

  // Hold the response for the ready cycle only
  csc_clock_gate u_gate_response (
    .clk         (pclk),
    .enable      (access || apb_ready),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge presetn) begin
    if (!presetn) begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end else if (access) begin
      apb_rdata <= (apb_write || error_d) ? 32'd0 : read_value;
      apb_slverr <= error_d;
    end else begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end
  end

  // Write the shadow registers
  for (genvar r = 0; r < 6; r++) begin : g_shadow
    csc_clock_gate u_gate_shadow (
      .clk         (pclk),
      .enable      (shadow_write[r]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[r])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    shadow_apex_x <= apb_wdata[12:0];
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_apex_y <= apb_wdata[12:0];
  end

  always_ff @(posedge shadow_clk[2]) begin
    shadow_angle_start <= apb_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[3]) begin
    shadow_beam_scale <= apb_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[4]) begin
    shadow_range_scale <= apb_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[5]) begin
    shadow_threshold <= apb_wdata[15:0];
  end

  // Resend after a core reset if software has applied
  assign configured_fall = configured_last && !configured_sync;
  assign resend_start = resend_q && !pending && (shadow_write == 6'd0);
  assign apply_start = apply_write || resend_start;

  // Apply handshake and status flags
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apply_request <= 1'b0;
      applied_q <= 1'b0;
      resend_q <= 1'b0;
      configured_last <= 1'b0;
      core_reset_q <= 1'b0;
    end else begin
      if (apply_start) begin
        apply_request <= 1'b1;
      end else if (acknowledge_sync) begin
        apply_request <= 1'b0;
      end
      if (shadow_write != 6'd0) begin
        applied_q <= 1'b0;
      end else if (apply_write) begin
        applied_q <= 1'b1;
      end
      if (shadow_write != 6'd0) begin
        resend_q <= 1'b0;
      end else begin
        resend_q <= (resend_q && !resend_start) || (configured_fall && applied_q);
      end
      configured_last <= configured_sync;
      if (!core_running_sync || configured_fall) begin
        core_reset_q <= 1'b1;
      end else if (clear_core_reset) begin
        core_reset_q <= 1'b0;
      end
    end
  end

endmodule
