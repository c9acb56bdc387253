module ems_tag_cache (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              sweep_busy,

  // T0 read of one set
  input  logic              read_valid,
  input  logic [7:0]        read_set,
  output logic [3:0][33:0]  line_tags,
  output logic [3:0][31:0]  word_tags,

  // T0 line-tag write of a fill allocation
  input  logic              linetag_write,
  input  logic [1:0]        linetag_way,
  input  logic [7:0]        linetag_set,
  input  logic [33:0]       linetag_data,

  // T2 word-tag write
  input  logic              wordtag_write,
  input  logic [1:0]        wordtag_way,
  input  logic [7:0]        wordtag_set,
  input  logic [31:0]       wordtag_data,

  // replacement state
  input  logic [7:0]        plru_set,
  output logic [1:0]        plru_victim,
  input  logic              plru_touch,
  input  logic [7:0]        plru_touch_set,
  input  logic [1:0]        plru_touch_way
);

  logic [7:0]  sweep_set;
  logic        read_half;
  logic [2:0]  plru [256];
  logic [2:0]  plru_read;
  logic [63:0] wordtag_rows [4];
  logic [63:0] wordtag_mask;

  // sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b1;
      sweep_set <= 8'd0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff)
        sweep_busy <= 1'b0;
    end
  end

  // half of a word-tag row
  always_ff @(posedge clk) begin
    if (read_valid)
      read_half <= read_set[0];
  end

  assign wordtag_mask = wordtag_set[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ways
  logic [3:0]       way_linetag_enable;
  logic [3:0]       way_linetag_write;
  logic [7:0]       way_linetag_set;
  logic [33:0]      way_linetag_wdata;
  logic [3:0]       way_wordtag_write;

  assign way_linetag_set = sweep_busy ? sweep_set : (linetag_write ? linetag_set : read_set);
  assign way_linetag_wdata = sweep_busy ? 34'd0 : linetag_data;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_linetag_write[way] = sweep_busy | (linetag_write & (linetag_way == way[1:0]));
      way_linetag_enable[way] = way_linetag_write[way] | read_valid;
      way_wordtag_write[way] = wordtag_write & (wordtag_way == way[1:0]);
    end
  end

  ems_tag_way u_way_0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .linetag_enable    (way_linetag_enable[0]),
    .linetag_write     (way_linetag_write[0]),
    .linetag_set       (way_linetag_set),
    .linetag_wdata     (way_linetag_wdata),
    .linetag_rdata     (line_tags[0]),
    .wordtag_read      (read_valid),
    .wordtag_read_row  (read_set[7:1]),
    .wordtag_rdata     (wordtag_rows[0]),
    .wordtag_write     (way_wordtag_write[0]),
    .wordtag_write_row (wordtag_set[7:1]),
    .wordtag_wdata     ({2{wordtag_data}}),
    .wordtag_mask      (wordtag_mask)
  );

  ems_tag_way u_way_1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .linetag_enable    (way_linetag_enable[1]),
    .linetag_write     (way_linetag_write[1]),
    .linetag_set       (way_linetag_set),
    .linetag_wdata     (way_linetag_wdata),
    .linetag_rdata     (line_tags[1]),
    .wordtag_read      (read_valid),
    .wordtag_read_row  (read_set[7:1]),
    .wordtag_rdata     (wordtag_rows[1]),
    .wordtag_write     (way_wordtag_write[1]),
    .wordtag_write_row (wordtag_set[7:1]),
    .wordtag_wdata     ({2{wordtag_data}}),
    .wordtag_mask      (wordtag_mask)
  );

  ems_tag_way u_way_2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .linetag_enable    (way_linetag_enable[2]),
    .linetag_write     (way_linetag_write[2]),
    .linetag_set       (way_linetag_set),
    .linetag_wdata     (way_linetag_wdata),
    .linetag_rdata     (line_tags[2]),
    .wordtag_read      (read_valid),
    .wordtag_read_row  (read_set[7:1]),
    .wordtag_rdata     (wordtag_rows[2]),
    .wordtag_write     (way_wordtag_write[2]),
    .wordtag_write_row (wordtag_set[7:1]),
    .wordtag_wdata     ({2{wordtag_data}}),
    .wordtag_mask      (wordtag_mask)
  );

  ems_tag_way u_way_3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .linetag_enable    (way_linetag_enable[3]),
    .linetag_write     (way_linetag_write[3]),
    .linetag_set       (way_linetag_set),
    .linetag_wdata     (way_linetag_wdata),
    .linetag_rdata     (line_tags[3]),
    .wordtag_read      (read_valid),
    .wordtag_read_row  (read_set[7:1]),
    .wordtag_rdata     (wordtag_rows[3]),
    .wordtag_write     (way_wordtag_write[3]),
    .wordtag_write_row (wordtag_set[7:1]),
    .wordtag_wdata     ({2{wordtag_data}}),
    .wordtag_mask      (wordtag_mask)
  );

  always_comb begin
    for (int way = 0; way < 4; way++)
      word_tags[way] = read_half ? wordtag_rows[way][63:32] : wordtag_rows[way][31:0];
  end

  // tree pseudo-LRU, cleared by the sweep
  always_ff @(posedge clk) begin
    if (sweep_busy) begin
      plru[sweep_set] <= 3'd0;
    end else if (plru_touch) begin
      plru[plru_touch_set][2] <= ~plru_touch_way[1];
      if (plru_touch_way[1])
        plru[plru_touch_set][1] <= ~plru_touch_way[0];
      else
        plru[plru_touch_set][0] <= ~plru_touch_way[0];
    end
  end

  assign plru_read = plru[plru_set];
  assign plru_victim = {plru_read[2], plru_read[2] ? plru_read[1] : plru_read[0]};

  // each macro port serves one access a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sweep_busy & (read_valid | linetag_write | wordtag_write)))
        else $error("tag cache accessed during the sweep");
      assert (!(read_valid & linetag_write))
        else $error("line-tag macro read and written in one cycle");
    end
  end

endmodule
