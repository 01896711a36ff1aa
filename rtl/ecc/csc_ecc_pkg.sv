// Line store code package

package csc_ecc_pkg;

  // Data bits of check bits 6 down to 0 of the (55,48) code
  localparam logic [6:0][47:0] ECC_ROWS = {
    48'h3CFF_69A4_6910,
    48'hDE7E_D552_5488,
    48'hAF3D_B2C9_3244,
    48'hD79B_8E38_8E22,
    48'hEBC8_7E07_81E1,
    48'h77E0_01FF_801F,
    48'hF9F0_0000_7FFF
  };

  // Syndrome of a single error in data bit i
  function automatic logic [6:0] ecc_column(input logic [5:0] i);
    for (int k = 0; k < 7; k++) begin
      ecc_column[k] = ECC_ROWS[k][i];
    end
  endfunction

endpackage
