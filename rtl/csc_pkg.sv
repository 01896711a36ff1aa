// Color scan converter package

package csc_pkg;

  // Sizing
  localparam int CORDIC_ITERATIONS = 13;
  localparam int CORDIC_STAGES = (CORDIC_ITERATIONS + 1) / 2;
  localparam int RECIP_STEPS = 2 * CORDIC_STAGES;
  localparam int LATENCY = 14 + 2 * CORDIC_STAGES;

  // CORDIC width and guard scales
  localparam int CORDIC_WIDTH = 22;
  localparam int COORD_GUARD_BITS = 6;
  localparam int VELOCITY_GUARD_BITS = 4;

  // Arctangent table in binary angle units
  function automatic logic [15:0] atan_entry(input int index);
    case (index)
      0: atan_entry = 16'd8192;
      1: atan_entry = 16'd4836;
      2: atan_entry = 16'd2555;
      3: atan_entry = 16'd1297;
      4: atan_entry = 16'd651;
      5: atan_entry = 16'd326;
      6: atan_entry = 16'd163;
      7: atan_entry = 16'd81;
      8: atan_entry = 16'd41;
      9: atan_entry = 16'd20;
      10: atan_entry = 16'd10;
      11: atan_entry = 16'd5;
      12: atan_entry = 16'd3;
      13: atan_entry = 16'd1;
      14: atan_entry = 16'd1;
      default: atan_entry = 16'd0;
    endcase
  endfunction

  // Reciprocal dividend with the CORDIC gain folded in
  function automatic logic [31:0] recip_dividend(input int iterations);
    case (iterations)
      11: recip_dividend = 32'd81504122;
      12: recip_dividend = 32'd81504112;
      13: recip_dividend = 32'd326016440;
      14: recip_dividend = 32'd326016438;
      15: recip_dividend = 32'd1304065749;
      default: recip_dividend = 32'd0;
    endcase
  endfunction

  localparam logic [31:0] RECIP_DIVIDEND = recip_dividend(CORDIC_ITERATIONS);

endpackage
