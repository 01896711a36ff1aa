// Two-flop synchronizer

module csc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The stages have no reset, so they carry the source's real value
  // through either side's reset. Every source is itself reset, and a reset
  // lasts long enough to flush both stages.
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
