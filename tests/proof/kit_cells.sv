// Kit cells for the proof

// Clock gate with its latch open while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Line store macro, its read data taken as free inputs
(* blackbox *)
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
endmodule
