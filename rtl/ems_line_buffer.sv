module ems_line_buffer
  import ems_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    lb_fill_valid,
  input  logic [SLOT_W-1:0]       lb_fill_slot,
  input  logic [2*CW_DATA_W-1:0]  lb_fill_data,

  input  logic                    lb_read_valid,
  input  logic [SLOT_W-1:0]       lb_read_slot,
  input  logic                    lb_read_cw,
  input  logic                    lb_read_write,
  input  logic                    lb_read_bypass,
  output logic                    lb_read_grant,
  output logic [CW_DATA_W-1:0]    lb_read_data,

  input  logic                    lb_write_valid,
  input  logic [SLOT_W-1:0]       lb_write_slot,
  input  logic                    lb_write_cw,
  input  logic [CW_DATA_W-1:0]    lb_write_data,

  input  logic                    wb_read_valid,
  input  logic [SLOT_W-1:0]       wb_read_slot,
  output logic                    wb_read_grant,
  output logic [2*CW_DATA_W-1:0]  wb_read_data
);

  localparam int BUFFER_ENTRIES = 5;

  // codeword c of slot s lives in macro {s[0], c ^ s[1]}
  function automatic logic [1:0] macro_of(input logic [1:0] slot, input logic cw);
    return {slot[0], cw ^ slot[1]};
  endfunction

  // codeword write buffer
  logic [BUFFER_ENTRIES-1:0]                 entry_valid;
  logic [BUFFER_ENTRIES-1:0][SLOT_W-1:0]     entry_slot;
  logic [BUFFER_ENTRIES-1:0]                 entry_cw;
  logic [BUFFER_ENTRIES-1:0][CW_DATA_W-1:0]  entry_data;
  logic [BUFFER_ENTRIES-1:0][1:0]            entry_macro;

  logic [BUFFER_ENTRIES-1:0] read_match;
  logic [BUFFER_ENTRIES-1:0] write_match;
  logic [BUFFER_ENTRIES-1:0] fill_match;

  for (genvar e = 0; e < BUFFER_ENTRIES; e++) begin : g_match
    assign entry_macro[e] = macro_of(entry_slot[e][1:0], entry_cw[e]);
    assign read_match[e] = entry_valid[e] & entry_slot[e] == lb_read_slot & entry_cw[e] == lb_read_cw;
    assign write_match[e] = entry_valid[e] & entry_slot[e] == lb_write_slot & entry_cw[e] == lb_write_cw;
    assign fill_match[e] = entry_valid[e] & entry_slot[e] == lb_fill_slot;
  end

  // data pipe request; a codeword held in the write buffer or the data
  // pipe needs no macro
  logic       read_write_match;
  logic       read_needs_macro;
  logic [1:0] read_macro;

  assign read_write_match = lb_write_valid & lb_write_slot == lb_read_slot & lb_write_cw == lb_read_cw;
  assign read_needs_macro = ~(|read_match | read_write_match | lb_read_bypass);
  assign read_macro = macro_of(lb_read_slot[1:0], lb_read_cw);

  // The writeback read and the drain are chosen from the data pipe's request
  // alone, not from its grant, to keep the grant off the macro address and
  // write data paths.
  logic writeback_first;
  logic wb_fill_conflict;
  logic wb_read_conflict;

  assign wb_fill_conflict = lb_fill_valid & lb_fill_slot[0] == wb_read_slot[0];
  assign wb_read_conflict = lb_read_valid & read_macro[1] == wb_read_slot[0] & ~writeback_first;
  assign wb_read_grant = wb_read_valid & ~wb_fill_conflict & ~wb_read_conflict;

  // a writeback that lost its bank to a read wins it next time
  always_ff @(posedge clk) begin
    if (reset)
      writeback_first <= 1'b0;
    else if (wb_read_grant)
      writeback_first <= 1'b0;
    else if (wb_read_valid & ~wb_fill_conflict)
      writeback_first <= 1'b1;
  end

  // Drain one entry into an idle macro. The macro that the data pipe asks
  // for is kept for it, unless the read was refused for want of room last
  // cycle, so a full buffer always drains. The entry that the write at D2
  // updates stays, or the room count below would be one too high.
  logic                       read_yield;
  logic [3:0]                 macro_busy;
  logic [BUFFER_ENTRIES-1:0]  drainable;
  logic [BUFFER_ENTRIES-1:0]  drain_select;
  logic                       drain_valid;
  logic [1:0]                 drain_macro;
  logic [SLOT_W-1:0]          drain_slot;
  logic [CW_DATA_W-1:0]       drain_data;

  for (genvar m = 0; m < 4; m++) begin : g_busy
    assign macro_busy[m] = (lb_fill_valid & lb_fill_slot[0] == m[1])
                         | (wb_read_grant & wb_read_slot[0] == m[1])
                         | (lb_read_valid & read_needs_macro & ~read_yield & read_macro == 2'(m));
  end

  for (genvar e = 0; e < BUFFER_ENTRIES; e++) begin : g_drainable
    assign drainable[e] = entry_valid[e] & ~macro_busy[entry_macro[e]] & ~(lb_write_valid & write_match[e]);
  end

  always_comb begin
    drain_select = '0;
    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--)
      if (drainable[e])
        drain_select = BUFFER_ENTRIES'(1) << e;
  end

  assign drain_valid = |drainable;

  always_comb begin
    drain_macro = '0;
    drain_slot = '0;
    drain_data = '0;
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      drain_macro |= {2{drain_select[e]}} & entry_macro[e];
      drain_slot |= {SLOT_W{drain_select[e]}} & entry_slot[e];
      drain_data |= {CW_DATA_W{drain_select[e]}} & entry_data[e];
    end
  end

  // room for every write already granted plus this one
  logic [2:0] free_count;
  logic       stage1_write;
  logic       stage2_write;
  logic [2:0] writes_needed;
  logic       room;

  always_comb begin
    free_count = {2'b0, drain_valid};
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      free_count += {2'b0, ~entry_valid[e]};
  end

  assign writes_needed = {2'b0, stage1_write} + {2'b0, lb_read_write}
                       + {2'b0, lb_write_valid & ~|write_match};
  assign room = free_count >= writes_needed;

  always_ff @(posedge clk) begin
    if (reset)
      read_yield <= 1'b0;
    else
      read_yield <= lb_read_valid & ~room;
  end

  // data pipe grant
  logic read_blocked;
  logic read_uses_macro;

  assign read_blocked = (lb_fill_valid & lb_fill_slot[0] == read_macro[1])
                      | (wb_read_grant & wb_read_slot[0] == read_macro[1])
                      | (drain_valid & drain_macro == read_macro);
  assign lb_read_grant = lb_read_valid & room & ~(read_needs_macro & read_blocked);
  assign read_uses_macro = lb_read_grant & read_needs_macro;

  // write at D2: update a matching entry, else take the lowest free one
  logic [BUFFER_ENTRIES-1:0] allocate_select;
  logic [BUFFER_ENTRIES-1:0] write_select;

  always_comb begin
    allocate_select = '0;
    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--)
      if (!entry_valid[e])
        allocate_select = BUFFER_ENTRIES'(1) << e;
  end

  assign write_select = {BUFFER_ENTRIES{lb_write_valid}} & (|write_match ? write_match : allocate_select);

  // a fill drops stale entries of its slot
  for (genvar e = 0; e < BUFFER_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[e] <= 1'b0;
      else if (write_select[e])
        entry_valid[e] <= 1'b1;
      else if (drain_select[e] | (lb_fill_valid & fill_match[e]))
        entry_valid[e] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (write_select[e]) begin
        entry_slot[e] <= lb_write_slot;
        entry_cw[e] <= lb_write_cw;
        entry_data[e] <= lb_write_data;
      end
    end
  end

  // granted writes in flight through D1 and D2
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_write <= 1'b0;
      stage2_write <= 1'b0;
    end else begin
      stage1_write <= lb_read_grant & lb_read_write;
      stage2_write <= stage1_write;
    end
  end

  // macro ports
  logic [1:0]                       fill_bank;
  logic [1:0][1:0]                  read_enable;
  logic [1:0][5:0]                  read_row;
  logic [1:0][1:0]                  drain_enable;
  logic [1:0][1:0][CW_DATA_W-1:0]   macro_fill_data;
  logic [3:0][CW_DATA_W-1:0]        macro_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank_ports
    assign fill_bank[b] = lb_fill_valid & lb_fill_slot[0] == b[0];
    for (genvar m = 0; m < 2; m++) begin : g_macro
      assign read_enable[b][m] = (wb_read_grant & wb_read_slot[0] == b[0])
                               | (read_uses_macro & read_macro == {b[0], m[0]});
      assign drain_enable[b][m] = drain_valid & drain_macro == {b[0], m[0]};
      assign macro_fill_data[b][m] = lb_fill_slot[1] ? lb_fill_data[CW_DATA_W*(1-m) +: CW_DATA_W]
                                                     : lb_fill_data[CW_DATA_W*m +: CW_DATA_W];
    end
    assign read_row[b] = wb_read_grant & wb_read_slot[0] == b[0] ? wb_read_slot[6:1] : lb_read_slot[6:1];
  end

  ems_lb_bank u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .fill       (fill_bank[0]),
    .fill_row   (lb_fill_slot[6:1]),
    .fill_data  (macro_fill_data[0]),
    .read       (read_enable[0]),
    .read_row   (read_row[0]),
    .drain      (drain_enable[0]),
    .drain_row  (drain_slot[6:1]),
    .drain_data (drain_data),
    .read_data  ({macro_read_data[1], macro_read_data[0]})
  );

  ems_lb_bank u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .fill       (fill_bank[1]),
    .fill_row   (lb_fill_slot[6:1]),
    .fill_data  (macro_fill_data[1]),
    .read       (read_enable[1]),
    .read_row   (read_row[1]),
    .drain      (drain_enable[1]),
    .drain_row  (drain_slot[6:1]),
    .drain_data (drain_data),
    .read_data  ({macro_read_data[3], macro_read_data[2]})
  );

  // Read return, one cycle after the grant. The forwarding entries are
  // chosen at the grant. An entry that drains in that cycle keeps its data
  // for one more cycle, because only entries free at the start of a cycle
  // are allocated, and a write at D2 to the same codeword lands in the
  // entry the read matched.
  logic [1:0]                     read_macro_q;
  logic [BUFFER_ENTRIES-1:0]      read_forward_q;
  logic [1:0]                     wb_slot_q;
  logic [1:0][BUFFER_ENTRIES-1:0] wb_forward_q;

  always_ff @(posedge clk) begin
    if (lb_read_grant) begin
      read_macro_q <= read_macro;
      read_forward_q <= read_match | ({BUFFER_ENTRIES{read_write_match}} & write_select);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read_grant) begin
      wb_slot_q <= wb_read_slot[1:0];
      for (int c = 0; c < 2; c++)
        for (int e = 0; e < BUFFER_ENTRIES; e++)
          wb_forward_q[c][e] <= entry_valid[e] & entry_slot[e] == wb_read_slot & entry_cw[e] == c[0];
    end
  end

  logic [CW_DATA_W-1:0] read_forward_data;

  always_comb begin
    read_forward_data = '0;
    for (int e = 0; e < BUFFER_ENTRIES; e++)
      read_forward_data |= {CW_DATA_W{read_forward_q[e]}} & entry_data[e];
  end

  assign lb_read_data = |read_forward_q ? read_forward_data : macro_read_data[read_macro_q];

  for (genvar c = 0; c < 2; c++) begin : g_wb_forward
    logic [CW_DATA_W-1:0] forward_data;

    always_comb begin
      forward_data = '0;
      for (int e = 0; e < BUFFER_ENTRIES; e++)
        forward_data |= {CW_DATA_W{wb_forward_q[c][e]}} & entry_data[e];
    end

    assign wb_read_data[CW_DATA_W*c +: CW_DATA_W] = |wb_forward_q[c] ? forward_data : macro_read_data[macro_of(wb_slot_q, c[0])];
  end

  // port and buffer rules
  one_client_per_bank: assert property (@(posedge clk) disable iff (reset)
    !(wb_read_grant && lb_fill_valid && wb_read_slot[0] == lb_fill_slot[0]));

  write_has_room: assert property (@(posedge clk) disable iff (reset)
    !(lb_write_valid && !(|write_match) && (&entry_valid)));

  write_follows_grant: assert property (@(posedge clk) disable iff (reset)
    lb_write_valid == stage2_write);

  writeback_not_written: assert property (@(posedge clk) disable iff (reset)
    !(wb_read_grant && lb_write_valid && lb_write_slot == wb_read_slot));

  fill_not_written: assert property (@(posedge clk) disable iff (reset)
    !(lb_fill_valid && lb_write_valid && lb_fill_slot == lb_write_slot));

endmodule
