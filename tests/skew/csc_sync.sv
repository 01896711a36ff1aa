// Synchronizer with random settling

// Stands in for the two-flop synchronizer in simulation only. Each bit comes
// out after two or three edges, chosen at random every cycle, as a first
// stage that goes metastable may settle a cycle late. Bits of one bus and
// separate synchronizers therefore skew against each other by a cycle.
module csc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] late;

  // Shift and draw the settling of each bit
  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
    third <= second;
    for (int i = 0; i < WIDTH; i++) begin
      late[i] <= 1'($urandom_range(0, 1));
    end
  end

  // Pick the settled stage of each bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign q[i] = late[i] ? third[i] : second[i];
  end

endmodule
