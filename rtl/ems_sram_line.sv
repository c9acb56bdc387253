module ems_sram_line (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // chip enable held off during scan shift
  logic chip_enable;

  assign chip_enable = enable & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
