// Patch writer

module csc_patch_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        functional_off,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic        patch_last,
  input  logic [95:0] patch_data,
  input  logic        fill_buffer,
  input  logic        fill_free_next,
  input  logic        inject_arm,
  input  logic [5:0]  inject_position_0,
  input  logic [5:0]  inject_position_1,
  output logic        descriptor_accept,
  output logic [4:0]  descriptor_beams,
  output logic [6:0]  descriptor_ranges,
  output logic [7:0]  descriptor_first_beam,
  output logic [9:0]  descriptor_first_cell,
  output logic        patch_end,
  output logic        patch_error,
  output logic        write_valid,
  output logic        write_buffer,
  output logic        write_parity,
  output logic [7:0]  write_address,
  output logic [1:0][63:0] write_word
);

  logic       accept;
  logic       in_data;
  logic       ready_q;
  logic       in_data_next;
  logic       descriptor_good;
  logic       good_q;
  logic       overflow_q;
  logic [3:0] last_beam_q;
  logic [4:0] last_half_q;
  logic [3:0] beam_q;
  logic [4:0] half_q;
  logic       at_end;
  logic       write_beat;
  logic       limit_clk;
  logic       count_clk;
  logic       beat_clk;
  logic [95:0] write_data;
  logic       arm_sync;
  logic       armed_q;
  logic [5:0] position_0_q;
  logic [5:0] position_1_q;
  logic [54:0] inject_mask;

  // Refuse beats from the first cycle of SRAM test access
  assign patch_ready = ready_q && !functional_off;

  assign accept = patch_valid && patch_ready;

  // Split the descriptor
  assign descriptor_beams = patch_data[4:0];
  assign descriptor_ranges = patch_data[14:8];
  assign descriptor_first_beam = patch_data[23:16];
  assign descriptor_first_cell = patch_data[41:32];
  assign descriptor_accept = accept && !in_data;

  // Check beam count 2 to 16, range count even and 2 to 64
  assign descriptor_good = (descriptor_beams >= 5'd2) && (descriptor_beams <= 5'd16)
                           && !descriptor_ranges[0]
                           && (descriptor_ranges >= 7'd2) && (descriptor_ranges <= 7'd64);

  // Locate this beat in the patch
  assign at_end = (beam_q == last_beam_q) && (half_q == last_half_q);
  assign write_beat = accept && in_data && good_q && !overflow_q;

  // End the patch and check its framing
  assign patch_end = accept && patch_last;
  assign patch_error = !in_data || !good_q || overflow_q || !at_end;

  assign in_data_next = in_data ? !patch_end : (descriptor_accept && !patch_last);

  // Patch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 1'b0;
      good_q <= 1'b0;
      overflow_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (functional_off) begin
      in_data <= 1'b0;
      good_q <= 1'b0;
      overflow_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_data <= in_data_next;
      if (descriptor_accept) begin
        good_q <= descriptor_good;
        overflow_q <= 1'b0;
      end else if (accept && at_end) begin
        overflow_q <= 1'b1;
      end
      ready_q <= in_data_next || fill_free_next;
    end
  end

  // Store the last beam and half-range index
  csc_clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (descriptor_accept),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    last_beam_q <= 4'(descriptor_beams - 5'd1);
    last_half_q <= 5'(descriptor_ranges[6:1] - 6'd1);
  end

  // Take the injection arm and positions for the whole patch
  csc_sync u_sync_inject_arm (
    .clk (clk),
    .d   (inject_arm),
    .q   (arm_sync)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      position_0_q <= '0;
      position_1_q <= '0;
    end else begin
      armed_q <= arm_sync;
      if (arm_sync) begin
        position_0_q <= inject_position_0;
        position_1_q <= inject_position_1;
      end
    end
  end

  // Count beams and half-ranges
  csc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_q <= '0;
      half_q <= '0;
    end else if (!in_data || half_q == last_half_q) begin
      beam_q <= in_data ? beam_q + 4'd1 : 4'd0;
      half_q <= '0;
    end else begin
      half_q <= half_q + 5'd1;
    end
  end

  // Stage W1 flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
    end
  end

  // Register the beat and its address
  csc_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (write_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_buffer <= fill_buffer;
    write_parity <= beam_q[0];
    write_address <= {beam_q[3:1], half_q};
    write_data <= patch_data;
  end

  // Decode the injected positions, where 55 to 63 select no bit
  always_comb begin
    for (int i = 0; i < 55; i++) begin
      inject_mask[i] = armed_q && ((position_0_q == 6'(i)) || (position_1_q == 6'(i)));
    end
  end

  // Encode both cells and invert the injected bits
  for (genvar h = 0; h < 2; h++) begin : g_word
    logic [6:0] check;

    csc_ecc_encoder u_encoder (
      .data  (write_data[48 * h +: 48]),
      .check (check)
    );

    assign write_word[h] = {9'd0, {check, write_data[48 * h +: 48]} ^ inject_mask};
  end

endmodule
