module ems_ecc_correct
  import ems_pkg::*;
#(
  parameter int PAYLOAD_W = 272
) (
  input  logic [CW_CHECK_W-1:0] syndrome,
  input  logic [PAYLOAD_W-1:0]  payload,
  output logic [PAYLOAD_W-1:0]  corrected,
  output logic                  single_error,
  output logic                  uncorrectable
);

  // syndrome decode
  logic [CW_PROT_W-1:0]  protected_hit;
  logic [CW_CHECK_W-1:0] check_hit;

  for (genvar index = 0; index < CW_PROT_W; index++) begin : g_column
    assign protected_hit[index] = syndrome == ECC_COLUMN[index];
  end

  for (genvar row = 0; row < CW_CHECK_W; row++) begin : g_check
    assign check_hit[row] = syndrome == CW_CHECK_W'(1 << row);
  end

  // flip the one bit a single error points at; errors in the reserved
  // field and the check bits need no flip because neither is kept
  assign corrected = payload ^ protected_hit[PAYLOAD_W-1:0];

  assign single_error = |protected_hit | |check_hit;
  assign uncorrectable = |syndrome & ~single_error;

endmodule
