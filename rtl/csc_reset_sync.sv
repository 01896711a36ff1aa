// Reset synchronizer

module csc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass in scan mode so the port drives every reset pin
  assign rst_n_sync = scan_mode ? rst_n : second;

endmodule
