// Core active registers and event counts

module csc_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apply_request,
  output logic        apply_acknowledge,
  output logic        configured,
  output logic        core_active,
  input  logic [12:0] shadow_apex_x,
  input  logic [12:0] shadow_apex_y,
  input  logic [15:0] shadow_angle_start,
  input  logic [15:0] shadow_beam_scale,
  input  logic [15:0] shadow_range_scale,
  input  logic [15:0] shadow_threshold,
  output logic [12:0] apex_x,
  output logic [12:0] apex_y,
  output logic [15:0] angle_start,
  output logic [15:0] beam_scale,
  output logic [15:0] range_scale,
  output logic [15:0] threshold,
  input  logic        pipeline_busy,
  input  logic        tile_boundary,
  input  logic        tile_boundary_next,
  input  logic        request_ready,
  output logic        request_open_next,
  input  logic        patch_end,
  input  logic        patch_error,
  input  logic        tile_end,
  input  logic        pixel_corrected,
  input  logic        pixel_uncorrectable,
  input  logic [2:0]  error_macro,
  input  logic [7:0]  error_address,
  input  logic [6:0]  error_syndrome,
  input  logic        first_release,
  output logic [7:0]  patch_count,
  output logic [7:0]  tile_count,
  output logic [7:0]  error_count,
  output logic [7:0]  corrected_count,
  output logic [7:0]  uncorrected_count,
  output logic        first_full,
  output logic [2:0]  first_macro,
  output logic [7:0]  first_address,
  output logic [6:0]  first_syndrome
);

  logic            request_sync;
  logic            copy;
  logic            acknowledge_d;
  logic            configured_d;
  logic            hold_next;
  logic            active_clk;
  logic [4:0]      event_pulse;
  logic [4:0]      count_clk;
  logic [4:0][7:0] gray;
  logic            release_sync;
  logic            first_capture;
  logic            first_clk;

  csc_sync u_sync_apply_request (
    .clk (clk),
    .d   (apply_request),
    .q   (request_sync)
  );

  // Copy at a tile boundary with the pipeline empty and no request taken
  assign copy = request_sync && !apply_acknowledge && tile_boundary && !pipeline_busy
                && !request_ready;
  assign acknowledge_d = request_sync && (apply_acknowledge || copy);
  assign configured_d = configured || copy;

  // Stop requests at the next tile boundary while a copy is due
  assign hold_next = request_sync && !acknowledge_d && tile_boundary_next;
  assign request_open_next = configured_d && !hold_next;

  // Handshake flags and reset indication
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_acknowledge <= 1'b0;
      configured <= 1'b0;
      core_active <= 1'b0;
    end else begin
      apply_acknowledge <= acknowledge_d;
      configured <= configured_d;
      core_active <= 1'b1;
    end
  end

  // Copy the geometry and threshold
  // The shadow registers are static while the synchronized request is high,
  // because the register side refuses writes until the handshake is over.
  csc_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      apex_x <= '0;
      apex_y <= '0;
      angle_start <= '0;
      beam_scale <= '0;
      range_scale <= '0;
      threshold <= '0;
    end else begin
      apex_x <= shadow_apex_x;
      apex_y <= shadow_apex_y;
      angle_start <= shadow_angle_start;
      beam_scale <= shadow_beam_scale;
      range_scale <= shadow_range_scale;
      threshold <= shadow_threshold;
    end
  end

  // Count events in Gray code for the register side
  assign event_pulse[0] = patch_end;
  assign event_pulse[1] = tile_end;
  assign event_pulse[2] = patch_end && patch_error;
  assign event_pulse[3] = pixel_corrected;
  assign event_pulse[4] = pixel_uncorrectable;

  for (genvar e = 0; e < 5; e++) begin : g_count
    logic [7:0] binary_q;
    logic [7:0] binary_d;
    logic [7:0] gray_q;

    assign binary_d = binary_q + 8'd1;

    csc_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (event_pulse[e]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[e])
    );

    always_ff @(posedge count_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        binary_q <= '0;
        gray_q <= '0;
      end else begin
        binary_q <= binary_d;
        gray_q <= binary_d ^ (binary_d >> 1);
      end
    end

    assign gray[e] = gray_q;
  end

  assign patch_count = gray[0];
  assign tile_count = gray[1];
  assign error_count = gray[2];
  assign corrected_count = gray[3];
  assign uncorrected_count = gray[4];

  // Capture the first uncorrectable neighbour until the register side releases it
  csc_sync u_sync_first_release (
    .clk (clk),
    .d   (first_release),
    .q   (release_sync)
  );

  assign first_capture = pixel_uncorrectable && !first_full && !release_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_full <= 1'b0;
    end else if (release_sync) begin
      first_full <= 1'b0;
    end else if (first_capture) begin
      first_full <= 1'b1;
    end
  end

  // The capture has no reset, so that a core reset never changes it while
  // the register side may be copying it. The full flag alone marks it valid.
  csc_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (first_capture),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_macro <= error_macro;
    first_address <= error_address;
    first_syndrome <= error_syndrome;
  end

endmodule
