module ems #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [143:0] mreq_data,

  output logic         mrsp_valid,
  input  logic         mrsp_ready,
  output logic [95:0]  mrsp_data,

  output logic         swb_valid,
  input  logic         swb_ready,
  output logic [639:0] swb_data,

  output logic         scmd_valid,
  input  logic         scmd_ready,
  output logic         scmd_write,
  output logic [30:0]  scmd_addr,
  output logic [5:0]   scmd_id,

  input  logic         srb_valid,
  input  logic [5:0]   srb_id,
  input  logic [639:0] srb_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
