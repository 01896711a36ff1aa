// Bilinear interpolator

module csc_bilinear (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  select_valid,
  input  logic                  select_inside,
  input  logic [1:0][1:0][47:0] select_cell,
  input  logic [7:0]            select_beam_frac,
  input  logic [7:0]            select_range_frac,
  input  logic [15:0]           threshold,
  output logic                  beam_valid,
  output logic                  beam_inside,
  output logic                  beam_above,
  output logic                  beam_zero,
  output logic [21:0]           beam_x0,
  output logic [21:0]           beam_y0,
  output logic [15:0]           beam_z0,
  output logic [15:0]           beam_power,
  output logic [15:0]           beam_norm_power,
  output logic [3:0]            beam_shift,
  output logic                  busy
);

  // Channels of a cell: real, imaginary, power
  localparam int CHANNELS = 3;
  localparam int POWER = 2;
  localparam int GUARD = csc_pkg::VELOCITY_GUARD_BITS;

  // Power is unsigned, the lag-one parts are signed
  function automatic logic signed [16:0] widen(input int channel, input logic [15:0] value);
    if (channel == POWER) begin
      widen = {1'b0, value};
    end else begin
      widen = {value[15], value};
    end
  endfunction

  // Weight two values by an 8-bit fraction and round half up
  function automatic logic [15:0] blend(input int channel, input logic [15:0] base, input logic [24:0] product);
    blend = 16'(($signed({widen(channel, base), 8'd0}) + $signed(product) + 25'sd128) >>> 8);
  endfunction

  // Range products
  logic                           range_enable;
  logic [1:0][1:0][47:0]          cell_operand;
  logic [7:0]                     range_frac_operand;
  logic [7:0]                     beam_frac_operand;
  logic [1:0][CHANNELS-1:0][24:0] range_product;

  assign range_enable = select_valid & select_inside;
  assign cell_operand = select_cell & {4{{48{range_enable}}}};
  assign range_frac_operand = select_range_frac & {8{range_enable}};
  assign beam_frac_operand = select_beam_frac & {8{range_enable}};

  for (genvar j = 0; j < 2; j++) begin : g_range_line
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic signed [16:0] near;
      logic signed [16:0] far;
      logic signed [16:0] step;

      assign near = widen(c, cell_operand[j][0][16*c +: 16]);
      assign far = widen(c, cell_operand[j][1][16*c +: 16]);
      assign step = far - near;
      assign range_product[j][c] = step * $signed({1'b0, range_frac_operand});
    end
  end

  logic                           range_valid;
  logic                           range_inside;
  logic                           range_clk;
  logic [1:0][CHANNELS-1:0][15:0] range_base;
  logic [1:0][CHANNELS-1:0][24:0] range_product_q;
  logic [7:0]                     range_beam_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_inside <= 1'b0;
    end else begin
      range_valid <= select_valid;
      range_inside <= range_enable;
    end
  end

  csc_clock_gate u_gate_range (
    .clk         (clk),
    .enable      (range_enable),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_base[0] <= cell_operand[0][0];
    range_base[1] <= cell_operand[1][0];
    range_product_q <= range_product;
    range_beam_frac <= beam_frac_operand;
  end

  // Range sums, then the step between the two beams
  logic                           line_enable;
  logic [1:0][CHANNELS-1:0][15:0] line_value;
  logic [CHANNELS-1:0][16:0]      line_slope;

  assign line_enable = range_valid & range_inside;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line_channel
    assign line_value[0][c] = blend(c, range_base[0][c], range_product_q[0][c]);
    assign line_value[1][c] = blend(c, range_base[1][c], range_product_q[1][c]);
    assign line_slope[c] = widen(c, line_value[1][c]) - widen(c, line_value[0][c]);
  end

  logic                      line_valid;
  logic                      line_inside;
  logic                      line_clk;
  logic [CHANNELS-1:0][15:0] line_base;
  logic [CHANNELS-1:0][16:0] line_slope_q;
  logic [7:0]                line_beam_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_inside <= 1'b0;
    end else begin
      line_valid <= range_valid;
      line_inside <= line_enable;
    end
  end

  csc_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_base <= line_value[0];
    line_slope_q <= line_slope;
    line_beam_frac <= range_beam_frac;
  end

  // Beam products
  logic                      across_enable;
  logic [CHANNELS-1:0][16:0] slope_operand;
  logic [7:0]                across_frac_operand;
  logic [CHANNELS-1:0][24:0] across_product;

  assign across_enable = line_valid & line_inside;
  assign slope_operand = line_slope_q & {CHANNELS{{17{across_enable}}}};
  assign across_frac_operand = line_beam_frac & {8{across_enable}};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_across_channel
    assign across_product[c] = $signed(slope_operand[c]) * $signed({1'b0, across_frac_operand});
  end

  logic                      across_valid;
  logic                      across_inside;
  logic                      across_clk;
  logic [CHANNELS-1:0][15:0] across_base;
  logic [CHANNELS-1:0][24:0] across_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid <= 1'b0;
      across_inside <= 1'b0;
    end else begin
      across_valid <= line_valid;
      across_inside <= across_enable;
    end
  end

  csc_clock_gate u_gate_across (
    .clk         (clk),
    .enable      (across_enable),
    .test_enable (scan_en),
    .gated_clk   (across_clk)
  );

  always_ff @(posedge across_clk) begin
    across_base <= line_base;
    across_product_q <= across_product;
  end

  // Beam sums
  logic        beam_enable;
  logic [15:0] real_value;
  logic [15:0] imag_value;
  logic [15:0] power_value;

  assign beam_enable = across_valid & across_inside;
  assign real_value = blend(0, across_base[0], across_product_q[0]);
  assign imag_value = blend(1, across_base[1], across_product_q[1]);
  assign power_value = blend(POWER, across_base[POWER], across_product_q[POWER]);

  // Fold the lag-one term into the right half-plane
  logic        fold;
  logic [16:0] real_folded;
  logic [16:0] imag_folded;

  assign fold = real_value[15];
  assign real_folded = fold ? 17'd0 - {real_value[15], real_value} : {real_value[15], real_value};
  assign imag_folded = fold ? 17'd0 - {imag_value[15], imag_value} : {imag_value[15], imag_value};

  // Normalize the power, four steps of 8, 4, 2 and 1 bits
  logic [15:0] power_by_8;
  logic [15:0] power_by_4;
  logic [15:0] power_by_2;
  logic [15:0] power_by_1;
  logic [3:0]  shift;

  assign shift[3] = power_value[15:8] == 8'd0;
  assign power_by_8 = shift[3] ? {power_value[7:0], 8'd0} : power_value;
  assign shift[2] = power_by_8[15:12] == 4'd0;
  assign power_by_4 = shift[2] ? {power_by_8[11:0], 4'd0} : power_by_8;
  assign shift[1] = power_by_4[15:14] == 2'd0;
  assign power_by_2 = shift[1] ? {power_by_4[13:0], 2'd0} : power_by_4;
  assign shift[0] = ~power_by_2[15];
  assign power_by_1 = shift[0] ? {power_by_2[14:0], 1'b0} : power_by_2;

  // Beam register, placed beside the velocity unit
  logic        beam_clk;
  logic        beam_fold;
  logic [16:0] beam_real;
  logic [16:0] beam_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_inside <= 1'b0;
      beam_above <= 1'b0;
    end else begin
      beam_valid <= across_valid;
      beam_inside <= beam_enable;
      beam_above <= beam_enable & (power_value > threshold);
    end
  end

  csc_clock_gate u_gate_beam (
    .clk         (clk),
    .enable      (beam_enable),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_zero <= (real_value == 16'd0) & (imag_value == 16'd0);
    beam_fold <= fold;
    beam_real <= real_folded;
    beam_imag <= imag_folded;
    beam_power <= power_value;
    beam_norm_power <= power_by_1;
    beam_shift <= shift;
  end

  assign beam_x0 = {1'b0, beam_real, {GUARD{1'b0}}};
  assign beam_y0 = {beam_imag[16], beam_imag, {GUARD{1'b0}}};
  assign beam_z0 = {beam_fold, 15'd0};

  assign busy = range_valid | line_valid | across_valid | beam_valid;

endmodule
