module ems_ecc_syndrome
  import ems_pkg::*;
(
  input  logic [CW_PROT_W-1:0]  protected_bits,
  input  logic [CW_CHECK_W-1:0] check,
  output logic [CW_CHECK_W-1:0] syndrome
);

  logic [CW_CHECK_W-1:0] expected;

  ems_ecc_encode u_encode (
    .protected_bits (protected_bits),
    .check          (expected)
  );

  assign syndrome = expected ^ check;

endmodule
