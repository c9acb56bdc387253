`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 128;
  localparam real PERIOD_NS = 10.0;

  logic mclk = 1'b0;
  logic rclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit on_rclk [CHAINS];
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];

  // shift at 100 MHz on both clocks, rclk a quarter period behind
  always #(PERIOD_NS / 2) mclk = ~mclk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) rclk = ~rclk;
  end

  ems dut (
    .mclk       (mclk),
    .mrst_n     (1'b1),
    .rclk       (rclk),
    .rrst_n     (1'b1),
    .mreq_valid (1'b0),
    .mreq_ready (),
    .mreq_data  ('0),
    .mrsp_valid (),
    .mrsp_ready (1'b0),
    .mrsp_data  (),
    .swb_valid  (),
    .swb_ready  (1'b0),
    .swb_data   (),
    .scmd_valid (),
    .scmd_ready (1'b0),
    .scmd_write (),
    .scmd_addr  (),
    .scmd_id    (),
    .srb_valid  (1'b0),
    .srb_id     ('0),
    .srb_data   ('0),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Data is driven and scan_out sampled at the falling edge, so the bit
  // driven before rising edge n leaves the chain before falling edge n + length.
  task automatic shift(input int chain);
    int expected;
    for (int cycle = 0; cycle < length[chain] + CHECKED_BITS; cycle++) begin
      if (on_rclk[chain]) begin
        @(negedge rclk);
      end else begin
        @(negedge mclk);
      end
      if (cycle >= length[chain]) begin
        expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected[0]) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: cycle %0d, scan_out %b, expected %0d", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  initial begin
    int failed;
    int longest;
    int seed;
    failed = 0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // lengths and parities from the chain file, one plusarg each
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      name = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no parity for chain %0d", chain);
        $fatal(1);
      end
      parity[chain] = value[0];
      name = $sformatf("rclk%0d=%%d", chain);
      on_rclk[chain] = $value$plusargs(name, value) && value != 0;
      pattern[chain] = new[length[chain] + CHECKED_BITS];
      for (int bit_index = 0; bit_index < length[chain] + CHECKED_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %s length %0d parity %0d: %0d bits checked, %0d wrong %s",
        chain, on_rclk[chain] ? "rclk" : "mclk", length[chain], parity[chain],
        checked[chain], errors[chain], errors[chain] == 0 && checked[chain] == CHECKED_BITS ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, longest %0d", CHAINS, longest);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 100000);
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end

endmodule
