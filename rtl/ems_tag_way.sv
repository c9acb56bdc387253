module ems_tag_way (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        linetag_enable,
  input  logic        linetag_write,
  input  logic [7:0]  linetag_set,
  input  logic [33:0] linetag_wdata,
  output logic [33:0] linetag_rdata,
  input  logic        wordtag_read,
  input  logic [6:0]  wordtag_read_row,
  output logic [63:0] wordtag_rdata,
  input  logic        wordtag_write,
  input  logic [6:0]  wordtag_write_row,
  input  logic [63:0] wordtag_wdata,
  input  logic [63:0] wordtag_mask
);

  ems_sram_linetag u_linetag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (linetag_enable),
    .write   (linetag_write),
    .addr    (linetag_set),
    .wdata   (linetag_wdata),
    .rdata   (linetag_rdata)
  );

  ems_regfile u_wordtag (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (wordtag_read),
    .read_addr  (wordtag_read_row),
    .read_data  (wordtag_rdata),
    .write      (wordtag_write),
    .write_addr (wordtag_write_row),
    .write_data (wordtag_wdata),
    .write_mask (wordtag_mask)
  );

endmodule
