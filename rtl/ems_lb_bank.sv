module ems_lb_bank
  import ems_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic                       fill,
  input  logic [5:0]                 fill_row,
  input  logic [1:0][CW_DATA_W-1:0]  fill_data,

  input  logic [1:0]                 read,
  input  logic [5:0]                 read_row,

  input  logic [1:0]                 drain,
  input  logic [1:0][5:0]            drain_row,
  input  logic [1:0][CW_DATA_W-1:0]  drain_data,

  output logic [1:0][CW_DATA_W-1:0]  read_data
);

  // per macro port select; at most one client owns a macro in a cycle
  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][5:0]  address;
  logic [1:0][CW_DATA_W-1:0] write_data;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign enable[m] = fill | read[m] | drain[m];
    assign write[m] = fill | drain[m];
    assign address[m] = fill ? fill_row : drain[m] ? drain_row[m] : read_row;
    assign write_data[m] = fill ? fill_data[m] : drain_data[m];
  end

  ems_sram_line u_cw_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[0]),
    .write   (write[0]),
    .addr    (address[0]),
    .wdata   (write_data[0]),
    .rdata   (read_data[0])
  );

  ems_sram_line u_cw_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[1]),
    .write   (write[1]),
    .addr    (address[1]),
    .wdata   (write_data[1]),
    .rdata   (read_data[1])
  );

  one_client_0: assert property (@(posedge clk)
    !(fill && (read[0] || drain[0])) && !(read[0] && drain[0]));

  one_client_1: assert property (@(posedge clk)
    !(fill && (read[1] || drain[1])) && !(read[1] && drain[1]));

endmodule
