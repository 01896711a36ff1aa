// Line store word decoder

module csc_ecc_decoder (
  input  logic [54:0] word,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable,
  output logic [6:0]  syndrome
);

  logic [47:0] flip;
  logic        check_hit;

  // Form the syndrome
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      syndrome[k] = word[48 + k] ^ (^(word[47:0] & csc_ecc_pkg::ECC_ROWS[k]));
    end
  end

  // Match the columns of the data bits
  for (genvar i = 0; i < 48; i++) begin : g_column
    assign flip[i] = syndrome == csc_ecc_pkg::ecc_column(6'(i));
  end

  // Match the columns of the check bits
  always_comb begin
    check_hit = 1'b0;
    for (int k = 0; k < 7; k++) begin
      check_hit = check_hit || (syndrome == 7'(1 << k));
    end
  end

  // Correct one bit, flag any other nonzero syndrome
  assign data = word[47:0] ^ flip;
  assign corrected = check_hit || (flip != 48'd0);
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

endmodule
