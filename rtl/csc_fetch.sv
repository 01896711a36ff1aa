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
  input  logic [7:0][47:0]        read_data,
  output logic                    select_valid,
  output logic                    select_inside,
  output logic [1:0][1:0][47:0]   select_cell,
  output logic [7:0]              select_beam_frac,
  output logic [7:0]              select_range_frac,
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

  logic            capture_valid;
  logic            capture_tag;
  logic            capture_inside;
  logic [7:0]      capture_beam_frac;
  logic [7:0]      capture_range_frac;
  logic            capture_beam_odd;
  logic            capture_range_odd;
  logic            capture_last_beam;
  logic            capture_last_range;

  logic [3:0][47:0]      bank_data;
  logic [1:0][1:0][47:0] cell_d;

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
  end

  // Select the pixel's buffer in each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_data[b] = capture_tag ? read_data[4 + b] : read_data[b];
    end
  end

  // Rotate banks to neighbours and zero those past the patch
  for (genvar j = 0; j < 2; j++) begin : g_beam
    for (genvar k = 0; k < 2; k++) begin : g_range
      logic past;

      assign past = (j == 1 && capture_last_beam) || (k == 1 && capture_last_range);
      assign cell_d[j][k] = past ? '0 : bank_data[{capture_beam_odd ^ 1'(j), capture_range_odd ^ 1'(k)}];
    end
  end

  // Stage 15 flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_inside <= 1'b0;
    end else begin
      select_valid <= capture_valid;
      select_inside <= capture_inside;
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

  assign busy = address_valid || access_valid || capture_valid || select_valid;

endmodule
