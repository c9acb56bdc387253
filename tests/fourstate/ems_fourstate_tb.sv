`timescale 1ns/1ps

module ems_fourstate_tb;

  localparam real MCLK_NS = 1.25;
  localparam real RCLK_NS = 10.0;
  localparam real MRST_NS = 40.0;
  localparam real RRST_NS = 60.0;
  localparam int READ_LATENCY = 24;
  localparam int TIMEOUT_CYCLES = 3000;

  localparam bit [3:0] LOAD = 4'd0;
  localparam bit [3:0] STORE = 4'd1;
  localparam bit [3:0] LOAD_WHEN_FULL = 4'd2;
  localparam bit [3:0] STORE_WHEN_EMPTY = 4'd3;
  localparam bit [3:0] FETCH_ADD = 4'd4;
  localparam bit [3:0] UNDEFINED = 4'd9;

  localparam bit [3:0] OK = 4'd0;
  localparam bit [3:0] RETRY = 4'd1;
  localparam bit [3:0] ILLEGAL = 4'd5;

  reg mclk = 0;
  reg rclk = 0;
  reg mrst_n = 0;
  reg rrst_n = 0;

  // A payload is unknown whenever its valid or request is low, so that no
  // control output can depend on it then.
  reg          mreq_valid = 0;
  wire         mreq_ready;
  reg  [143:0] mreq_data = 'x;
  wire         mrsp_valid;
  reg          mrsp_ready = 1;
  wire [95:0]  mrsp_data;
  wire         swb_valid;
  reg          swb_ready = 1;
  wire [639:0] swb_data;
  wire         scmd_valid;
  reg          scmd_ready = 1;
  wire         scmd_write;
  wire [30:0]  scmd_addr;
  wire [5:0]   scmd_id;
  reg          srb_valid = 0;
  reg  [5:0]   srb_id = 'x;
  reg  [639:0] srb_data = 'x;
  reg          reg_req = 0;
  wire         reg_ack;
  reg          reg_write = 'x;
  reg  [11:0]  reg_addr = 'x;
  reg  [31:0]  reg_wdata = 'x;
  wire [31:0]  reg_rdata;
  reg          scan_en = 0;
  reg          scan_mode = 0;
  reg  [15:0]  scan_in = 0;
  wire [15:0]  scan_out;

  ems dut (
    .mclk       (mclk),
    .mrst_n     (mrst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .mreq_valid (mreq_valid),
    .mreq_ready (mreq_ready),
    .mreq_data  (mreq_data),
    .mrsp_valid (mrsp_valid),
    .mrsp_ready (mrsp_ready),
    .mrsp_data  (mrsp_data),
    .swb_valid  (swb_valid),
    .swb_ready  (swb_ready),
    .swb_data   (swb_data),
    .scmd_valid (scmd_valid),
    .scmd_ready (scmd_ready),
    .scmd_write (scmd_write),
    .scmd_addr  (scmd_addr),
    .scmd_id    (scmd_id),
    .srb_valid  (srb_valid),
    .srb_id     (srb_id),
    .srb_data   (srb_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, rclk offset so that its edges never meet mclk's
  always #(MCLK_NS / 2) mclk = ~mclk;
  initial begin
    #3.37;
    forever #(RCLK_NS / 2) rclk = ~rclk;
  end

  // both resets from time zero, each for its minimum length
  initial begin
    #(MRST_NS) mrst_n = 1;
  end
  initial begin
    #(RRST_NS) rrst_n = 1;
  end

  integer mclk_cycle = 0;
  integer rclk_cycle = 0;
  always @(posedge mclk) mclk_cycle = mclk_cycle + 1;
  always @(posedge rclk) rclk_cycle = rclk_cycle + 1;

  task finish_fail(input [8 * 200 - 1:0] message);
    begin
      $display("FOURSTATE FAIL: %0s", message);
      $fatal(1);
    end
  endtask

  // unknown outputs
  // Outputs are sampled at the falling edge of mclk, where they have settled.
  // The check starts once the reset has taken hold, at the fourth rising edge
  // of each domain's clock, because the reset reaches the port registers
  // through a synchronizer and two retiming flops.
  reg [8 * 200 - 1:0] message;

  task check_known(input [8 * 32 - 1:0] name, input [639:0] value, input integer width);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          $sformat(message, "%0s bit %0d is %b at %.3f ns (mclk cycle %0d, rclk cycle %0d)",
                   name, bit_index, value[bit_index], $realtime, mclk_cycle, rclk_cycle);
          finish_fail(message);
        end
      end
    end
  endtask

  integer checked_cycles = 0;
  always @(negedge mclk) begin
    if (mclk_cycle >= 4) begin
      check_known("mreq_ready", mreq_ready, 1);
      check_known("mrsp_valid", mrsp_valid, 1);
      check_known("swb_valid", swb_valid, 1);
      check_known("scmd_valid", scmd_valid, 1);
      check_known("scmd_write", scmd_write, 1);
      check_known("scan_out", scan_out, 16);
      if (mrsp_valid === 1'b1)
        check_known("mrsp_data", mrsp_data, 96);
      if (scmd_valid === 1'b1) begin
        check_known("scmd_addr", scmd_addr, 31);
        check_known("scmd_id", scmd_id, 6);
      end
      if (swb_valid === 1'b1)
        check_known("swb_data", swb_data, 640);
      checked_cycles = checked_cycles + 1;
    end
    if (rclk_cycle >= 4) begin
      check_known("reg_ack", reg_ack, 1);
      if (reg_ack === 1'b1)
        check_known("reg_rdata", reg_rdata, 32);
    end
  end

  always @(negedge mclk) begin
    if (mclk_cycle >= 4 && !mrst_n && mreq_ready)
      finish_fail("mreq_ready high while mrst_n is asserted");
  end

  // scheduler: every read is answered with an all-zero line, which is a clean
  // codeword with zero tags
  reg [5:0] read_id [0:63];
  integer   read_due [0:63];
  integer   reads_issued = 0;
  integer   reads_returned = 0;
  integer   writes = 0;
  integer   write_beats = 0;

  // a handshake seen at the falling edge completes at the next rising edge
  always @(negedge mclk) begin
    if (scmd_valid === 1'b1 && scmd_ready) begin
      if (scmd_write) begin
        writes = writes + 1;
      end else begin
        read_id[reads_issued % 64] = scmd_id;
        read_due[reads_issued % 64] = mclk_cycle + 1 + READ_LATENCY;
        reads_issued = reads_issued + 1;
      end
    end
    if (swb_valid === 1'b1 && swb_ready)
      write_beats = write_beats + 1;

    srb_valid <= 0;
    srb_id <= 'x;
    srb_data <= 'x;
    if (reads_returned < reads_issued && read_due[reads_returned % 64] <= mclk_cycle) begin
      srb_valid <= 1;
      srb_id <= read_id[reads_returned % 64];
      srb_data <= 0;
      reads_returned = reads_returned + 1;
    end
  end

  // responses
  reg [63:0] response_data [0:63];
  reg [3:0]  response_status [0:63];
  reg [63:0] responded = 0;
  integer    responses = 0;

  always @(negedge mclk) begin
    if (mrsp_valid === 1'b1 && mrsp_ready) begin
      response_data[mrsp_data[91:86]] = mrsp_data[63:0];
      response_status[mrsp_data[91:86]] = mrsp_data[95:92];
      responded[mrsp_data[91:86]] = 1;
      responses = responses + 1;
    end
  end

  task request(input [5:0] id, input [3:0] opcode, input [33:0] address, input [63:0] data,
               input wait_flag, input consume);
    begin
      @(negedge mclk);
      mreq_valid = 1;
      mreq_data = 0;
      mreq_data[63:0] = data;
      mreq_data[97:64] = address;
      mreq_data[101:98] = opcode;
      mreq_data[123:102] = 22'h2A + id;
      mreq_data[129:124] = id;
      mreq_data[130] = wait_flag;
      mreq_data[131] = consume;
      while (mreq_ready !== 1'b1)
        @(negedge mclk);
      @(negedge mclk);
      mreq_valid = 0;
      mreq_data = 'x;
    end
  endtask

  task expect_response(input [5:0] id, input [3:0] status, input [63:0] data);
    begin
      while (!responded[id])
        @(posedge mclk);
      if (response_status[id] !== status || response_data[id] !== data) begin
        $sformat(message, "request %0d: status %0d data %h, expected status %0d data %h",
                 id, response_status[id], response_data[id], status, data);
        finish_fail(message);
      end
    end
  endtask

  // one four-phase read on the register port
  task register_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge rclk);
      reg_write = 0;
      reg_addr = address;
      reg_req = 1;
      @(negedge rclk);
      while (reg_ack !== 1'b1)
        @(negedge rclk);
      data = reg_rdata;
      reg_req = 0;
      reg_write = 'x;
      reg_addr = 'x;
      @(negedge rclk);
      while (reg_ack !== 1'b0)
        @(negedge rclk);
    end
  endtask

  integer    ready_cycle;
  reg [31:0] status_register;

  initial begin
    wait (mrst_n);
    @(negedge mclk);
    while (mreq_ready !== 1'b1)
      @(negedge mclk);
    ready_cycle = mclk_cycle;

    // two lines: a store, loads and a fetch-add on one word, then the
    // full/empty pair on a word of the other
    request(1, STORE, 34'h40, 64'h1111, 0, 0);
    request(2, LOAD, 34'h40, 0, 0, 0);
    request(3, FETCH_ADD, 34'h40, 64'h5, 0, 0);
    request(4, LOAD, 34'h40, 0, 0, 0);
    request(5, STORE_WHEN_EMPTY, 34'h81, 64'h7, 0, 0);
    request(6, LOAD_WHEN_FULL, 34'h81, 0, 0, 1);
    request(7, LOAD_WHEN_FULL, 34'h81, 0, 0, 0);
    request(8, UNDEFINED, 34'h81, 0, 0, 0);

    register_read(12'h004, status_register);
    if (status_register[0] !== 1'b1) begin
      $sformat(message, "STATUS read %h, ready bit not set", status_register);
      finish_fail(message);
    end

    expect_response(1, OK, 64'h0);
    expect_response(2, OK, 64'h1111);
    expect_response(3, OK, 64'h1111);
    expect_response(4, OK, 64'h1116);
    expect_response(5, OK, 64'h0);
    expect_response(6, OK, 64'h7);
    expect_response(7, RETRY, 64'h0);
    expect_response(8, ILLEGAL, 64'h0);

    repeat (50) @(posedge mclk);
    @(negedge mclk);
    $display("FOURSTATE PASS: no unknown output in %0d mclk cycles from reset hold, mreq_ready rose at cycle %0d, %0d responses, %0d reads, %0d writes",
             checked_cycles, ready_cycle, responses, reads_issued, writes);
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * MCLK_NS);
    $sformat(message, "timeout after %0d mclk cycles: %0d responses, %0d reads issued, mreq_ready %b",
             mclk_cycle, responses, reads_issued, mreq_ready);
    finish_fail(message);
  end

endmodule
