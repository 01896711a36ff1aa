// Line store buffer control

module csc_buffer_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 functional_off,
  input  logic                 descriptor_accept,
  input  logic [4:0]           descriptor_beams,
  input  logic [6:0]           descriptor_ranges,
  input  logic [7:0]           descriptor_first_beam,
  input  logic [9:0]           descriptor_first_cell,
  input  logic                 patch_end,
  input  logic                 patch_error,
  output logic                 fill_buffer,
  output logic                 fill_free_next,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 request_open_next,
  output logic                 request_accept,
  output logic                 request_tag,
  output logic                 request_last,
  output logic                 tile_boundary,
  output logic                 tile_boundary_next,
  output logic                 tile_end,
  input  logic                 release_tile,
  input  logic                 release_tag,
  output logic [1:0][4:0]      desc_beams,
  output logic [1:0][6:0]      desc_ranges,
  output logic [1:0][7:0]      desc_first_beam,
  output logic [1:0][9:0]      desc_first_cell,
  output logic [1:0]           desc_valid
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } buffer_state_t;

  buffer_state_t [1:0] state_q;
  buffer_state_t [1:0] state_d;
  logic                read_buffer;
  logic                fill_buffer_d;
  logic                read_buffer_d;
  logic                ready_q;
  logic [9:0]          pixel_q;
  logic [9:0]          pixel_d;
  logic                pixel_clk;
  logic [1:0]          descriptor_clk;

  // Take pixel requests
  // Refuse requests from the first cycle of SRAM test access
  assign req_ready = ready_q && !functional_off;

  assign request_accept = req_valid && req_ready;
  assign request_tag = read_buffer;
  assign request_last = (pixel_q == 10'd1023);
  assign tile_end = request_accept && request_last;
  assign tile_boundary = (pixel_q == 10'd0);

  // Start a new tile after each 1,024 requests, and after test access
  always_comb begin
    pixel_d = pixel_q;
    if (functional_off) begin
      pixel_d = '0;
    end else if (request_accept) begin
      pixel_d = pixel_q + 10'd1;
    end
  end

  // Choose between register compares, so req_valid has a short path
  assign tile_boundary_next = functional_off || (request_accept ? request_last : tile_boundary);

  // Step both buffers
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_d[b] = state_q[b];
      if (release_tile && release_tag == b[0]) begin
        state_d[b] = EMPTY;
      end
      if (descriptor_accept && fill_buffer == b[0]) begin
        state_d[b] = FILLING;
      end
      if (patch_end && fill_buffer == b[0]) begin
        state_d[b] = FULL;
      end
      if (request_accept && read_buffer == b[0]) begin
        state_d[b] = READING;
      end
      if (functional_off) begin
        state_d[b] = EMPTY;
      end
    end
  end

  assign fill_buffer_d = functional_off ? 1'b0 : fill_buffer ^ patch_end;
  assign read_buffer_d = functional_off ? 1'b0 : read_buffer ^ tile_end;
  assign fill_free_next = (state_d[fill_buffer_d] == EMPTY);

  // Buffer state, pointers and request ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= {EMPTY, EMPTY};
      fill_buffer <= 1'b0;
      read_buffer <= 1'b0;
      desc_valid <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      fill_buffer <= fill_buffer_d;
      read_buffer <= read_buffer_d;
      for (int b = 0; b < 2; b++) begin
        if (functional_off) begin
          desc_valid[b] <= 1'b0;
        end else if (patch_end && fill_buffer == b[0]) begin
          desc_valid[b] <= !patch_error;
        end else if (descriptor_accept && fill_buffer == b[0]) begin
          desc_valid[b] <= 1'b0;
        end
      end
      ready_q <= request_open_next && !functional_off
                   && (state_d[read_buffer_d] == FULL || state_d[read_buffer_d] == READING);
    end
  end

  // Count the pixels of the tile
  csc_clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (request_accept || functional_off),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q <= '0;
    end else begin
      pixel_q <= pixel_d;
    end
  end

  // Keep each buffer's own descriptor
  for (genvar b = 0; b < 2; b++) begin : g_descriptor
    logic [4:0] beams_q;
    logic [6:0] ranges_q;
    logic [7:0] first_beam_q;
    logic [9:0] first_cell_q;

    csc_clock_gate u_gate_descriptor (
      .clk         (clk),
      .enable      (descriptor_accept && fill_buffer == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk[b])
    );

    always_ff @(posedge descriptor_clk[b]) begin
      beams_q <= descriptor_beams;
      ranges_q <= descriptor_ranges;
      first_beam_q <= descriptor_first_beam;
      first_cell_q <= descriptor_first_cell;
    end

    assign desc_beams[b] = beams_q;
    assign desc_ranges[b] = ranges_q;
    assign desc_first_beam[b] = first_beam_q;
    assign desc_first_cell[b] = first_cell_q;
  end

endmodule
