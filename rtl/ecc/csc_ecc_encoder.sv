// Line store check bit encoder

module csc_ecc_encoder (
  input  logic [47:0] data,
  output logic [6:0]  check
);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & csc_ecc_pkg::ECC_ROWS[k]);
    end
  end

endmodule
