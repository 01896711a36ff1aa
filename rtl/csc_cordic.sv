// Vectoring CORDIC

module csc_cordic #(
  parameter int WIDTH = csc_pkg::CORDIC_WIDTH,
  parameter int ITERATIONS = csc_pkg::CORDIC_ITERATIONS,
  localparam int STAGES = (ITERATIONS + 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] x0,
  input  logic signed [WIDTH-1:0] y0,
  input  logic [15:0]             z0,
  output logic [STAGES-1:0]       stage_valid,
  output logic signed [WIDTH-1:0] x_n,
  output logic [15:0]             z_n
);

  // Micro-rotation toward y = 0
  function automatic logic signed [WIDTH-1:0] rotate_x(
    input logic signed [WIDTH-1:0] x,
    input logic signed [WIDTH-1:0] y,
    input int                      shift
  );
    if (y[WIDTH-1]) begin
      rotate_x = x - (y >>> shift);
    end else begin
      rotate_x = x + (y >>> shift);
    end
  endfunction

  function automatic logic signed [WIDTH-1:0] rotate_y(
    input logic signed [WIDTH-1:0] x,
    input logic signed [WIDTH-1:0] y,
    input int                      shift
  );
    if (y[WIDTH-1]) begin
      rotate_y = y + (x >>> shift);
    end else begin
      rotate_y = y - (x >>> shift);
    end
  endfunction

  function automatic logic [15:0] rotate_z(
    input logic [15:0]             z,
    input logic signed [WIDTH-1:0] y,
    input int                      shift
  );
    if (y[WIDTH-1]) begin
      rotate_z = z - csc_pkg::atan_entry(shift);
    end else begin
      rotate_z = z + csc_pkg::atan_entry(shift);
    end
  endfunction

  // Valid chain, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Two iterations a stage, one in the last stage when ITERATIONS is odd
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic                    enable;
    logic                    gated_clk;
    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic [15:0]             z_in;
    logic signed [WIDTH-1:0] x_out;
    logic [15:0]             z_out;
    logic signed [WIDTH-1:0] x_q;
    logic [15:0]             z_q;

    // Isolate operands of idle stages
    if (s == 0) begin : g_head
      assign enable = in_valid;
      assign x_in = x0 & {WIDTH{enable}};
      assign y_in = y0 & {WIDTH{enable}};
      assign z_in = z0 & {16{enable}};
    end else begin : g_body
      assign enable = stage_valid[s-1];
      assign x_in = g_stage[s-1].x_q & {WIDTH{enable}};
      assign y_in = g_stage[s-1].g_pair.g_carry.y_q & {WIDTH{enable}};
      assign z_in = g_stage[s-1].z_q & {16{enable}};
    end

    csc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Rotate, leaving out the y of the final iteration
    if (SECOND < ITERATIONS) begin : g_pair
      logic signed [WIDTH-1:0] x_mid;
      logic signed [WIDTH-1:0] y_mid;
      logic [15:0]             z_mid;

      assign x_mid = rotate_x(x_in, y_in, FIRST);
      assign y_mid = rotate_y(x_in, y_in, FIRST);
      assign z_mid = rotate_z(z_in, y_in, FIRST);
      assign x_out = rotate_x(x_mid, y_mid, SECOND);
      assign z_out = rotate_z(z_mid, y_mid, SECOND);

      if (s < STAGES - 1) begin : g_carry
        logic signed [WIDTH-1:0] y_q;

        always_ff @(posedge gated_clk) begin
          y_q <= rotate_y(x_mid, y_mid, SECOND);
        end
      end
    end else begin : g_single
      assign x_out = rotate_x(x_in, y_in, FIRST);
      assign z_out = rotate_z(z_in, y_in, FIRST);
    end

    always_ff @(posedge gated_clk) begin
      x_q <= x_out;
      z_q <= z_out;
    end
  end

  assign x_n = g_stage[STAGES-1].x_q;
  assign z_n = g_stage[STAGES-1].z_q;

endmodule
