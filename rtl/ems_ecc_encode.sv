module ems_ecc_encode
  import ems_pkg::*;
(
  input  logic [CW_PROT_W-1:0]  protected_bits,
  output logic [CW_CHECK_W-1:0] check
);

  for (genvar row = 0; row < CW_CHECK_W; row++) begin : g_row
    assign check[row] = ^(protected_bits & ECC_ROW[row]);
  end

endmodule
