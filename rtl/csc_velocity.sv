// Velocity and variance unit

module csc_velocity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beam_valid,
  input  logic        beam_inside,
  input  logic        beam_above,
  input  logic        beam_zero,
  input  logic [21:0] beam_x0,
  input  logic [21:0] beam_y0,
  input  logic [15:0] beam_z0,
  input  logic [15:0] beam_power,
  input  logic [15:0] beam_norm_power,
  input  logic [3:0]  beam_shift,
  output logic        res_valid,
  output logic [9:0]  res_velocity,
  output logic [7:0]  res_variance,
  output logic [15:0] res_power,
  output logic        busy
);

  localparam int STAGES = csc_pkg::CORDIC_STAGES;
  localparam int STEPS = csc_pkg::RECIP_STEPS;
  localparam int WIDTH = csc_pkg::CORDIC_WIDTH;
  localparam logic [31:0] DIVIDEND = csc_pkg::RECIP_DIVIDEND;
  localparam logic [15:0] REMAINDER_START = 16'(DIVIDEND >> STEPS);

  // Valid and inside flags of the CORDIC stages and the variance stage
  logic [STAGES:0] pixel_valid;
  logic [STAGES:0] pixel_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= '0;
      pixel_inside <= '0;
    end else begin
      pixel_valid <= {pixel_valid[STAGES-1:0], beam_valid};
      pixel_inside <= {pixel_inside[STAGES-1:0], beam_valid & beam_inside};
    end
  end

  // Angle and magnitude of the lag-one term
  logic [STAGES-1:0]       above;
  logic signed [WIDTH-1:0] magnitude;
  logic [15:0]             angle;

  csc_cordic #(
    .WIDTH      (WIDTH),
    .ITERATIONS (csc_pkg::CORDIC_ITERATIONS)
  ) u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (beam_above),
    .x0          (beam_x0),
    .y0          (beam_y0),
    .z0          (beam_z0),
    .stage_valid (above),
    .x_n         (magnitude),
    .z_n         (angle)
  );

  // Restoring division step, one dividend bit into the remainder
  function automatic logic [16:0] divide_step(
    input logic [15:0] remainder,
    input logic [15:0] divisor,
    input logic        dividend_bit
  );
    logic [16:0] trial;
    trial = {remainder, dividend_bit};
    if (trial >= {1'b0, divisor}) begin
      divide_step = {1'b1, 16'(trial - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, trial[15:0]};
    end
  endfunction

  // Reciprocal of the normalized power, two steps beside each CORDIC stage
  for (genvar s = 0; s < STAGES; s++) begin : g_step
    localparam int FIRST_BIT = STEPS - 1 - 2 * s;
    localparam int SECOND_BIT = STEPS - 2 - 2 * s;

    logic              enable;
    logic              gated_clk;
    logic [15:0]       remainder_in;
    logic [15:0]       divisor_in;
    logic [16:0]       first;
    logic              second_bit;
    logic [2*s+1:0]    quotient_q;
    logic [3:0]        shift_q;
    logic              zero_q;

    if (s == 0) begin : g_head
      assign enable = beam_above;
      assign remainder_in = REMAINDER_START & {16{enable}};
      assign divisor_in = beam_norm_power & {16{enable}};

      always_ff @(posedge gated_clk) begin
        quotient_q <= {first[16], second_bit};
        shift_q <= beam_shift;
        zero_q <= beam_zero;
      end
    end else begin : g_body
      assign enable = above[s-1];
      assign remainder_in = g_step[s-1].g_carry.remainder_q & {16{enable}};
      assign divisor_in = g_step[s-1].g_carry.divisor_q & {16{enable}};

      always_ff @(posedge gated_clk) begin
        quotient_q <= {g_step[s-1].quotient_q, first[16], second_bit};
        shift_q <= g_step[s-1].shift_q;
        zero_q <= g_step[s-1].zero_q;
      end
    end

    csc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign first = divide_step(remainder_in, divisor_in, DIVIDEND[FIRST_BIT]);

    // Keep the remainder for the next stage, the last needs only its bit
    if (s < STAGES - 1) begin : g_carry
      logic [16:0] second;
      logic [15:0] remainder_q;
      logic [15:0] divisor_q;

      assign second = divide_step(first[15:0], divisor_in, DIVIDEND[SECOND_BIT]);
      assign second_bit = second[16];

      always_ff @(posedge gated_clk) begin
        remainder_q <= second[15:0];
        divisor_q <= divisor_in;
      end
    end else begin : g_last
      assign second_bit = {first[15:0], DIVIDEND[SECOND_BIT]} >= {1'b0, divisor_in};
    end
  end

  // Variance from magnitude times reciprocal
  logic              variance_enable;
  logic [WIDTH-1:0]  magnitude_operand;
  logic [STEPS-1:0]  reciprocal_operand;
  logic [3:0]        shift;
  logic              zero;
  logic [WIDTH+3:0]  ratio_window;
  logic [WIDTH+3:0]  ratio;
  logic [7:0]        ratio_low;
  logic              ratio_over;
  logic [7:0]        variance;
  logic [9:0]        velocity;

  assign variance_enable = above[STAGES-1];
  assign magnitude_operand = magnitude & {WIDTH{variance_enable}};
  assign reciprocal_operand = g_step[STAGES-1].quotient_q & {STEPS{variance_enable}};
  assign shift = g_step[STAGES-1].shift_q;
  assign zero = g_step[STAGES-1].zero_q;

  // Shift right by STEPS + 11 - lz, first by STEPS - 4, then by 15 - lz
  assign ratio_window = (WIDTH + 4)'(({{STEPS{1'b0}}, magnitude_operand} * {{WIDTH{1'b0}}, reciprocal_operand}) >> (STEPS - 4));
  assign ratio = ratio_window >> (~shift);
  assign ratio_low = ratio[7:0];
  assign ratio_over = |ratio[WIDTH+3:8];

  always_comb begin
    if (ratio_over) begin
      variance = 8'd0;
    end else if (ratio_low == 8'd0) begin
      variance = 8'd255;
    end else begin
      variance = 8'(9'd256 - {1'b0, ratio_low});
    end
  end

  // Round the angle to 1/1024 turn, the zero vector has none
  assign velocity = zero ? 10'd0 : 10'((angle + 16'd32) >> 6);

  logic        variance_clk;
  logic        variance_above;
  logic [7:0]  variance_q;
  logic [9:0]  velocity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_above <= 1'b0;
    end else begin
      variance_above <= variance_enable;
    end
  end

  csc_clock_gate u_gate_variance (
    .clk         (clk),
    .enable      (variance_enable),
    .test_enable (scan_en),
    .gated_clk   (variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    variance_q <= variance;
    velocity_q <= velocity;
  end

  // Power delay line
  // It is gated by the inside flag rather than by above, because a pixel at
  // or below the threshold still returns its power.
  for (genvar k = 0; k <= STAGES; k++) begin : g_power
    logic        enable;
    logic        gated_clk;
    logic [15:0] power_q;

    if (k == 0) begin : g_head
      assign enable = beam_valid & beam_inside;

      always_ff @(posedge gated_clk) begin
        power_q <= beam_power;
      end
    end else begin : g_body
      assign enable = pixel_inside[k-1];

      always_ff @(posedge gated_clk) begin
        power_q <= g_power[k-1].power_q;
      end
    end

    csc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );
  end

  // Result register with the zeros of skipped pixels forced
  // It is reset and loads once more after the last result, so that its
  // fields read 0 whenever res_valid is low.
  logic result_enable;
  logic result_clk;

  assign result_enable = pixel_valid[STAGES] | res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pixel_valid[STAGES];
    end
  end

  csc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_velocity <= 10'd0;
      res_variance <= 8'd0;
      res_power <= 16'd0;
    end else begin
      res_velocity <= variance_above ? velocity_q : 10'd0;
      res_variance <= variance_above ? variance_q : 8'd0;
      res_power <= pixel_inside[STAGES] ? g_power[STAGES].power_q : 16'd0;
    end
  end

  assign busy = (|pixel_valid) | res_valid;

endmodule
