// Pixel coordinate unit

module csc_coord (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request_accept,
  input  logic [11:0]     request_x,
  input  logic [11:0]     request_y,
  input  logic            request_tag,
  input  logic            request_last,
  input  logic [12:0]     apex_x,
  input  logic [12:0]     apex_y,
  input  logic [15:0]     angle_start,
  input  logic [15:0]     beam_scale,
  input  logic [15:0]     range_scale,
  input  logic [1:0][4:0] desc_beams,
  input  logic [1:0][6:0] desc_ranges,
  input  logic [1:0][7:0] desc_first_beam,
  input  logic [1:0][9:0] desc_first_cell,
  input  logic [1:0]      desc_valid,
  output logic            index_valid,
  output logic            index_tag,
  output logic            index_last,
  output logic            index_inside,
  output logic [3:0]      index_beam,
  output logic [5:0]      index_range,
  output logic [7:0]      index_beam_frac,
  output logic [7:0]      index_range_frac,
  output logic            index_last_beam,
  output logic            index_last_range,
  output logic            busy
);

  localparam int STAGES = csc_pkg::CORDIC_STAGES;
  localparam int WIDTH = csc_pkg::CORDIC_WIDTH;
  localparam int GUARD = csc_pkg::COORD_GUARD_BITS;
  localparam int RANGE_WIDTH = WIDTH + 4;
  localparam int OFFSET_WIDTH = RANGE_WIDTH - 7;

  // Request register
  logic        request_valid;
  logic        request_tag_q;
  logic        request_last_q;
  logic        request_clk;
  logic [11:0] request_x_q;
  logic [11:0] request_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tag_q <= 1'b0;
      request_last_q <= 1'b0;
    end else begin
      request_valid <= request_accept;
      request_tag_q <= request_tag;
      request_last_q <= request_accept & request_last;
    end
  end

  csc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_x_q <= request_x;
    request_y_q <= request_y;
  end

  // Offset from the apex and fold into the right half-plane
  logic        fold;
  logic [12:0] radial;
  logic [13:0] lateral;
  logic [13:0] lateral_right;
  logic [13:0] lateral_left;
  logic [15:0] angle_offset;

  assign fold = $signed({1'b0, request_y_q}) < $signed(apex_y);
  assign lateral_right = {2'b00, request_x_q} - {apex_x[12], apex_x};
  assign lateral_left = {apex_x[12], apex_x} - {2'b00, request_x_q};

  always_comb begin
    if (fold) begin
      radial = apex_y - {1'b0, request_y_q};
      lateral = lateral_left;
    end else begin
      radial = {1'b0, request_y_q} - apex_y;
      lateral = lateral_right;
    end
  end

  assign angle_offset = {fold, 15'd0} - angle_start;

  logic        offset_valid;
  logic        offset_tag;
  logic        offset_last;
  logic        offset_clk;
  logic [12:0] offset_radial;
  logic [13:0] offset_lateral;
  logic [15:0] offset_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_tag <= 1'b0;
      offset_last <= 1'b0;
    end else begin
      offset_valid <= request_valid;
      offset_tag <= request_tag_q;
      offset_last <= request_last_q;
    end
  end

  csc_clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_radial <= radial;
    offset_lateral <= lateral;
    offset_angle <= angle_offset;
  end

  // Range and angle by CORDIC, on guard-scaled offsets
  logic [STAGES-1:0]       cordic_valid;
  logic [STAGES-1:0]       cordic_tag;
  logic [STAGES-1:0]       cordic_last;
  logic signed [WIDTH-1:0] cordic_x;
  logic [15:0]             cordic_z;

  csc_cordic #(
    .WIDTH      (WIDTH),
    .ITERATIONS (csc_pkg::CORDIC_ITERATIONS)
  ) u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (offset_valid),
    .x0          ({{(WIDTH - 13 - GUARD){1'b0}}, offset_radial, {GUARD{1'b0}}}),
    .y0          ({{(WIDTH - 14 - GUARD){offset_lateral[13]}}, offset_lateral, {GUARD{1'b0}}}),
    .z0          (offset_angle),
    .stage_valid (cordic_valid),
    .x_n         (cordic_x),
    .z_n         (cordic_z)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_tag <= '0;
      cordic_last <= '0;
    end else begin
      cordic_tag <= {cordic_tag[STAGES-2:0], offset_tag};
      cordic_last <= {cordic_last[STAGES-2:0], offset_last};
    end
  end

  // Scale radius and angle
  logic                   scale_enable;
  logic [WIDTH-1:0]       radius_operand;
  logic [15:0]            range_scale_operand;
  logic [15:0]            angle_operand;
  logic [15:0]            beam_scale_operand;
  logic [RANGE_WIDTH-1:0] range_position;
  logic [20:0]            beam_position;

  assign scale_enable = cordic_valid[STAGES-1];
  assign radius_operand = cordic_x & {WIDTH{scale_enable}};
  assign range_scale_operand = range_scale & {16{scale_enable}};
  assign angle_operand = cordic_z & {16{scale_enable}};
  assign beam_scale_operand = beam_scale & {16{scale_enable}};

  // Drop the product bits below 1/256 cell and 1/256 beam
  assign range_position = RANGE_WIDTH'(({16'd0, radius_operand} * {{WIDTH{1'b0}}, range_scale_operand}) >> 12);
  assign beam_position = 21'(($signed({{17{angle_operand[15]}}, angle_operand}) * $signed({17'd0, beam_scale_operand})) >>> 12);

  logic                   scale_valid;
  logic                   scale_tag;
  logic                   scale_last;
  logic                   scale_clk;
  logic [RANGE_WIDTH-1:0] scale_range;
  logic [20:0]            scale_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_tag <= 1'b0;
      scale_last <= 1'b0;
    end else begin
      scale_valid <= cordic_valid[STAGES-1];
      scale_tag <= cordic_tag[STAGES-1];
      scale_last <= cordic_last[STAGES-1];
    end
  end

  csc_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_range <= range_position;
    scale_beam <= beam_position;
  end

  // Select the descriptor of the pixel's buffer
  logic       patch_valid;
  logic [4:0] beams_last;
  logic [6:0] ranges_last;
  logic [7:0] first_beam;
  logic [9:0] first_cell;

  assign patch_valid = desc_valid[scale_tag];
  assign beams_last = desc_beams[scale_tag] - 5'd1;
  assign ranges_last = desc_ranges[scale_tag] - 7'd1;
  assign first_beam = desc_first_beam[scale_tag];
  assign first_cell = desc_first_cell[scale_tag];

  // Remove the first beam and cell, then test against the patch
  logic [OFFSET_WIDTH-1:0] range_offset;
  logic [13:0]             beam_offset;
  logic                    range_inside;
  logic                    beam_inside;
  logic                    pixel_inside;

  assign range_offset = {1'b0, scale_range[RANGE_WIDTH-1:8]} - {{(OFFSET_WIDTH - 10){1'b0}}, first_cell};
  assign beam_offset = {scale_beam[20], scale_beam[20:8]} - {6'd0, first_beam};

  assign range_inside = $signed({range_offset, scale_range[7:0]}) <= $signed({{(OFFSET_WIDTH - 7){1'b0}}, ranges_last, 8'd0});
  assign beam_inside = $signed({beam_offset, scale_beam[7:0]}) <= $signed({9'd0, beams_last, 8'd0});
  assign pixel_inside = scale_valid & patch_valid & ~range_offset[OFFSET_WIDTH-1] & ~beam_offset[13] & range_inside & beam_inside;

  // Patch index register
  logic index_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_tag <= 1'b0;
      index_last <= 1'b0;
      index_inside <= 1'b0;
    end else begin
      index_valid <= scale_valid;
      index_tag <= scale_tag;
      index_last <= scale_last;
      index_inside <= pixel_inside;
    end
  end

  csc_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_beam <= beam_offset[3:0];
    index_range <= range_offset[5:0];
    index_beam_frac <= scale_beam[7:0];
    index_range_frac <= scale_range[7:0];
    index_last_beam <= beam_offset == {9'd0, beams_last};
    index_last_range <= range_offset == {{(OFFSET_WIDTH - 7){1'b0}}, ranges_last};
  end

  assign busy = request_valid | offset_valid | (|cordic_valid) | scale_valid | index_valid;

endmodule
