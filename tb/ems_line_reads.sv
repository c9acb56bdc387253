`timescale 1ns/1ps

// Bound into every 64x256 macro, which only the line buffer uses. The macro
// is a separate module in the RTL, in every netlist and in the mutant runs,
// so the count stays valid where no signal of the RTL inside it survives.
// The bench of record may not bind into the design, so this file is compiled
// only into the line_reads bench of the sign-off configuration.
module ems_line_reads (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import ems_ref_pkg::*;

  initial line_reads_bound = 1;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) line_macro_reads++;
  end

endmodule

bind fakeram7_64x256 ems_line_reads u_line_reads (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
