module ems_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // enables held off during scan shift
  logic read_enable;
  logic write_enable;

  assign read_enable = read & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
