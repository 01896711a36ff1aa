// Crossing rules of the ECC registers

// The injection positions change only after two pclk cycles with the arm low
module ecc_inject_proof (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic        apply_acknowledge,
  input  logic        configured,
  input  logic        core_active,
  input  logic [4:0][7:0] counts,
  input  logic        first_full,
  input  logic [2:0]  first_macro,
  input  logic [7:0]  first_address,
  input  logic [6:0]  first_syndrome
);

  logic [5:0] position_0;
  logic [5:0] position_1;
  logic       arm;
  logic       ready;
  logic       arm_last;
  logic       started = 1'b0;
  logic       pclk_last;
  logic       presetn_last;
  logic [5:0] position_0_last;
  logic [5:0] position_1_last;
  logic [1:0] quiet_rises_q = 2'd0;
  logic [1:0] quiet_rises;
  logic [1:0] reset_rises = 2'd0;
  logic       pclk_rise;

  csc_apb_regs dut (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (1'b0),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (),
    .apb_ready          (ready),
    .apb_slverr         (),
    .apply_request      (),
    .apply_acknowledge  (apply_acknowledge),
    .configured         (configured),
    .core_active        (core_active),
    .patch_count        (counts[0]),
    .tile_count         (counts[1]),
    .error_count        (counts[2]),
    .corrected_count    (counts[3]),
    .uncorrected_count  (counts[4]),
    .first_full         (first_full),
    .first_macro        (first_macro),
    .first_address      (first_address),
    .first_syndrome     (first_syndrome),
    .first_release      (),
    .ecc_plane          (),
    .inject_arm         (arm),
    .inject_position_0  (position_0),
    .inject_position_1  (position_1),
    .shadow_apex_x      (),
    .shadow_apex_y      (),
    .shadow_angle_start (),
    .shadow_beam_scale  (),
    .shadow_range_scale (),
    .shadow_threshold   ()
  );

  assign pclk_rise = started && !pclk_last && pclk;

  // Count the pclk rises since the arm was last high, this one included
  always @* begin
    quiet_rises = quiet_rises_q;
    if (arm) begin
      quiet_rises = 2'd0;
    end else if (pclk_rise && quiet_rises_q != 2'd3) begin
      quiet_rises = quiet_rises_q + 2'd1;
    end
  end

  // Keep the previous step
  always @($global_clock) begin
    started <= 1'b1;
    pclk_last <= pclk;
    presetn_last <= presetn;
    arm_last <= arm;
    position_0_last <= position_0;
    position_1_last <= position_1;
    quiet_rises_q <= quiet_rises;
    if (presetn) begin
      reset_rises <= 2'd0;
    end else if (pclk_rise && reset_rises != 2'd3) begin
      reset_rises <= reset_rises + 2'd1;
    end
  end

  // Start in reset, and hold each reset for two pclk rises or more
  // The specification asks for four.
  always @* begin
    if (!started) begin
      assume (!presetn);
    end
    if (started && presetn && !presetn_last) begin
      assume (reset_rises >= 2'd2);
    end
  end

  // Check each change of a position outside the reset
  // Two rises counted before the change mean that the arm fell two whole
  // pclk periods earlier. The write that changes the positions may raise it.
  always @* begin
    if (started && presetn && presetn_last
        && (position_0 != position_0_last || position_1 != position_1_last)) begin
      assert (quiet_rises_q >= 2'd2);
    end
  end

  // Hold the response of the write that cleared the arm until the next rise,
  // and count the rises of a reset as quiet ones
  always @* begin
    assert (quiet_rises_q >= reset_rises);
    if (started && presetn && presetn_last && !arm && !arm_last) begin
      assert (quiet_rises_q != 2'd0);
    end
    if (started && presetn && presetn_last && !arm && quiet_rises < 2'd2) begin
      assert (ready);
    end
  end

endmodule

// The first-error capture holds while its full flag is high
module ecc_first_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply_request,
  input  logic        pipeline_busy,
  input  logic        tile_boundary,
  input  logic        tile_boundary_next,
  input  logic        request_ready,
  input  logic        patch_end,
  input  logic        patch_error,
  input  logic        tile_end,
  input  logic        pixel_corrected,
  input  logic        pixel_uncorrectable,
  input  logic [2:0]  error_macro,
  input  logic [7:0]  error_address,
  input  logic [6:0]  error_syndrome,
  input  logic        first_release
);

  logic        full;
  logic [17:0] capture;
  logic        started = 1'b0;
  logic        full_last;
  logic        rst_n_last;
  logic [17:0] capture_last;

  csc_core_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .apply_request       (apply_request),
    .apply_acknowledge   (),
    .configured          (),
    .core_active         (),
    .shadow_apex_x       ('0),
    .shadow_apex_y       ('0),
    .shadow_angle_start  ('0),
    .shadow_beam_scale   ('0),
    .shadow_range_scale  ('0),
    .shadow_threshold    ('0),
    .apex_x              (),
    .apex_y              (),
    .angle_start         (),
    .beam_scale          (),
    .range_scale         (),
    .threshold           (),
    .pipeline_busy       (pipeline_busy),
    .tile_boundary       (tile_boundary),
    .tile_boundary_next  (tile_boundary_next),
    .request_ready       (request_ready),
    .request_open_next   (),
    .patch_end           (patch_end),
    .patch_error         (patch_error),
    .tile_end            (tile_end),
    .pixel_corrected     (pixel_corrected),
    .pixel_uncorrectable (pixel_uncorrectable),
    .error_macro         (error_macro),
    .error_address       (error_address),
    .error_syndrome      (error_syndrome),
    .first_release       (first_release),
    .patch_count         (),
    .tile_count          (),
    .error_count         (),
    .corrected_count     (),
    .uncorrected_count   (),
    .first_full          (full),
    .first_macro         (capture[17:15]),
    .first_address       (capture[14:7]),
    .first_syndrome      (capture[6:0])
  );

  always @($global_clock) begin
    started <= 1'b1;
    full_last <= full;
    rst_n_last <= rst_n;
    capture_last <= capture;
  end

  // Check that a full capture never changes
  always @* begin
    if (started && full_last && rst_n && rst_n_last) begin
      assert (capture == capture_last);
    end
  end

endmodule
