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
  input  logic [7:0]  corrected_count,
  input  logic [7:0]  uncorrected_count,
  input  logic        first_full,
  input  logic [2:0]  first_macro,
  input  logic [7:0]  first_address,
  input  logic [6:0]  first_syndrome,
  output logic        first_release,
  output logic        ecc_plane,
  output logic        inject_arm,
  output logic [5:0]  inject_position_0,
  output logic [5:0]  inject_position_1,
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
  localparam logic [9:0] ECC_CTRL        = 10'h020;
  localparam logic [9:0] ECC_STATUS      = 10'h021;
  localparam logic [9:0] ECC_CORRECTED   = 10'h022;
  localparam logic [9:0] ECC_UNCORRECTED = 10'h023;
  localparam logic [9:0] ECC_FIRST       = 10'h024;
  localparam logic [9:0] ECC_INJECT      = 10'h025;

  logic                   acknowledge_sync;
  logic                   configured_sync;
  logic                   core_running_sync;
  logic [4:0][7:0]        count_sync;
  logic [4:0][7:0]        count_delay;
  logic [4:0][7:0]        count_gray;
  logic [4:0][15:0]       total;
  logic [4:0]             total_clk;
  logic [1:0]             ecc_added;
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

  logic                   full_sync;
  logic                   ecc_hit;
  logic                   ecc_read_only;
  logic                   inject_refused;
  logic                   plane_write;
  logic                   inject_write;
  logic                   clear_corrected;
  logic                   clear_uncorrectable;
  logic                   first_copy;
  logic [1:0]             release_age;
  logic                   sticky_corrected;
  logic                   sticky_uncorrectable;
  logic                   first_valid;
  logic [2:0]             copy_macro;
  logic [7:0]             copy_address;
  logic [6:0]             copy_syndrome;
  logic                   plane_clk;
  logic                   inject_clk;
  logic                   copy_clk;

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

  csc_sync #(.WIDTH(8)) u_sync_corrected_count (
    .clk (pclk),
    .d   (corrected_count),
    .q   (count_sync[3])
  );

  csc_sync #(.WIDTH(8)) u_sync_uncorrected_count (
    .clk (pclk),
    .d   (uncorrected_count),
    .q   (count_sync[4])
  );

  // Delay the counts two more cycles
  // A count then arrives two cycles after the core reset indication, so the
  // reference reload always sees the cleared count.
  always_comb begin
    delay_change = 1'b0;
    for (int e = 0; e < 5; e++) begin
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

  for (genvar e = 0; e < 5; e++) begin : g_total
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

    // Hold the error totals at 0xFFFF, so that a link with many errors never reads small
    if (e >= 2) begin : g_saturate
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

    // Mark an addition to a code total, also at 0xFFFF
    if (e >= 3) begin : g_added
      assign ecc_added[e - 3] = (count_binary != reference_q) && !reload;
    end
  end

  // Decode the transfer
  assign word = apb_addr[11:2];
  assign access = apb_sel && apb_enable && !apb_ready;
  assign shadow_hit = (word >= APEX_X) && (word <= THRESHOLD);
  assign count_hit = (word >= PATCH_COUNT) && (word <= ERROR_COUNT);
  assign ecc_hit = (word >= ECC_CTRL) && (word <= ECC_INJECT);
  assign ecc_read_only = (word >= ECC_CORRECTED) && (word <= ECC_FIRST);
  assign known = (word <= ERROR_COUNT) || ecc_hit;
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
    if (apb_write && (ecc_read_only || inject_refused)) begin
      error_d = 1'b1;
    end
  end

  // Refuse a change of the positions while armed
  assign inject_refused = (word == ECC_INJECT) && inject_arm
                          && ((apb_wdata[5:0] != inject_position_0) || (apb_wdata[13:8] != inject_position_1));

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      shadow_write[r] = access && apb_write && !pending && (word == APEX_X + 10'(r));
    end
  end

  assign apply_write = access && apb_write && !pending && (word == CTRL) && apb_wdata[0];
  assign clear_core_reset = access && apb_write && (word == STATUS) && apb_wdata[2];
  assign plane_write = access && apb_write && (word == ECC_CTRL);
  assign inject_write = access && apb_write && (word == ECC_INJECT) && !inject_refused;
  assign clear_corrected = access && apb_write && (word == ECC_STATUS) && apb_wdata[0];
  assign clear_uncorrectable = access && apb_write && (word == ECC_STATUS) && apb_wdata[1];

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
      ECC_CTRL:    read_value = {31'd0, ecc_plane};
      ECC_STATUS:  read_value = {30'd0, sticky_uncorrectable, sticky_corrected};
      ECC_CORRECTED: read_value = {16'd0, total[3]};
      ECC_UNCORRECTED: read_value = {16'd0, total[4]};
      ECC_FIRST:   read_value = {first_valid, 12'd0, copy_macro, copy_address, 1'b0, copy_syndrome};
      ECC_INJECT:  read_value = {inject_arm, 17'd0, inject_position_1, 2'd0, inject_position_0};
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

  // Test plane select
  csc_clock_gate u_gate_plane (
    .clk         (pclk),
    .enable      (plane_write),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk or negedge presetn) begin
    if (!presetn) begin
      ecc_plane <= 1'b0;
    end else begin
      ecc_plane <= apb_wdata[0];
    end
  end

  // Injection arm and positions
  csc_clock_gate u_gate_inject (
    .clk         (pclk),
    .enable      (inject_write),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk or negedge presetn) begin
    if (!presetn) begin
      inject_arm <= 1'b0;
      inject_position_0 <= '0;
      inject_position_1 <= '0;
    end else begin
      inject_arm <= apb_wdata[31];
      inject_position_0 <= apb_wdata[5:0];
      inject_position_1 <= apb_wdata[13:8];
    end
  end

  // Synchronize the core's first-error flag
  csc_sync u_sync_first_full (
    .clk (pclk),
    .d   (first_full),
    .q   (full_sync)
  );

  // Copy a new capture once the release is over
  assign first_copy = full_sync && !first_valid && !first_release;

  // Release the core's capture
  // The request stays up for at least four cycles, so that the flag seen
  // low is the core's answer and not a capture still crossing from before
  // the request. It resets high, which restarts the handshake.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      first_release <= 1'b1;
      release_age <= '0;
    end else if (clear_uncorrectable) begin
      first_release <= 1'b1;
      release_age <= '0;
    end else if (first_release) begin
      if (release_age != 2'd3) begin
        release_age <= release_age + 2'd1;
      end else if (!full_sync) begin
        first_release <= 1'b0;
      end
    end
  end

  // Sticky status and the valid bit of the copy
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      sticky_corrected <= 1'b0;
      sticky_uncorrectable <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      if (ecc_added[0]) begin
        sticky_corrected <= 1'b1;
      end else if (clear_corrected) begin
        sticky_corrected <= 1'b0;
      end
      if (ecc_added[1]) begin
        sticky_uncorrectable <= 1'b1;
      end else if (clear_uncorrectable) begin
        sticky_uncorrectable <= 1'b0;
      end
      if (clear_uncorrectable) begin
        first_valid <= 1'b0;
      end else if (first_copy) begin
        first_valid <= 1'b1;
      end
    end
  end

  // Copy of the first error, cleared with its valid bit
  csc_clock_gate u_gate_copy (
    .clk         (pclk),
    .enable      (first_copy || clear_uncorrectable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge presetn) begin
    if (!presetn) begin
      copy_macro <= '0;
      copy_address <= '0;
      copy_syndrome <= '0;
    end else if (clear_uncorrectable) begin
      copy_macro <= '0;
      copy_address <= '0;
      copy_syndrome <= '0;
    end else begin
      copy_macro <= first_macro;
      copy_address <= first_address;
      copy_syndrome <= first_syndrome;
    end
  end

endmodule
