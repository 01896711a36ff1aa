// Neighbour fetch and select

module csc_fetch (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    index_valid,
  input  logic                    index_tag,
  input  logic                    index_last,
  input  logic                    index_inside,
  input  logic [3:0]              index_beam,
  input  logic [5:0]              index_range,
  input  logic [7:0]              index_beam_frac,
  input  logic [7:0]              index_range_frac,
  input  logic                    index_last_beam,
  input  logic                    index_last_range,
  output logic [7:0]              read_enable,
  output logic [3:0][7:0]         read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][63:0]        read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    test_pick,
  input  logic                    test_buffer,
  output logic [3:0][63:0]        bank_read,
  output logic                    select_valid,
  output logic                    select_inside,
  output logic [1:0][1:0][47:0]   select_cell,
  output logic [7:0]              select_beam_frac,
  output logic [7:0]              select_range_frac,
  output logic                    select_corrected,
  output logic                    select_uncorrectable,
  output logic [2:0]              error_macro,
  output logic [7:0]              error_address,
  output logic [6:0]              error_syndrome,
  output logic                    release_tile,
  output logic                    release_tag,
  output logic                    busy
);

  logic [1:0][2:0] beam_row;
  logic [1:0][4:0] range_row;
  logic [3:0]      bank_needed;
  logic            address_clk;
  logic            access_clk;
  logic            capture_clk;
  logic            select_clk;
  logic            error_clk;

  logic            address_valid;
  logic            address_tag;
  logic            address_last;
  logic            address_inside;
  logic [7:0]      address_beam_frac;
  logic [7:0]      address_range_frac;
  logic            address_beam_odd;
  logic            address_range_odd;
  logic            address_last_beam;
  logic            address_last_range;
  logic [2:0]      address_beam_pair;
  logic [4:0]      address_range_pair;

  logic            access_valid;
  logic            access_tag;
  logic            access_last;
  logic            access_inside;
  logic [7:0]      access_beam_frac;
  logic [7:0]      access_range_frac;
  logic            access_beam_odd;
  logic            access_range_odd;
  logic            access_last_beam;
  logic            access_last_range;
  logic [2:0]      access_beam_pair;
  logic [4:0]      access_range_pair;

  logic            capture_valid;
  logic            capture_tag;
  logic            capture_inside;
  logic [7:0]      capture_beam_frac;
  logic [7:0]      capture_range_frac;
  logic            capture_beam_odd;
  logic            capture_range_odd;
  logic            capture_last_beam;
  logic            capture_last_range;
  logic [2:0]      capture_beam_pair;
  logic [4:0]      capture_range_pair;

  logic [3:0][54:0]      bank_word;
  logic [3:0][47:0]      bank_data;
  logic [3:0]            bank_corrected;
  logic [3:0]            bank_uncorrectable;
  logic [3:0][6:0]       bank_syndrome;
  logic [3:0]            bank_checked;
  logic [3:0]            bank_failed;
  logic [1:0][1:0][47:0] cell_d;
  logic                  pixel_corrected;
  logic                  pixel_uncorrectable;
  logic [3:0]            error_failed;
  logic [3:0][6:0]       error_syndromes;
  logic                  error_tag;
  logic [2:0]            error_beam_pair;
  logic [4:0]            error_range_pair;
  logic                  error_beam_odd;
  logic                  error_range_odd;
  logic [1:0]            error_bank;
  logic [2:0]            error_beam_row;
  logic [4:0]            error_range_row;

  // Find the rows of the even and odd banks
  // A neighbour one past the last beam or cell has weight zero, so its
  // bank is not read. Its row may wrap, which is harmless.
  assign beam_row[0] = index_beam[3:1] + {2'b00, index_beam[0]};
  assign beam_row[1] = index_beam[3:1];
  assign range_row[0] = index_range[5:1] + {4'b0000, index_range[0]};
  assign range_row[1] = index_range[5:1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        bank_needed[2 * p + q] = !(index_last_beam && (p[0] != index_beam[0]))
                                 && !(index_last_range && (q[0] != index_range[0]));
        read_address[2 * p + q] = {beam_row[p], range_row[q]};
      end
    end
  end

  // Enable the four banks of the pixel's buffer
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_enable[m] = index_valid && index_inside && (index_tag == m[2])
                       && bank_needed[m[1:0]];
    end
  end

  // Stage 12 flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_tag <= 1'b0;
      address_last <= 1'b0;
      address_inside <= 1'b0;
    end else begin
      address_valid <= index_valid;
      address_tag <= index_tag;
      address_last <= index_last;
      address_inside <= index_inside;
    end
  end

  // Stage 12 fractions and parities
  csc_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (index_valid && index_inside),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_beam_frac <= index_beam_frac;
    address_range_frac <= index_range_frac;
    address_beam_odd <= index_beam[0];
    address_range_odd <= index_range[0];
    address_last_beam <= index_last_beam;
    address_last_range <= index_last_range;
    address_beam_pair <= index_beam[3:1];
    address_range_pair <= index_range[5:1];
  end

  // Stage 13 flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_tag <= 1'b0;
      access_last <= 1'b0;
      access_inside <= 1'b0;
    end else begin
      access_valid <= address_valid;
      access_tag <= address_tag;
      access_last <= address_last;
      access_inside <= address_inside;
    end
  end

  csc_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (address_valid && address_inside),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_beam_frac <= address_beam_frac;
    access_range_frac <= address_range_frac;
    access_beam_odd <= address_beam_odd;
    access_range_odd <= address_range_odd;
    access_last_beam <= address_last_beam;
    access_last_range <= address_last_range;
    access_beam_pair <= address_beam_pair;
    access_range_pair <= address_range_pair;
  end

  // Release the buffer as its last pixel enters stage 14
  assign release_tile = access_valid && access_last;
  assign release_tag = access_tag;

  // Stage 14 flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tag <= 1'b0;
      capture_inside <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_tag <= access_tag;
      capture_inside <= access_inside;
    end
  end

  csc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (access_valid && access_inside),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_beam_frac <= access_beam_frac;
    capture_range_frac <= access_range_frac;
    capture_beam_odd <= access_beam_odd;
    capture_range_odd <= access_range_odd;
    capture_last_beam <= access_last_beam;
    capture_last_range <= access_last_range;
    capture_beam_pair <= access_beam_pair;
    capture_range_pair <= access_range_pair;
  end

  // Select the pixel's buffer in each bank, or the test read's
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = (test_pick ? test_buffer : capture_tag) ? read_data[4 + b] : read_data[b];
      bank_word[b] = bank_read[b][54:0];
    end
  end

  // Correct each bank's word
  for (genvar b = 0; b < 4; b++) begin : g_decode
    csc_ecc_decoder u_decoder (
      .word          (bank_word[b]),
      .data          (bank_data[b]),
      .corrected     (bank_corrected[b]),
      .uncorrectable (bank_uncorrectable[b]),
      .syndrome      (bank_syndrome[b])
    );
  end

  // Check the banks that the pixel weighs
  // Bank b holds neighbour b[1] ^ beam parity across the beams and b[0] ^
  // range parity along the range, so it is past the patch exactly where the
  // rotation below zeroes that neighbour.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_checked[b] = capture_valid && capture_inside
                        && !((b[1] ^ capture_beam_odd) && capture_last_beam)
                        && !((b[0] ^ capture_range_odd) && capture_last_range);
    end
  end

  assign bank_failed = bank_checked & bank_uncorrectable;
  assign pixel_uncorrectable = bank_failed != 4'd0;
  assign pixel_corrected = ((bank_checked & bank_corrected) != 4'd0) && !pixel_uncorrectable;

  // Rotate banks to neighbours and zero those past the patch
  for (genvar j = 0; j < 2; j++) begin : g_beam
    for (genvar k = 0; k < 2; k++) begin : g_range
      logic past;

      assign past = (j == 1 && capture_last_beam) || (k == 1 && capture_last_range);
      assign cell_d[j][k] = past ? '0 : bank_data[{capture_beam_odd ^ 1'(j), capture_range_odd ^ 1'(k)}];
    end
  end

  // Stage 15 flags
  // An uncorrectable pixel leaves with its inside flag low, so the later
  // stages skip it and the result stage returns the zeros of an outside pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_inside <= 1'b0;
      select_corrected <= 1'b0;
      select_uncorrectable <= 1'b0;
    end else begin
      select_valid <= capture_valid;
      select_inside <= capture_inside && !pixel_uncorrectable;
      select_corrected <= pixel_corrected;
      select_uncorrectable <= pixel_uncorrectable;
    end
  end

  csc_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (capture_valid && capture_inside),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_cell <= cell_d;
    select_beam_frac <= capture_beam_frac;
    select_range_frac <= capture_range_frac;
  end

  // Hold the banks of an uncorrectable pixel
  // The lowest failed bank is picked from these registers in the next cycle,
  // which keeps the choice out of the select stage's decoder path.
  csc_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (pixel_uncorrectable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_failed <= bank_failed;
    error_syndromes <= bank_syndrome;
    error_tag <= capture_tag;
    error_beam_pair <= capture_beam_pair;
    error_range_pair <= capture_range_pair;
    error_beam_odd <= capture_beam_odd;
    error_range_odd <= capture_range_odd;
  end

  // Find the lowest failed bank and its row, as the read addressed it
  always_comb begin
    error_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (error_failed[b]) begin
        error_bank = 2'(b);
      end
    end
  end

  assign error_beam_row = error_beam_pair + {2'b00, error_beam_odd && !error_bank[1]};
  assign error_range_row = error_range_pair + {4'b0000, error_range_odd && !error_bank[0]};
  assign error_macro = {error_tag, error_bank};
  assign error_address = {error_beam_row, error_range_row};
  assign error_syndrome = error_syndromes[error_bank];

  assign busy = address_valid || access_valid || capture_valid || select_valid;

endmodule
