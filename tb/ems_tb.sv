`timescale 1ns/1ps

module ems_tb
  import ems_ref_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 44
);

  // clocks and resets
  logic    mclk = 0;
  logic    rclk = 0;
  logic    mrst_n = 0;
  logic    rrst_n = 0;
  real     period_ns = 1.25;
  real     rclk_phase_ns = 3.37;
  realtime rclk_stretch = 0;

  logic         mreq_valid;
  logic         mreq_ready;
  logic [143:0] mreq_data;
  logic         mrsp_valid;
  logic         mrsp_ready;
  logic [95:0]  mrsp_data;
  logic         swb_valid;
  logic         swb_ready;
  logic [639:0] swb_data;
  logic         scmd_valid;
  logic         scmd_ready;
  logic         scmd_write;
  logic [30:0]  scmd_addr;
  logic [5:0]   scmd_id;
  logic         srb_valid;
  logic [5:0]   srb_id;
  logic [639:0] srb_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Sign-off builds the bench with no parameter override, so the size reaches the design only in a
  // build that defines EMS_TB_RESIZED (make sim-16). Any other build runs at the delivered 44.
`ifdef EMS_TB_RESIZED
  ems #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
`else
  ems dut (
`endif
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

`ifndef EMS_TB_RESIZED
  initial begin
    if (TRACKER_ENTRIES != 44) begin
      $display("BENCH ERROR: TRACKER_ENTRIES %0d reaches the design only with EMS_TB_RESIZED defined", TRACKER_ENTRIES);
      $display("BENCH FAIL");
      $finish;
    end
  end
`endif

  // run settings
  string  test_name = "ops";
  int     seed = 1;
  longint watchdog_cycles = 400000;
  int     op_count = 6000;
  bit     stop_traffic;
  bit     traffic_running;
  bit     traffic_done;

  // reset windows seen from each clock
  int  mclk_edges_low;
  int  mclk_edges_high = 1000;
  int  rclk_edges_low;
  int  rclk_edges_high = 1000;
  int  rrst_edges_low;
  logic block_in_reset;
  logic mclk_reset_seen;
  logic mclk_reset_near;
  logic channel_reset;

  assign block_in_reset = (!mrst_n && mclk_edges_low >= 3) || (mrst_n && mclk_edges_high < 4);
  assign mclk_reset_seen = !mrst_n && rclk_edges_low >= 4;
  assign mclk_reset_near = !mrst_n || rclk_edges_high < 12;
  assign channel_reset = !mrst_n;

  ems_mesh_agent mesh (
    .mclk           (mclk),
    .mesh_reset_n   (mrst_n),
    .block_in_reset (block_in_reset),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_data      (mreq_data),
    .mrsp_valid     (mrsp_valid),
    .mrsp_ready     (mrsp_ready),
    .mrsp_data      (mrsp_data)
  );

  ems_sched_model sched (
    .mclk          (mclk),
    .channel_reset (channel_reset),
    .scmd_valid    (scmd_valid),
    .scmd_ready    (scmd_ready),
    .scmd_write    (scmd_write),
    .scmd_addr     (scmd_addr),
    .scmd_id       (scmd_id),
    .srb_valid     (srb_valid),
    .srb_id        (srb_id),
    .srb_data      (srb_data),
    .swb_valid     (swb_valid),
    .swb_ready     (swb_ready),
    .swb_data      (swb_data)
  );

  ems_reg_driver regs (
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .mclk_reset_seen (mclk_reset_seen),
    .mclk_reset_near (mclk_reset_near),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) mclk = ~mclk;
    end
  end

  initial begin
    void'($value$plusargs("rclk_phase_ns=%f", rclk_phase_ns));
    #(rclk_phase_ns);
    forever begin
      #5.0 rclk = 1;
      #5.0 rclk = 0;
      if (rclk_stretch != 0) begin
        #(rclk_stretch);
        rclk_stretch = 0;
      end
    end
  end

  // the cycle count moves just after each edge, so every process at the edge sees one value
  // the reset level is taken at the edge itself, before any change just after it
  always @(posedge mclk) begin
    bit low;
    low = !mrst_n;
    #0.01;
    cycle++;
    if (low) begin
      mclk_edges_low++;
      mclk_edges_high = 0;
    end else begin
      mclk_edges_low = 0;
      if (mclk_edges_high < 1000) mclk_edges_high++;
    end
    if (!low && !sched.hold_commands && !sched.hold_writes && !sched.hold_reads && sched.read_withheld.size() == 0 &&
        !mesh.hold_responses && model.groups.size() == 0)
      open_cycles++;
    if (error_count > error_limit) begin
      $display("BENCH FAIL: more than %0d errors", error_limit);
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge rclk) begin
    bit low;
    bit register_low;
    low = !mrst_n;
    register_low = !rrst_n;
    #0.01;
    if (low) begin
      rclk_edges_low++;
      rclk_edges_high = 0;
    end else begin
      rclk_edges_low = 0;
      if (rclk_edges_high < 1000) rclk_edges_high++;
    end
    if (register_low) rrst_edges_low++;
    else rrst_edges_low = 0;
  end

  // outputs stay quiet while the block is in reset
  always @(posedge mclk) begin
    if (block_in_reset) begin
      if (mreq_ready) fail("mreq_ready high during reset");
      if (mrsp_valid) fail("mrsp_valid high during reset");
      if (scmd_valid) fail("scmd_valid high during reset");
      if (swb_valid) fail("swb_valid high during reset");
    end else if (mrst_n && $isunknown({scmd_valid, swb_valid, mrsp_valid, mreq_ready})) begin
      fail("control output unknown after reset");
    end
  end

  // liveness, in open cycles (no port held by the bench, no woken load unsettled)
  // A pass may wait for the round trip of the entry it replaces and then for its own, 67 cycles each
  // at the longest read latency of 60, behind 128 parked operations and the write beats of 48 victims
  // at half rate. That is 358 cycles, and each forwarding hop adds a pass. Wakes go ahead of the
  // mesh, so they stop the count.
  localparam longint PASS_CYCLES = 400;
  longint longest_answer = 0;
  longint longest_accept = 0;
  longint request_stalled = 0;
  longint open_before = 0;
  bit     swept = 0;

  always @(posedge mclk) begin
    #0.02;
    if (!mrst_n) swept = 0;
    else if (mreq_ready) swept = 1;
    if (!mrst_n || !mreq_valid || mreq_ready || !swept) begin
      request_stalled = 0;
    end else if (open_cycles != open_before) begin
      request_stalled++;
      if (request_stalled > longest_accept) longest_accept = request_stalled;
      if (request_stalled == PASS_CYCLES + 1)
        fail($sformatf("a request has waited at the mesh port for %0d open cycles", PASS_CYCLES));
    end
    open_before = open_cycles;
    if (cycle % 8 == 0) begin
      foreach (model.pending[t]) begin
        longint waited;
        if (model.pending[t].waiting) continue;
        waited = (open_cycles - model.pending[t].accept_open) / (1 + model.pending[t].hops);
        if (waited > longest_answer) longest_answer = waited;
        if (waited > PASS_CYCLES && !model.pending[t].late) begin
          model.pending[t].late = 1;
          fail($sformatf("thread %h opcode %0d addr %h accepted at cycle %0d after %0d hops: no answer after %0d open cycles",
                         t, model.pending[t].req.opcode, model.pending[t].req.addr, model.pending[t].accept_cycle,
                         model.pending[t].hops, open_cycles - model.pending[t].accept_open));
        end
      end
    end
  end

  // request helpers

  function automatic bit [30:0] line_in(int region, int index);
    return {4'b0, 7'(region), 12'(index >> 8), 8'(index)};
  endfunction

  function automatic bit [33:0] word_in(bit [30:0] line, int w);
    return {line, 3'(w)};
  endfunction

  function automatic request_t make(bit [3:0] opcode, bit [33:0] addr, bit [63:0] data = '0);
    request_t r;
    r = '0;
    r.opcode = opcode;
    r.addr = addr;
    r.data = data;
    r.request = 6'($urandom);
    r.reserved = 7'($urandom);
    r.privileged = (opcode == OP_PRIV_READ) || (opcode == OP_PRIV_WRITE) || (opcode == OP_TAG_READ);
    return r;
  endfunction

  function automatic request_t load_full(bit [33:0] addr, bit wait_flag, bit consume);
    request_t r;
    r = make(OP_LOAD_FULL, addr);
    r.wait_flag = wait_flag;
    r.consume = consume;
    return r;
  endfunction

  function automatic request_t priv_write(bit [33:0] addr, bit [63:0] data, bit [2:0] tag);
    request_t r;
    r = make(OP_PRIV_WRITE, addr, data);
    r.tag_operand = {1'($urandom), tag};
    return r;
  endfunction

  function automatic bit [21:0] issue(request_t r);
    mesh.send(r);
    return mesh.queue[$].thread;
  endfunction

  task automatic send(request_t r);
    void'(issue(r));
  endtask

  task automatic send_wait(request_t r);
    void'(issue(r));
    while (mesh.queue.size() > 1) @(negedge mclk);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge mclk);
  endtask

  // every request sent and every answer that can come has come
  task automatic drain(int limit = 20000);
    int n = 0;
    while (!mesh.idle() || model.unanswered() != 0) begin
      @(posedge mclk);
      n++;
      if (n > limit) begin
        fail($sformatf("drain: %0d operations still unanswered after %0d cycles", model.unanswered(), limit));
        foreach (model.pending[t]) begin
          if (!model.pending[t].waiting) begin
            $display("    unanswered thread %h opcode %0d addr %h accepted at %0d", t,
                     model.pending[t].req.opcode, model.pending[t].req.addr, model.pending[t].accept_cycle);
            break;
          end
        end
        return;
      end
    end
  endtask

  // no response and no scheduler traffic for a while
  task automatic quiet(int n);
    int still = 0;
    while (still < n) begin
      @(posedge mclk);
      if ((mrsp_valid && mrsp_ready) || (scmd_valid && scmd_ready) || srb_valid || (swb_valid && swb_ready))
        still = 0;
      else
        still++;
    end
  endtask

  task automatic settle();
    drain();
    quiet(400);
    model.settle_groups();
  endtask

  // register port

  bit        service_pending;
  bit        service_write;
  bit [11:0] service_addr;
  bit [31:0] service_wdata;
  bit [31:0] service_rdata;
  bit        service_done;

  initial begin
    forever begin
      wait (service_pending);
      regs.access(service_write, service_addr, service_wdata, service_rdata, service_done);
      service_pending = 0;
    end
  end

  task automatic register_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                                 output bit done);
    service_write = write;
    service_addr = addr;
    service_wdata = wdata;
    service_pending = 1;
    wait (!service_pending);
    rdata = service_rdata;
    done = service_done;
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit done;
    register_access(0, addr, '0, data, done);
    if (!done) fail($sformatf("register read of %h cut short", addr));
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    // the scrubbed line may be written before the acknowledge comes back
    if (addr == REG_SCRUB) model.scrub(data[30:0]);
    register_access(1, addr, data, unused, done);
    if (!done) begin
      fail($sformatf("register write of %h cut short", addr));
      return;
    end
    case (addr)
      REG_SCRUB:           model.scrub_acknowledged(data[30:0]);
      REG_HOP_LIMIT:       model.hop_limit = data[3:0];
      REG_POOL_BASE_LO:    model.pool_base[31:0] = data;
      REG_POOL_BASE_HI:    model.pool_base[33:32] = data[1:0];
      REG_POOL_SIZE:       model.pool_size = data[8:0];
      REG_ECC_CORRECTED:   model.ecc_corrected = 0;
      REG_ECC_UNCORRECTED: model.ecc_uncorrected = 0;
      REG_RESPONSES:       model.responses = 0;
      REG_SCRATCH:         model.scratch = data;
      default: ;
    endcase
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string what = "");
    bit [31:0] value;
    read_register(addr, value);
    if (value != expected)
      fail($sformatf("register %h %s reads %h, expected %h", addr, what, value, expected));
  endtask

  // registers against the model, with the block quiet
  bit check_pending;

  initial begin
    forever begin
      wait (check_pending);
      compare_registers();
      check_pending = 0;
    end
  end

  task automatic check_registers();
    check_pending = 1;
    wait (!check_pending);
  endtask

  task automatic compare_registers();
    bit [31:0] value;
    expect_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_STATUS, value);
    if (value[0] != 1 || value[31:14] != 0 || value[7:1] != 0 || value[13:8] > 48)
      fail($sformatf("STATUS reads %h", value));
    expect_register(REG_HOP_LIMIT, {28'b0, model.hop_limit}, "HOP_LIMIT");
    expect_register(REG_POOL_BASE_LO, model.pool_base[31:0], "POOL_BASE_LO");
    expect_register(REG_POOL_BASE_HI, {30'b0, model.pool_base[33:32]}, "POOL_BASE_HI");
    expect_register(REG_POOL_SIZE, {23'b0, model.pool_size}, "POOL_SIZE");
    read_register(REG_POOL_FREE, value);
    if (value > 32'(model.free_records()) || value + 32'(model.records_lost) < 32'(model.free_records()))
      fail($sformatf("POOL_FREE reads %0d, expected %0d (%0d records lost)", value, model.free_records(),
                     model.records_lost));
    expect_register(REG_ECC_CORRECTED, 32'(model.ecc_corrected), "ECC_CORRECTED");
    expect_register(REG_ECC_UNCORRECTED, 32'(model.ecc_uncorrected), "ECC_UNCORRECTED");
    expect_register(REG_ECC_LAST, model.ecc_last, "ECC_LAST");
    expect_register(REG_RESPONSES, model.responses, "RESPONSES");
    expect_register(REG_SCRATCH, model.scratch, "SCRATCH");
  endtask

  task automatic setup_pool(int size);
    write_register(REG_POOL_BASE_LO, 32'h0000_0000);
    write_register(REG_POOL_BASE_HI, 32'h0000_0003);
    write_register(REG_POOL_SIZE, 32'(size));
  endtask

  // resets

  task automatic wait_ready_after_reset();
    int n = 0;
    while (!mreq_ready) begin
      @(posedge mclk);
      n++;
      if (n > 270) begin
        fail("mreq_ready still low 270 cycles after mrst_n rose");
        return;
      end
    end
  endtask

  // STATUS read through the sweep that follows mrst_n, then again once mreq_ready has risen
  task automatic status_through_sweep(string when);
    bit [31:0] value;
    longint    sweep_end;
    fork
      read_register(REG_STATUS, value);
      begin
        wait_ready_after_reset();
        sweep_end = cycle;
      end
    join
    // the ready bit may lead mreq_ready by a few cycles, so only a read acknowledged well before is judged
    if (regs.ack_cycle + 8 > sweep_end)
      fail($sformatf("%s: the STATUS read was acknowledged at cycle %0d, too late to see the sweep that ended at cycle %0d",
                     when, regs.ack_cycle, sweep_end));
    else if (value != 32'h0)
      fail($sformatf("%s: STATUS reads %h during the sweep (acknowledged at cycle %0d, mreq_ready rose at %0d), expected 0",
                     when, value, regs.ack_cycle, sweep_end));
    read_register(REG_STATUS, value);
    if (value[0] != 1 || value[31:14] != 0 || value[7:1] != 0)
      fail($sformatf("%s: STATUS reads %h after mreq_ready rose, expected the ready bit", when, value));
  endtask

  // mrst_n alone, at the present time, for the given length
  task automatic pulse_mrst(realtime length);
    mrst_n = 0;
    mesh.flush();
    model.reset_domain();
    #(length);
    mrst_n = 1;
  endtask

  // a request waits at the port, so it must be taken in the first cycle of mreq_ready
  task automatic first_access_after_mrst();
    send(make(OP_LOAD, word_in(line_in(95, $urandom_range(200)), $urandom_range(7))));
    status_through_sweep("after mrst_n");
    cycles(2);
    if (!mesh.first_ready_taken)
      fail($sformatf("the request waiting at the port was not taken in the first cycle of mreq_ready (cycle %0d)",
                     mesh.first_ready_cycle));
  endtask

  task automatic pulse_rrst(realtime length);
    rrst_n = 0;
    #(length);
    rrst_n = 1;
  endtask

  // move rclk against mclk by a random fraction of an mclk cycle
  task automatic shift_rclk();
    rclk_stretch = 0.013 + real'($urandom_range(1200)) / 1000.0;
  endtask

  // traffic

  int forward_words;
  bit [33:0] forward_word[$];
  bit [33:0] forward_target[$];

  // forwarding words that point at read-only targets, with chains and one loop
  task automatic setup_forwarding(int region, int count);
    forward_word.delete();
    forward_target.delete();
    for (int i = 0; i < count; i++) begin
      bit [33:0] fw;
      bit [33:0] target;
      fw = word_in(line_in(region, i / 4), (i % 4) * 2 + 1);
      target = word_in(line_in(region + 1, i), i % 8);
      if (i % 4 == 3 && i > 0) target = forward_word[i - 1];
      if (i == count - 1) target = fw;
      forward_word.push_back(fw);
      forward_target.push_back(target);
      send(priv_write(fw, {30'b0, target}, {1'b0, 1'b1, 1'($urandom)}));
    end
    drain();
  endtask

  function automatic request_t random_data_op(bit [33:0] addr);
    request_t r;
    int pick;
    pick = $urandom_range(99);
    if (pick < 18) r = make(OP_LOAD, addr);
    else if (pick < 32) r = make(OP_STORE, addr, {$urandom, $urandom});
    else if (pick < 46) r = make(OP_FETCH_ADD, addr, ($urandom_range(3) == 0) ? {$urandom, $urandom} : 64'($urandom_range(9)));
    else if (pick < 62) r = load_full(addr, 0, 1'($urandom));
    else if (pick < 78) r = make(OP_STORE_EMPTY, addr, {$urandom, $urandom});
    else if (pick < 83) r = make(OP_PRIV_READ, addr);
    else if (pick < 90) r = priv_write(addr, {$urandom, $urandom}, {($urandom_range(6) == 0), 1'b0, 1'($urandom)});
    else if (pick < 96) r = make(OP_TAG_READ, addr);
    else if (pick < 98) r = make(4'(8 + $urandom_range(7)), addr, {$urandom, $urandom});
    else begin
      r = make(4'(5 + $urandom_range(2)), addr);
      r.privileged = 0;
    end
    // flags that only load-when-full and privileged writes read
    if (r.opcode != OP_LOAD_FULL) begin
      r.wait_flag = 1'($urandom);
      r.consume = 1'($urandom);
    end
    if (r.opcode != OP_PRIV_WRITE) r.tag_operand = 4'($urandom);
    return r;
  endfunction

  function automatic request_t random_forward_op();
    int i;
    request_t r;
    i = $urandom_range(forward_word.size() - 1);
    case ($urandom_range(5))
      0, 1: r = make(OP_LOAD, forward_word[i]);
      2:    r = load_full(forward_word[i], 0, 0);
      3:    r = make(OP_TAG_READ, forward_word[i]);
      4:    r = make(OP_PRIV_READ, forward_word[i]);
      default: r = make(OP_LOAD, forward_target[i]);
    endcase
    return r;
  endfunction

  // random traffic over a few hot lines and a spread of cold ones
  task automatic random_traffic(int count, int region, int hot, int cold, int forward_percent);
    traffic_running = 1;
    for (int i = 0; i < count && !stop_traffic; i++) begin
      bit [30:0] line;
      request_t  r;
      if (forward_percent != 0 && forward_word.size() != 0 && $urandom_range(99) < forward_percent) begin
        r = random_forward_op();
      end else begin
        if (cold != 0 && $urandom_range(99) < 25) line = line_in(region, 256 + $urandom_range(cold - 1));
        else line = line_in(region, $urandom_range(hot - 1));
        r = random_data_op(word_in(line, $urandom_range(7)));
      end
      while (mesh.queue.size() >= 2 && !stop_traffic) @(negedge mclk);
      if (!stop_traffic) send(r);
    end
    traffic_running = 0;
  endtask

  // lines whose tags stay cached in the sets below 200 lose their tracker entries
  task automatic evict_tracker();
    for (int i = 0; i < 48; i++) send(make(OP_LOAD, word_in(line_in(126, 200 + i), i % 8)));
    drain();
    quiet(60);
  endtask

  // workload

  task automatic stream_wait();
    while (mesh.queue.size() >= 2) @(negedge mclk);
  endtask

  int  figure_word_ops;
  int  figure_same_word;
  int  figure_read_lines;
  int  figure_channel_lines;
  int  figure_refusal;

  bit  stream_on;
  int  stream_kind;
  bit [30:0] set_lines[$];
  bit [30:0] resident_lines[$];
  bit [33:0] same_word;

  task automatic stream();
    int n = 0;
    while (stream_on) begin
      request_t r;
      case (stream_kind)
        0: begin
          if (n % 4 == 0) begin
            r = make(OP_STORE, word_in(resident_lines[2 * ((n / 4) % 4)], $urandom_range(7)), {$urandom, $urandom});
          end else begin
            bit [33:0] a;
            a = word_in(resident_lines[$urandom_range(resident_lines.size() - 1)], $urandom_range(7));
            case ($urandom_range(6))
              0, 1: r = make(OP_LOAD, a);
              2:    r = make(OP_STORE, a, {$urandom, $urandom});
              3:    r = make(OP_FETCH_ADD, a, 64'($urandom_range(100)));
              4:    r = load_full(a, 0, 1'($urandom));
              5:    r = make(OP_STORE_EMPTY, a, {$urandom, $urandom});
              default: r = make(OP_TAG_READ, a);
            endcase
          end
        end
        1: begin
          case (n % 6)
            0, 1, 5: r = make(OP_FETCH_ADD, same_word, 64'(1 + $urandom_range(5)));
            2:       r = load_full(same_word, 0, 1);
            3:       r = make(OP_STORE_EMPTY, same_word, {$urandom, $urandom});
            default: r = load_full(same_word, 0, 0);
          endcase
        end
        2: r = make(OP_LOAD, word_in(set_lines[n % set_lines.size()], $urandom_range(7)));
        default: r = make(OP_STORE, word_in(set_lines[n % set_lines.size()], $urandom_range(7)), {$urandom, $urandom});
      endcase
      stream_wait();
      send(r);
      n++;
    end
  endtask

  task automatic measure(int kind, int warm, int window, output int per_kcycle);
    longint start_count;
    longint end_count;
    stream_kind = kind;
    stream_on = 1;
    fork
      stream();
    join_none
    cycles(warm);
    start_count = (kind < 2) ? mesh.accepted : (kind == 2) ? sched.read_beats : sched.read_beats + sched.write_beats;
    cycles(window);
    end_count = (kind < 2) ? mesh.accepted : (kind == 2) ? sched.read_beats : sched.read_beats + sched.write_beats;
    stream_on = 0;
    per_kcycle = int'((end_count - start_count) * 1000 / window);
    drain();
  endtask

  task automatic test_workload();
    int worst;

    // three lines in every set keep their tags cached
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 256; s++) set_lines.push_back(line_in(1, 256 * k + s));
    foreach (set_lines[i]) begin
      stream_wait();
      send(make(OP_LOAD, word_in(set_lines[i], i % 8)));
    end
    drain();

    // resident lines for word operations
    for (int s = 0; s < 16; s++) resident_lines.push_back(line_in(2, 256 * 3 + s));
    same_word = word_in(line_in(2, 256 * 3 + 16), 5);
    foreach (resident_lines[i]) send(make(OP_LOAD, word_in(resident_lines[i], 0)));
    send(priv_write(same_word, 64'd1000, 3'b001));
    drain();

    measure(0, 500, 2500, figure_word_ops);
    measure(1, 200, 2500, figure_same_word);
    measure(2, 800, 2500, figure_read_lines);
    measure(3, 1200, 2500, figure_channel_lines);
    quiet(100);

    // refusals that hit the tag cache, one at a time
    worst = 0;
    for (int i = 0; i < 200; i++) begin
      bit [30:0] line;
      bit [33:0] a;
      line_t     l;
      bit [21:0] t;
      int        w;
      line = set_lines[(i * 37) % set_lines.size()];
      w = i % 8;
      a = word_in(line, w);
      l = model.get_line(line);
      if (tag_of(l, w)[TAG_FULL]) t = issue(make(OP_STORE_EMPTY, a, 64'(i)));
      else t = issue(load_full(a, 0, 0));
      drain();
      if (model.latency.exists(t) && int'(model.latency[t]) > worst) worst = int'(model.latency[t]);
      cycles(3);
    end
    figure_refusal = worst;

    // steady mixed traffic for the activity
    setup_forwarding(20, 16);
    random_traffic(op_count, 3, 48, 2000, 5);
    drain();
    check_registers();

    $display("FIGURE word_ops_per_kcycle %0d", figure_word_ops);
    $display("FIGURE same_word_ops_per_kcycle %0d", figure_same_word);
    $display("FIGURE read_lines_per_kcycle %0d", figure_read_lines);
    $display("FIGURE channel_lines_per_kcycle %0d", figure_channel_lines);
    $display("FIGURE refusal_latency_max_cycles %0d", figure_refusal);

    // The two line rates are sign-off goals (at least 990 each), judged from the FIGURE lines
    // above, so only the other stated rates are held here.
    if (figure_word_ops < 990)
      fail($sformatf("%0d operations per 1,000 cycles on resident lines, the interface states at least 990", figure_word_ops));
    if (figure_same_word < 990)
      fail($sformatf("%0d operations per 1,000 cycles on one word, the interface states at least 990", figure_same_word));
    if (figure_refusal > 8)
      fail($sformatf("a refusal that hit the tag cache took %0d cycles, the interface states at most 8", figure_refusal));
  endtask

  // every outcome of every operation class

  task automatic release_waiters(bit [33:0] addr);
    int rounds = 0;
    while (model.waiters.exists(addr) && model.waiters[addr].size() != 0 && rounds < 64) begin
      send(make(OP_STORE_EMPTY, addr, {$urandom, $urandom}));
      settle();
      rounds++;
    end
  endtask

  // each opcode with each flag setting on words that memory holds with each of the 16 tag values
  task automatic tag_table();
    bit [33:0] targets[$];
    int        line_index = 0;
    int        target_index = 0;

    for (int tag = 0; tag < 16; tag++) begin
      for (int group = 0; group < 9; group++) begin
        bit [30:0]  line;
        bit [511:0] data;
        bit [33:0]  words[8];
        line = line_in(105, line_index);
        line_index++;
        for (int w = 0; w < 8; w++) begin
          data[64*w +: 64] = {$urandom, $urandom};
          if (tag[TAG_FORWARD]) begin
            bit [30:0]  target_line;
            bit [33:0]  target;
            target_line = line_in(106, target_index / 8);
            target = word_in(target_line, target_index % 8);
            if (target_index % 8 == 0) sched.preload(target_line, {$urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom}, {8{4'b0001}});
            target_index++;
            targets.push_back(target);
            data[64*w +: 34] = target;
          end
        end
        sched.preload(line, data, {8{4'(tag)}});

        // 72 cases a tag value: 9 opcodes, each with the 8 settings of the privileged, wait and consume flags
        for (int w = 0; w < 8; w++) begin
          int        opcase;
          int        opcode;
          request_t  r;
          opcase = 8 * group + w;
          opcode = opcase / 8;
          words[w] = word_in(line, w);
          r = make((opcode == 8) ? 4'(8 + $urandom_range(7)) : 4'(opcode), words[w], {$urandom, $urandom});
          r.privileged = opcase[0];
          r.wait_flag = opcase[1];
          r.consume = opcase[2];
          r.tag_operand = 4'($urandom);
          // a waiters bit from memory with no chain in the pool is the recovery run's case
          if (opcode == OP_STORE_EMPTY && tag == 4'b1000) continue;
          send(r);
        end
        for (int w = 0; w < 8; w++) send(make(OP_TAG_READ, words[w]));
      end
      drain();
    end

    // forwarded operations changed their targets
    foreach (targets[i]) begin
      send(make(OP_PRIV_READ, targets[i]));
      send(make(OP_TAG_READ, targets[i]));
    end
    drain();
  endtask

  task automatic test_ops();
    bit [30:0] l1;
    bit [30:0] l2;
    bit [30:0] l3;
    bit [33:0] full_word;
    bit [33:0] empty_word;
    bit [33:0] trap_word;
    bit [33:0] forward_word_a;
    bit [33:0] forward_word_b;
    bit [33:0] loop_word;

    tag_table();
    setup_pool(8);
    for (int round = 0; round < 3; round++) begin
      l1 = line_in(10, round);
      l2 = line_in(11, round);
      l3 = line_in(12, round);
      full_word = word_in(l1, 0);
      empty_word = word_in(l1, 1);
      trap_word = word_in(l1, 2);
      forward_word_a = word_in(l1, 3);
      forward_word_b = word_in(l1, 4);
      loop_word = word_in(l1, 5);

      send(priv_write(full_word, {$urandom, $urandom}, 3'b001));
      send(priv_write(empty_word, {$urandom, $urandom}, 3'b000));
      send(priv_write(trap_word, {$urandom, $urandom}, {1'b1, 1'b0, 1'($urandom)}));
      send(priv_write(word_in(l2, 0), {$urandom, $urandom}, 3'b001));
      send(priv_write(word_in(l2, 1), {$urandom, $urandom}, 3'b000));
      send(priv_write(forward_word_a, {30'b0, word_in(l2, 0)}, 3'b010));
      send(priv_write(forward_word_b, {30'b0, forward_word_a}, 3'b010));
      send(priv_write(loop_word, {30'b0, loop_word}, 3'b010));
      drain();

      // plain and synchronizing operations on full, empty and trapped words
      for (int op = 0; op < 5; op++) begin
        send(make(4'(op), full_word, 64'($urandom_range(50))));
        send(priv_write(full_word, {$urandom, $urandom}, 3'b001));
        send(make(4'(op), empty_word, 64'($urandom_range(50))));
        send(priv_write(empty_word, {$urandom, $urandom}, 3'b000));
        send(make(4'(op), trap_word, 64'($urandom_range(50))));
        drain();
      end

      // load-when-full with consume, store-when-empty in both states
      send(load_full(full_word, 0, 0));
      send(load_full(full_word, 0, 1));
      send(load_full(full_word, 0, 1));
      send(make(OP_STORE_EMPTY, full_word, 64'h5555));
      send(make(OP_STORE_EMPTY, full_word, 64'h6666));
      send(load_full(full_word, 0, 1));
      drain();

      // privileged operations on every kind of word, with and without the flag
      for (int op = 5; op < 8; op++) begin
        request_t r;
        send(make(4'(op), full_word, {$urandom, $urandom}));
        send(make(4'(op), trap_word, {$urandom, $urandom}));
        send(make(4'(op), forward_word_b, {30'b0, forward_word_a}));
        r = make(4'(op), empty_word);
        r.privileged = 0;
        send(r);
        drain();
        send(priv_write(forward_word_b, {30'b0, forward_word_a}, 3'b010));
        send(priv_write(trap_word, {$urandom, $urandom}, 3'b101));
        drain();
      end
      for (int op = 8; op < 16; op++) send(make(4'(op), full_word, {$urandom, $urandom}));
      drain();

      // forwarding, through one pointer and through two
      for (int op = 0; op < 5; op++) begin
        send(make(4'(op), forward_word_a, 64'($urandom_range(50))));
        drain();
        send(make(4'(op), forward_word_b, 64'($urandom_range(50))));
        drain();
      end
      send(load_full(word_in(l2, 0), 0, 0));
      send(make(OP_LOAD, loop_word));
      drain();

      // hop limit
      write_register(REG_HOP_LIMIT, 32'd1);
      send(make(OP_LOAD, forward_word_a));
      send(make(OP_LOAD, forward_word_b));
      send(make(OP_FETCH_ADD, forward_word_b, 64'd3));
      drain();
      write_register(REG_HOP_LIMIT, 32'd0);
      send(make(OP_LOAD, forward_word_a));
      send(make(OP_STORE, forward_word_a, 64'd3));
      send(make(OP_PRIV_READ, forward_word_a));
      drain();
      write_register(REG_HOP_LIMIT, 32'd15);
      send(make(OP_LOAD, loop_word));
      send(make(OP_LOAD, forward_word_b));
      drain();
      write_register(REG_HOP_LIMIT, 32'd8);

      // waiting and waking, with consuming loads among the waiters
      send(priv_write(word_in(l3, 2), 64'd0, 3'b000));
      send(priv_write(word_in(l3, 3), 64'd0, 3'b000));
      drain();
      send(load_full(word_in(l3, 2), 1, 0));
      send(load_full(word_in(l3, 2), 1, 0));
      send(load_full(word_in(l3, 2), 1, 1));
      send(load_full(word_in(l3, 3), 1, 1));
      send(load_full(word_in(l3, 3), 1, 1));
      drain();
      send(make(OP_TAG_READ, word_in(l3, 2)));
      send(make(OP_LOAD, word_in(l3, 2)));
      send(make(OP_PRIV_READ, word_in(l3, 3)));
      send(priv_write(word_in(l3, 3), 64'd7, 3'b001));
      send(make(OP_STORE, word_in(l3, 3), 64'd8));
      send(make(OP_FETCH_ADD, word_in(l3, 3), 64'd9));
      send(load_full(word_in(l3, 3), 0, 0));
      send(make(OP_STORE_EMPTY, word_in(l3, 2), 64'hABCD_0000 + 64'(round)));
      settle();
      release_waiters(word_in(l3, 2));
      release_waiters(word_in(l3, 3));

      // a waiting load through a forwarding pointer
      send(priv_write(word_in(l2, 1), 64'd0, 3'b000));
      drain();
      send(priv_write(word_in(l1, 6), {30'b0, word_in(l2, 1)}, 3'b010));
      drain();
      send(load_full(word_in(l1, 6), 1, 0));
      drain();
      send(make(OP_STORE_EMPTY, word_in(l2, 1), 64'h1234));
      settle();

      // pool full, with the pool empty of records and with it used up
      write_register(REG_POOL_SIZE, 32'd2);
      send(priv_write(word_in(l3, 4), 64'd0, 3'b000));
      drain();
      for (int i = 0; i < 4; i++) send(load_full(word_in(l3, 4), 1, 0));
      drain();
      check_registers();
      send(make(OP_STORE_EMPTY, word_in(l3, 4), 64'h77));
      settle();
      write_register(REG_POOL_SIZE, 32'd0);
      send(priv_write(word_in(l3, 5), 64'd0, 3'b000));
      send(load_full(word_in(l3, 5), 1, 0));
      drain();
      write_register(REG_POOL_SIZE, 32'd8);
      check_registers();
    end

    // each class must have met each of its outcomes
    for (int op = 0; op < 5; op++) begin
      if (model.outcome_seen[op][ST_OK] == 0) fail($sformatf("ops: opcode %0d never answered ok", op));
      if (model.outcome_seen[op][ST_TRAP] == 0) fail($sformatf("ops: opcode %0d never trapped", op));
      if (model.outcome_seen[op][ST_HOP_LIMIT] == 0 && op < 2) fail($sformatf("ops: opcode %0d never hit the hop limit", op));
    end
    if (model.outcome_seen[OP_LOAD_FULL][ST_RETRY] == 0) fail("ops: load-when-full never retried");
    if (model.outcome_seen[OP_STORE_EMPTY][ST_RETRY] == 0) fail("ops: store-when-empty never retried");
    if (model.outcome_seen[OP_PRIV_WRITE][ST_RETRY] == 0) fail("ops: privileged write never retried");
    if (model.outcome_seen[OP_LOAD_FULL][ST_POOL_FULL] == 0) fail("ops: pool full never seen");
    for (int op = 5; op < 16; op++)
      if (model.outcome_seen[op][ST_ILLEGAL] == 0) fail($sformatf("ops: opcode %0d never illegal", op));
  endtask

  // random traffic, optionally with backpressure and random read latency

  task automatic test_random(int lines);
    write_register(REG_HOP_LIMIT, 32'(2 + $urandom_range(3)));
    setup_forwarding(30, 24);
    traffic_done = 0;
    fork
      begin
        random_traffic(op_count, 4, 40, lines, 8);
        traffic_done = 1;
      end
      begin
        // stores parked behind writebacks and slow write beats
        while (!traffic_done) begin
          cycles(500 + $urandom_range(500));
          if (traffic_done) break;
          sched.hold_commands = 1;
          cycles($urandom_range(60));
          sched.hold_commands = 0;
          cycles(200);
          sched.hold_writes = 1;
          cycles($urandom_range(80));
          sched.hold_writes = 0;
        end
      end
    join
    drain();
    settle();
    check_registers();
  endtask

  // findings of the plan review, and the second review's cases

  task automatic test_review();
    bit [30:0] line;
    bit [33:0] a;
    bit [21:0] t;
    line_t     l;

    setup_pool(16);

    // consuming load-when-full parked behind a fill, on a line whose tags are cached
    for (int i = 0; i < 8; i++) begin
      line = line_in(40, i);
      send(priv_write(word_in(line, 3), 64'h1000 + 64'(i), 3'b001));
      drain();
      evict_tracker();
      send(make(OP_LOAD, word_in(line, 0)));
      send(load_full(word_in(line, 3), i[0], 1));
      send(load_full(word_in(line, 3), 0, 0));
      send(make(OP_LOAD, word_in(line, 3)));
      drain();
    end

    // back-to-back fetch-adds and synchronizing operations on one word
    line = line_in(41, 0);
    a = word_in(line, 2);
    send(priv_write(a, 64'd0, 3'b001));
    drain();
    for (int i = 0; i < 3; i++) send(make(OP_FETCH_ADD, a, 64'd1));
    send(make(OP_LOAD, a));
    send(load_full(a, 0, 1));
    send(make(OP_STORE_EMPTY, a, 64'd42));
    send(load_full(a, 0, 1));
    send(make(OP_STORE_EMPTY, a, 64'd43));
    send(make(OP_FETCH_ADD, a, 64'd2));
    send(load_full(a, 0, 0));
    for (int i = 0; i < 12; i++) send(make(OP_FETCH_ADD, word_in(line, i % 2), 64'(i)));
    drain();

    // two operations one cycle apart while the line's fill is outstanding, also from a random start
    for (int i = 0; i < 24; i++) begin
      int w;
      line = line_in(42, i);
      l = model.get_line(line);
      w = 1 + (i % 7);
      send(make(OP_LOAD, word_in(line, 0)));
      if (i < 8) send(load_full(word_in(line, w), 1, 0));
      else if (i < 12) send(make(OP_STORE_EMPTY, word_in(line, w), 64'(i)));
      else send(random_data_op(word_in(line, w)));
      drain();
    end
    settle();
    for (int i = 0; i < 8; i++) release_waiters(word_in(line_in(42, i), 1 + (i % 7)));

    // store to a line whose writeback waits on scmd_ready
    for (int i = 0; i < 32; i++) send(make(OP_LOAD, word_in(line_in(43, i), 0)));
    drain();
    sched.hold_commands = 1;
    send(make(OP_STORE, word_in(line_in(43, 0), 1), 64'hDEAD_0001));
    cycles(20);
    for (int i = 1; i < 32; i++) send(make(OP_LOAD, word_in(line_in(43, i), 2)));
    cycles(40);
    send(make(OP_LOAD, word_in(line_in(43, 100), 0)));
    cycles(10);
    send(make(OP_STORE, word_in(line_in(43, 0), 1), 64'hDEAD_0002));
    send(make(OP_FETCH_ADD, word_in(line_in(43, 0), 1), 64'd5));
    cycles(60);
    sched.hold_commands = 0;
    drain();
    send(make(OP_LOAD, word_in(line_in(43, 0), 1)));
    drain();

    // write beat held while the evicted line's tag-cache set is refilled
    line = line_in(44, 7);
    send(make(OP_STORE, word_in(line, 4), 64'hBEEF));
    send(priv_write(word_in(line, 5), 64'h5, 3'b101));
    drain();
    sched.hold_writes = 1;
    for (int i = 0; i < 48; i++) send(make(OP_LOAD, word_in(line_in(126, 200 + i), i % 8)));
    for (int k = 1; k < 7; k++) send(make(OP_LOAD, word_in(line_in(44, 256 * k + 7), 0)));
    cycles(400);
    sched.hold_writes = 0;
    drain();
    send(make(OP_LOAD, word_in(line, 4)));
    send(make(OP_TAG_READ, word_in(line, 5)));
    send(make(OP_PRIV_READ, word_in(line, 5)));
    drain();

    // second review 1: two store-when-empty one cycle apart on a cached, untracked, empty word
    // The second waits for the first one's read, which may poison the line, and is
    // then refused within the 8 cycles of the bound.
    for (int i = 0; i < 6; i++) begin
      bit [21:0] first;
      bit [21:0] second;
      line = line_in(45, i);
      a = word_in(line, i % 8);
      send(priv_write(a, 64'd0, 3'b000));
      drain();
      evict_tracker();
      first = issue(make(OP_STORE_EMPTY, a, 64'hA000 + 64'(i)));
      second = issue(make(OP_STORE_EMPTY, a, 64'hB000 + 64'(i)));
      drain();
      if (model.latency.exists(first) && model.latency.exists(second) &&
          model.latency[second] > model.latency[first] + 8)
        fail($sformatf("second store-when-empty refused %0d cycles after its acceptance, more than 8 after the first one's answer (%0d)",
                       model.latency[second], model.latency[first]));
      send(make(OP_LOAD, a));
      drain();
    end

    // second review 2: a dirty line written back early keeps its own data after other fills
    for (int i = 0; i < 4; i++) begin
      longint writes_before;
      line = line_in(46, i);
      writes_before = sched.writes_of_line.exists(line) ? sched.writes_of_line[line] : 0;
      send(make(OP_STORE, word_in(line, i), 64'hC0DE_0000 + 64'(i)));
      drain();
      quiet(150);
      if (!sched.writes_of_line.exists(line) || sched.writes_of_line[line] == writes_before)
        note($sformatf("line %h was not written back early while the block was idle", line));
      for (int k = 0; k < 40; k++) send(make(OP_LOAD, word_in(line_in(46, 256 + 40 * i + k), k % 8)));
      send(make(OP_LOAD, word_in(line, i)));
      send(make(OP_STORE, word_in(line, i + 1), 64'hC0DE_1000 + 64'(i)));
      drain();
      for (int k = 0; k < 8; k++) send(make(OP_LOAD, word_in(line, k)));
      drain();
    end

    // second review 4: operations parked on a line being evicted while other lines claim entries
    for (int i = 0; i < 32; i++) send(make(OP_LOAD, word_in(line_in(47, i), 0)));
    drain();
    send(make(OP_STORE, word_in(line_in(47, 0), 3), 64'h4444));
    for (int i = 1; i < 32; i++) send(make(OP_LOAD, word_in(line_in(47, i), 1)));
    drain();
    sched.hold_commands = 1;
    for (int i = 0; i < 24; i++) begin
      send(make(OP_STORE, word_in(line_in(47, 300 + i), i % 8), 64'(i)));
      send(make(OP_FETCH_ADD, word_in(line_in(47, 0), i % 8), 64'(i + 1)));
      if (i % 3 == 0) send(make(OP_LOAD, word_in(line_in(47, 0), 3)));
    end
    cycles(80);
    sched.hold_commands = 0;
    drain();
    for (int k = 0; k < 8; k++) send(make(OP_LOAD, word_in(line_in(47, 0), k)));
    for (int i = 0; i < 24; i++) send(make(OP_LOAD, word_in(line_in(47, 300 + i), i % 8)));
    drain();

    // second review 5: a buffered store, loads alternating on two lines, then a new line in the slot
    for (int i = 0; i < 4; i++) begin
      bit [30:0] stored;
      stored = line_in(48, i);
      send(make(OP_LOAD, word_in(line_in(48, 100), 0)));
      send(make(OP_LOAD, word_in(line_in(48, 101), 0)));
      send(make(OP_LOAD, word_in(stored, 0)));
      drain();
      send(make(OP_STORE, word_in(stored, i), 64'h5555_0000 + 64'(i)));
      for (int k = 0; k < 12; k++) send(make(OP_LOAD, word_in(line_in(48, 100 + (k % 2)), k % 8)));
      drain();
      evict_tracker();
      for (int k = 0; k < 8; k++) send(make(OP_LOAD, word_in(line_in(48, 256 + 8 * i + k), k)));
      for (int k = 0; k < 8; k++) send(make(OP_LOAD, word_in(line_in(48, 256 + 8 * i + k), 7 - k)));
      send(make(OP_LOAD, word_in(stored, i)));
      drain();
    end

    // stores rotating over lines of one bank, with loads between
    for (int i = 0; i < 8; i++) send(make(OP_LOAD, word_in(line_in(49, i), 0)));
    drain();
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0) send(make(OP_STORE, word_in(line_in(49, 2 * ((i / 2) % 4)), i % 8), 64'(i)));
      else send(make(OP_LOAD, word_in(line_in(49, (i / 2) % 8), (i + 3) % 8)));
      stream_wait();
    end
    drain();

    // fills and tag writes in the same cycles: many fresh lines with synchronizing operations
    for (int i = 0; i < 600; i++) begin
      line = line_in(50, $urandom_range(255) + 256 * $urandom_range(7));
      case (i % 3)
        0: send(make(OP_STORE_EMPTY, word_in(line, $urandom_range(7)), 64'(i)));
        1: send(load_full(word_in(line, $urandom_range(7)), 0, 1));
        default: send(make(OP_LOAD, word_in(line, $urandom_range(7))));
      endcase
      stream_wait();
    end
    drain();
    settle();
    check_registers();
  endtask

  // Lines touched just before a burst of claims stay resident while older idle lines are evicted.
  // The interface promises no residency, so this holds the plan's least-recently-used order.
  task automatic victim_order();
    bit [30:0] young[$];
    evict_tracker();
    for (int i = 0; i < 6; i++) young.push_back(line_in(51, 7 * i));
    foreach (young[i]) send(make(OP_LOAD, word_in(young[i], 0)));
    drain();
    quiet(120);
    for (int round = 0; round < 4; round++) begin
      int reads_before[$];
      foreach (young[i]) reads_before.push_back(sched.reads_of_line[young[i]]);

      // touched twice among the claims, so that none of them ages before the last claim
      foreach (young[i]) send(make(OP_LOAD, word_in(young[i], 1 + round)));
      for (int k = 0; k < 5; k++) send(make(OP_LOAD, word_in(line_in(51, 256 + 10 * round + k), k % 8)));
      foreach (young[i]) send(make(OP_TAG_READ, word_in(young[i], 1 + round)));
      for (int k = 5; k < 10; k++) send(make(OP_LOAD, word_in(line_in(51, 256 + 10 * round + k), k % 8)));
      drain();

      foreach (young[i]) send(make(OP_LOAD, word_in(young[i], 5)));
      drain();
      foreach (young[i])
        if (sched.reads_of_line[young[i]] != reads_before[i])
          fail($sformatf("victim order: line %h, touched just before the claims, was evicted ahead of older idle lines",
                         young[i]));
      quiet(120);
    end
  endtask

  // Commands logged since the hold was released must leave in round-robin order of tracker ID,
  // starting after the first, which waited at the port.
  task automatic check_command_order(string what);
    bit [5:0] first;
    bit [5:0] rest[$];
    bit [5:0] expected[$];
    if (sched.command_log.size() < 2) begin
      fail($sformatf("command order, %s: %0d commands after the hold", what, sched.command_log.size()));
      return;
    end
    first = sched.command_log[0];
    for (int i = 1; i < sched.command_log.size(); i++) rest.push_back(sched.command_log[i]);
    expected = rest;
    expected.sort() with (6'(item - first - 6'd1));
    if (rest != expected)
      fail($sformatf("command order, %s: tracker IDs %p after %0d, round-robin order is %p", what, rest, first,
                     expected));
  endtask

  task automatic release_commands(string what);
    sched.command_log.delete();
    sched.logging = 1;
    sched.hold_commands = 0;
    drain();
    sched.logging = 0;
    check_command_order(what);
  endtask

  // From an empty tracker, 31 loads held at the command port take entries 0 to 30. Then the write
  // command of a high entry waits at the port while lower entries queue their reads behind it.
  task automatic command_order();
    bit [30:0] held[$];
    restart();
    for (int k = 0; k < 31; k++) held.push_back(line_in(52, k));
    sched.hold_commands = 1;
    foreach (held[k]) send(make(OP_LOAD, word_in(held[k], k % 8)));
    cycles(60);
    release_commands("from an empty tracker");

    held.rsort() with (sched.read_id_of_line[item]);
    for (int round = 0; round < 6; round++) begin
      bit [30:0] top;
      top = held[4 * round];
      sched.hold_commands = 1;
      send(make(OP_STORE, word_in(top, round), 64'(round)));
      // long enough for the early writeback of the stored line to take the port
      cycles(150);
      for (int k = 0; k < 10; k++) send(make(OP_LOAD, word_in(line_in(52, 256 + 16 * round + k), k % 8)));
      cycles(40);
      release_commands($sformatf("behind the write of entry %0d", sched.read_id_of_line[top]));
      quiet(60);
    end
  endtask

  // Stores alternate with loads of new lines while write beats are held, so that claims put the
  // stored lines in one bank of line-buffer slots and their beats keep those slots busy. That bank
  // fills from the bottom until claims move to the other bank. The extra load of the second pass
  // puts its stores in the other bank. Every stored word is read back after the beats.
  task automatic slot_bank_fill();
    restart();
    for (int pass = 0; pass < 2; pass++) begin
      bit [30:0] stored[$];
      sched.hold_writes = 1;
      if (pass == 1) send(make(OP_LOAD, word_in(line_in(53, 4000), 0)));
      for (int i = 0; i < 72; i++) begin
        bit [30:0] line;
        line = line_in(53, 1000 * pass + 2 * i);
        stored.push_back(line);
        send(make(OP_STORE, word_in(line, i % 8), 64'h5107_0000_0000 + 64'(1000 * pass + i)));
        send(make(OP_LOAD, word_in(line_in(53, 1000 * pass + 2 * i + 1), i % 8)));
      end
      cycles(1500);
      sched.hold_writes = 0;
      drain();
      foreach (stored[i]) send(make(OP_LOAD, word_in(stored[i], i % 8)));
      drain();
    end
  endtask

  // From an empty tracker, held commands let the mesh claim entries 0 to 42 and a SCRUB the last
  // one. The loads of entries 32 to 36 return first and are evicted clean, then the stores return
  // and one of them waits to be written back, so that exactly entries 32 to 36 stay free. That
  // covers three claims in T0 to T2 and the chain walker's reserve, so operations on resident lines
  // must keep the interface's rate. They need no command, so the held port does not count.
  task automatic rate_with_five_free();
    bit [30:0] held[$];
    longint    commands_before;
    longint    beats_before;
    int        per_kcycle;

    restart();
    sched.hold_commands = 1;
    for (int k = 0; k < 43; k++) begin
      bit [30:0] line;
      line = line_in(54, k);
      held.push_back(line);
      if (k >= 32 && k < 37) send(make(OP_LOAD, word_in(line, k % 8)));
      else send(make(OP_STORE, word_in(line, k % 8), 64'h5000_0000 + 64'(k)));
    end
    cycles(80);

    commands_before = sched.read_commands;
    beats_before = sched.read_beats;
    sched.hold_reads = 1;
    sched.hold_commands = 0;
    while (sched.read_commands < commands_before + 43) @(posedge mclk);
    sched.hold_commands = 1;
    foreach (held[k])
      if (sched.read_id_of_line[held[k]] != 6'(k))
        fail($sformatf("five free: line %h took entry %0d, not %0d", held[k], sched.read_id_of_line[held[k]], k));
    write_register(REG_SCRUB, {1'b0, line_in(54, 300)});

    for (int k = 32; k < 37; k++) sched.read_released[held[k]] = 1;
    cycles(100);
    sched.hold_reads = 0;
    sched.read_released.delete();
    while (sched.read_beats < beats_before + 43) @(posedge mclk);
    cycles(100);

    resident_lines.delete();
    for (int k = 8; k < 24; k++) resident_lines.push_back(held[k]);
    measure(0, 200, 1000, per_kcycle);
    $display("five free entries: %0d operations per 1,000 cycles on resident lines", per_kcycle);
    if (per_kcycle < 990)
      fail($sformatf("%0d operations per 1,000 cycles on resident lines with five entries free, the interface states at least 990",
                     per_kcycle));

    sched.hold_commands = 0;
    drain();
    resident_lines.delete();
  endtask

  // Three fills wait for their tag-cache allocation at once, which free-running traffic does not
  // reach because each allocation ends before the next fill. The line of entry 0 brings an
  // uncorrectable error while 24 loads are parked on it, so its allocation waits until they have
  // drained, and meanwhile a load in entry 32 and a forwarded load in entry 43 (the entry that only
  // the walker's reserve reaches) get their fills. Stores whose write commands are held fill the
  // entries between, so the tracker is full with few responses outstanding. An allocation that
  // merged the two later offers would write the line tag of the line whose address is their OR,
  // so that line, which no operation touches, must still read its own tags from memory.
  task automatic allocation_behind_poison();
    bit [30:0]  poisoned_line;
    bit [30:0]  second_line;
    bit [30:0]  forward_line;
    bit [30:0]  last_line;
    bit [30:0]  untouched_line;
    bit [30:0]  stored[$];
    bit [33:0]  forward_word;
    bit [511:0] data;
    longint     commands_before;

    poisoned_line = line_in(120, 128);
    second_line = line_in(117, 33);
    forward_line = line_in(120, 129);
    last_line = line_in(118, 18);
    untouched_line = second_line | last_line;
    for (int k = 0; k < 35; k++) stored.push_back(line_in(120, 64 + k));

    restart();
    for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
    sched.preload(untouched_line, data, {4'h5, 4'h4, 4'h1, 4'h0, 4'h4, 4'h5, 4'h0, 4'h1});
    forward_word = word_in(forward_line, 3);
    data = '0;
    data[64*3 +: 34] = word_in(last_line, 6);
    sched.preload(forward_line, data, {{4{4'h1}}, 4'h2, {3{4'h1}}});
    sched.corrupt(poisoned_line, bit_mask(0, "data", 40) ^ bit_mask(0, "data", 41));

    // entries 0 to 37, with only the stores' beats let through
    sched.hold_reads = 1;
    foreach (stored[k]) sched.read_released[stored[k]] = 1;
    commands_before = sched.read_commands;
    send(make(OP_LOAD, word_in(poisoned_line, 0)));
    for (int k = 0; k < 31; k++) send(make(OP_STORE, word_in(stored[k], k % 8), 64'hA110_0000 + 64'(k)));
    send(make(OP_LOAD, word_in(second_line, 1)));
    for (int k = 31; k < 35; k++) send(make(OP_STORE, word_in(stored[k], k % 8), 64'hA110_0000 + 64'(k)));
    send(make(OP_LOAD, forward_word));
    while (sched.read_commands < commands_before + 38) @(posedge mclk);
    sched.hold_commands = 1;
    while (!mesh.idle() || model.unanswered() > 3) @(posedge mclk);

    // parked loads, then entries 38 to 42, then the forwarded load takes the last entry
    for (int k = 0; k < 24; k++) send(make(OP_LOAD, word_in(poisoned_line, k % 8)));
    for (int k = 0; k < 5; k++) send(make(OP_LOAD, word_in(line_in(120, 160 + k), k % 8)));
    while (!mesh.idle()) @(posedge mclk);
    cycles(40);
    sched.read_released[forward_line] = 1;
    cycles(60);
    sched.hold_commands = 0;
    while (!sched.read_id_of_line.exists(last_line) || sched.read_commands < commands_before + 44) @(posedge mclk);
    if (sched.read_id_of_line[poisoned_line] != 0 || sched.read_id_of_line[second_line] != 32 ||
        sched.read_id_of_line[last_line] != 43)
      fail($sformatf("bench: allocation behind poison did not reach its state, lines in entries %0d, %0d and %0d, not 0, 32 and 43",
                     sched.read_id_of_line[poisoned_line], sched.read_id_of_line[second_line],
                     sched.read_id_of_line[last_line]));
    cycles(30);

    // the poisoned fill first, the two others inside its drain
    sched.read_released[poisoned_line] = 1;
    cycles(4);
    sched.read_released[second_line] = 1;
    sched.read_released[last_line] = 1;
    cycles(100);
    for (int w = 0; w < 8; w++) send(make(OP_TAG_READ, word_in(untouched_line, w)));
    sched.hold_reads = 0;
    sched.read_released.delete();
    drain();
  endtask

  // Loads of one codeword back to back, on a clean resident line with nothing else in flight. No
  // action writes the codeword and the write buffer does not hold it, so D1 takes it from its macro
  // for every load, and each load costs exactly one macro read. A load that skipped its macro here
  // would still return the right data, so only the count at the macro pins shows it. The count
  // needs tb/ems_line_reads.sv, which only the line_reads bench compiles.
  task automatic loads_on_one_codeword();
    bit [30:0] line;
    longint    reads_before;
    longint    reads;

    if (!line_reads_bound) begin
      fail("line_reads: no read counter is bound into the line-buffer macros");
      return;
    end
    restart();
    line = line_in(55, 0);
    send(make(OP_LOAD, word_in(line, 0)));
    drain();
    quiet(100);
    for (int k = 0; k < 2; k++) begin
      reads_before = line_macro_reads;
      for (int i = 0; i < 16; i++) send(make(OP_LOAD, word_in(line, 4 * k + (i < 8 ? 1 : i % 4))));
      drain();
      quiet(20);
      reads = line_macro_reads - reads_before;
      if (reads != 16)
        fail($sformatf("16 loads of codeword %0d of a clean resident line read its macro %0d times, expected 16",
                       k, reads));
    end
  endtask

  // ECC

  function automatic bit [639:0] bit_mask(int k, string field, int unsigned index);
    bit [639:0] m;
    m = '0;
    case (field)
      "data":     m[256 * k + (index % 256)] = 1;
      "tag":      m[512 + 64 * k + (index % 16)] = 1;
      "reserved": m[512 + 64 * k + 16 + (index % 38)] = 1;
      default:    m[512 + 64 * k + 54 + (index % 10)] = 1;
    endcase
    return m;
  endfunction

  // position 0 to 309 is a protected bit in the specification's numbering, 310 to 319 a check bit
  function automatic bit [639:0] codeword_mask(int k, int position);
    bit [639:0] m;
    m = '0;
    if (position < 256) m[256 * k + position] = 1;
    else if (position < 310) m[512 + 64 * k + position - 256] = 1;
    else m[512 + 64 * k + 54 + position - 310] = 1;
    return m;
  endfunction

  // a single error at every position of each codeword, each on its own beat
  task automatic every_single_error();
    bit [31:0] value;
    for (int k = 0; k < 2; k++) begin
      for (int position = 0; position < 320; position++) begin
        bit [30:0] line;
        int        w;
        line = line_in(65, 320 * k + position);
        if (position < 256) w = 4 * k + position / 64;
        else if (position < 272) w = 4 * k + (position - 256) / 4;
        else w = 4 * k + position % 4;
        sched.inject_next[line].push_back(codeword_mask(k, position));
        send(make(OP_LOAD, word_in(line, w)));
        send(make(OP_TAG_READ, word_in(line, w)));
        drain();
        expect_register(REG_ECC_LAST, {1'b0, line}, $sformatf("after a single error at bit %0d of codeword %0d", position, k));
        if (position % 32 == 31) begin
          read_register(REG_ECC_CORRECTED, value);
          if (value != model.ecc_corrected)
            fail($sformatf("ECC_CORRECTED reads %0d after %0d single errors, expected %0d", value,
                           320 * k + position + 1, model.ecc_corrected));
          expect_register(REG_ECC_UNCORRECTED, 32'h0, "after single errors");
        end
      end
    end
  endtask

  // SCRUB in every tracker entry, seen from the ID of the write command that follows. From an empty
  // tracker, 31 loads held at the command port take entries 0 to 30, and a SCRUB of a line that the
  // block does not hold takes the walker's entry 31. The other lines are then scrubbed in order with
  // the command port held again, so that every scrubbed entry stays dirty and the next SCRUB claims or
  // hits the next entry. Loads of the scrubbed lines then check the data.
  task automatic scrub_every_entry();
    bit [30:0] lines[$];
    bit [30:0] spare;
    bit        seen[int];
    restart();
    for (int k = 0; k < 31; k++) lines.push_back(line_in(67, k));
    spare = line_in(67, 200);
    sched.hold_commands = 1;
    foreach (lines[k]) send(make(OP_LOAD, word_in(lines[k], k % 8)));
    cycles(60);
    write_register(REG_SCRUB, {1'b0, spare});
    sched.hold_commands = 0;
    drain();
    sched.hold_commands = 1;
    foreach (lines[k]) write_register(REG_SCRUB, {1'b0, lines[k]});
    sched.hold_commands = 0;
    quiet(200);
    lines.push_back(spare);
    foreach (lines[k]) begin
      if (!sched.write_id_of_line.exists(lines[k]))
        fail($sformatf("SCRUB of line %h wrote nothing", lines[k]));
      else
        seen[int'(sched.write_id_of_line[lines[k]])] = 1;
    end
    foreach (lines[k]) send(make(OP_LOAD, word_in(lines[k], (k + 3) % 8)));
    drain();
    note($sformatf("scrub: %0d tracker entries scrubbed a line", seen.size()));
  endtask

  task automatic test_ecc();
    string fields[4] = '{"data", "tag", "reserved", "check"};
    int    index = 0;

    every_single_error();

    // single errors in each field of each codeword, in memory and on one beat only
    foreach (fields[f]) begin
      for (int k = 0; k < 2; k++) begin
        bit [30:0] line;
        line = line_in(60, index);
        sched.corrupt(line, bit_mask(k, fields[f], $urandom));
        for (int w = 0; w < 8; w++) send(make(OP_LOAD, word_in(line, w)));
        send(make(OP_TAG_READ, word_in(line, 4 * k + 1)));
        send(make(OP_FETCH_ADD, word_in(line, 4 * k + 2), 64'd9));
        drain();
        index++;
        line = line_in(60, index);
        sched.inject_next[line].push_back(bit_mask(k, fields[f], $urandom));
        for (int w = 0; w < 8; w++) send(make(OP_PRIV_READ, word_in(line, w)));
        drain();
        index++;
      end
    end
    quiet(100);
    check_registers();

    // both codewords corrected in one beat
    sched.corrupt(line_in(60, index), bit_mask(0, "data", 5) ^ bit_mask(1, "check", 3));
    send(make(OP_LOAD, word_in(line_in(60, index), 6)));
    drain();
    index++;
    quiet(50);
    check_registers();
    write_register(REG_ECC_CORRECTED, 32'd1);
    expect_register(REG_ECC_CORRECTED, 32'd0, "after clear");

    // double errors in each pair of fields, then later operations and SCRUB
    for (int f1 = 0; f1 < 4; f1++) begin
      for (int f2 = f1; f2 < 4; f2++) begin
        for (int k = 0; k < 2; k++) begin
          bit [30:0] line;
          bit [639:0] m1;
          bit [639:0] m2;
          line = line_in(61, index);
          index++;
          m1 = bit_mask(k, fields[f1], $urandom);
          do m2 = bit_mask(k, fields[f2], $urandom); while (m2 == m1);
          // half of the lines have their tags cached when the error appears
          if (index % 2 == 0) begin
            send(make(OP_LOAD, word_in(line, 0)));
            drain();
            evict_tracker();
          end
          sched.corrupt(line, m1 ^ m2);
          send(make(OP_LOAD, word_in(line, 1)));
          send(make(OP_STORE, word_in(line, 5), 64'hFEED));
          send(make(OP_LOAD, word_in(line_in(62, index), 2)));
          send(make(OP_FETCH_ADD, word_in(line, 6), 64'd1));
          send(make(OP_STORE, word_in(line_in(62, index), 3), 64'hF00D));
          drain();
          cycles(POISON_SETTLE_CYCLES + 4);
          send(make(OP_LOAD, word_in(line, 0)));
          send(make(OP_TAG_READ, word_in(line, 3)));
          send(load_full(word_in(line, 2), 0, 0));
          send(make(OP_STORE_EMPTY, word_in(line, 4), 64'd3));
          send(make(OP_PRIV_WRITE, word_in(line, 7), 64'd3));
          send(make(4'd9, word_in(line, 7)));
          drain();
          quiet(50);
          check_registers();
          if (f1 == f2 || k == 1) begin
            write_register(REG_SCRUB, {1'b0, line});
            drain();
            quiet(100);
            if (!sched.writes_of_line.exists(line)) fail($sformatf("SCRUB of line %h wrote nothing", line));
            for (int w = 0; w < 8; w++) send(make(OP_LOAD, word_in(line, w)));
            send(load_full(word_in(line, 2), 0, 0));
            send(make(OP_STORE_EMPTY, word_in(line, 4), 64'd3));
            send(make(OP_TAG_READ, word_in(line, 4)));
            drain();
          end
        end
      end
    end

    // uncorrectable errors in both codewords of one beat, then a single error beside a double, with
    // every codeword counted and ECC_LAST written once for each beat
    sched.corrupt(line_in(63, 0), bit_mask(0, "data", 1) ^ bit_mask(0, "data", 2) ^
                                  bit_mask(1, "tag", 1) ^ bit_mask(1, "check", 2));
    sched.corrupt(line_in(63, 1), bit_mask(0, "data", 7) ^ bit_mask(1, "reserved", 1) ^ bit_mask(1, "data", 9));
    write_register(REG_ECC_CORRECTED, 32'd0);
    write_register(REG_ECC_UNCORRECTED, 32'd0);
    send(make(OP_LOAD, word_in(line_in(63, 0), 0)));
    drain();
    quiet(50);
    expect_register(REG_ECC_UNCORRECTED, 32'd2, "after two uncorrectable codewords in one beat");
    expect_register(REG_ECC_CORRECTED, 32'd0, "after two uncorrectable codewords in one beat");
    expect_register(REG_ECC_LAST, {1'b1, line_in(63, 0)}, "after two uncorrectable codewords in one beat");
    send(make(OP_LOAD, word_in(line_in(63, 1), 4)));
    drain();
    quiet(50);
    expect_register(REG_ECC_UNCORRECTED, 32'd3, "after a corrected and an uncorrectable codeword in one beat");
    expect_register(REG_ECC_CORRECTED, 32'd1, "after a corrected and an uncorrectable codeword in one beat");
    expect_register(REG_ECC_LAST, {1'b1, line_in(63, 1)}, "after a corrected and an uncorrectable codeword in one beat");
    check_registers();
    write_register(REG_ECC_UNCORRECTED, 32'd0);
    write_register(REG_SCRUB, {1'b0, line_in(63, 0)});
    write_register(REG_SCRUB, {1'b0, line_in(63, 1)});
    drain();

    // SCRUB of a line that is not poisoned zeroes it too
    send(make(OP_STORE, word_in(line_in(63, 2), 1), 64'h99));
    drain();
    write_register(REG_SCRUB, {1'b0, line_in(63, 2)});
    send(make(OP_LOAD, word_in(line_in(63, 2), 1)));
    send(make(OP_TAG_READ, word_in(line_in(63, 2), 0)));
    drain();

    scrub_every_entry();

    // nothing leaked into other lines
    random_traffic(op_count / 2, 64, 24, 200, 0);
    drain();
    quiet(100);
    check_registers();
    if (model.status_count[ST_POISON] == 0) fail("ecc: no poison response seen");
  endtask

  // forwarding chains, hop limits and the waiter pool

  task automatic test_chain();
    bit [33:0] chain[$];
    bit [33:0] target;

    // chains of every length against several hop limits
    target = word_in(line_in(70, 200), 0);
    send(priv_write(target, 64'h7777, 3'b001));
    for (int i = 0; i < 17; i++) chain.push_back(word_in(line_in(70, i), i % 8));
    for (int i = 0; i < 17; i++)
      send(priv_write(chain[i], {30'b0, (i == 0) ? target : chain[i - 1]}, 3'b010));
    drain();
    for (int j = 0; j < 5; j++) begin
      int limits[5] = '{0, 1, 3, 8, 15};
      write_register(REG_HOP_LIMIT, 32'(limits[j]));
      for (int i = 0; i < 17; i++) begin
        send(make(OP_LOAD, chain[i]));
        send(make(OP_FETCH_ADD, chain[i], 64'd1));
        drain();
      end
    end
    write_register(REG_HOP_LIMIT, 32'd8);

    // the pool used up, woken, and used again
    setup_pool(6);
    for (int round = 0; round < 6; round++) begin
      bit [33:0] words[3];
      for (int i = 0; i < 3; i++) begin
        words[i] = word_in(line_in(71, round * 3 + i), $urandom_range(7));
        send(priv_write(words[i], 64'd0, 3'b000));
      end
      drain();
      for (int i = 0; i < 9; i++) send(load_full(words[i % 3], 1, 1'($urandom)));
      drain();
      check_registers();
      for (int i = 0; i < 3; i++) begin
        send(make(OP_STORE_EMPTY, words[i], {$urandom, $urandom}));
        settle();
      end
      check_registers();
      for (int i = 0; i < 3; i++) begin
        send(load_full(words[i], 1, 0));
        drain();
      end
      for (int i = 0; i < 3; i++) release_waiters(words[i]);
      check_registers();
    end

    // waiting loads that arrive through forwarding words
    for (int i = 0; i < 4; i++) begin
      bit [33:0] fw;
      fw = word_in(line_in(72, i), 3);
      target = word_in(line_in(72, 100 + i), 5);
      send(priv_write(target, 64'd0, 3'b000));
      send(priv_write(fw, {30'b0, target}, 3'b010));
      drain();
      send(load_full(fw, 1, 0));
      send(load_full(fw, 1, 1));
      send(load_full(target, 1, 0));
      drain();
      send(make(OP_STORE_EMPTY, fw, 64'hF0F0 + 64'(i)));
      settle();
      release_waiters(target);
    end

    // a large pool with many waiters on many words
    setup_pool(256);
    for (int round = 0; round < 3; round++) begin
      bit [33:0] words[12];
      for (int i = 0; i < 12; i++) begin
        words[i] = word_in(line_in(73, round * 12 + i), i % 8);
        send(priv_write(words[i], 64'd0, 3'b000));
      end
      drain();
      for (int i = 0; i < 60; i++) send(load_full(words[$urandom_range(11)], 1, ($urandom_range(3) == 0)));
      drain();
      check_registers();
      for (int i = 0; i < 12; i++) send(make(OP_STORE_EMPTY, words[i], 64'(i + 1)));
      settle();
      for (int i = 0; i < 12; i++) release_waiters(words[i]);
      check_registers();
    end
    if (model.status_count[ST_HOP_LIMIT] == 0) fail("chain: hop limit never reached");
    if (model.status_count[ST_POOL_FULL] == 0) fail("chain: pool never full");
  endtask

  // register port

  function automatic longint counted_events(bit [11:0] addr);
    case (addr)
      REG_ECC_CORRECTED:   return model.ecc_corrected;
      REG_ECC_UNCORRECTED: return model.ecc_uncorrected;
      default:             return longint'(model.responses);
    endcase
  endfunction

  // events for one counter at about one a cycle: responses, corrected codewords on read beats, or
  // uncorrectable codewords on fresh lines
  task automatic counter_traffic(bit [11:0] addr, int trial);
    string fields[4] = '{"data", "tag", "reserved", "check"};
    case (addr)
      REG_ECC_CORRECTED: begin
        for (int i = 0; i < 300; i++) begin
          bit [30:0] line;
          line = line_in(83, 300 * trial + i);
          sched.inject_next[line].push_back(bit_mask(0, fields[$urandom_range(3)], $urandom) ^
                                            bit_mask(1, fields[$urandom_range(3)], $urandom));
          stream_wait();
          send(make(OP_LOAD, word_in(line, i % 8)));
        end
      end
      REG_ECC_UNCORRECTED: begin
        for (int i = 0; i < 100; i++) begin
          bit [30:0] line;
          bit [639:0] mask;
          line = line_in(84, 100 * trial + i);
          mask = bit_mask(0, "data", 2 * i) ^ bit_mask(0, "data", 2 * i + 1);
          if (i % 2 == 0) mask ^= bit_mask(1, "tag", i) ^ bit_mask(1, "check", i);
          sched.corrupt(line, mask);
          stream_wait();
          send(make(OP_LOAD, word_in(line, i % 8)));
        end
      end
      default: random_traffic(500, 82, 8, 0, 0);
    endcase
  endtask

  // A write that clears a counter while its events land. The interface fixes that an event in the
  // clear's own cycle is not counted, but that cycle is not seen at the ports, so an event between the
  // request and the acknowledge may or may not count. What the ports show is fixed: nothing from
  // before the request is left, and every event after the acknowledge is counted. The events come
  // in nearly every cycle, so some land in the cycle of the clear.
  task automatic clear_in_traffic(bit [11:0] addr, int trial);
    bit [31:0] unused;
    bit [31:0] value;
    bit        done;
    longint    before_request;
    longint    before_ack;
    longint    after_request;
    longint    after_ack;

    fork
      counter_traffic(addr, trial);
      begin
        cycles(60 + $urandom_range(40));
        fork
          register_access(1, addr, $urandom, unused, done);
          begin
            @(posedge reg_req);
            before_request = counted_events(addr);
            @(posedge reg_ack);
            before_ack = counted_events(addr);
          end
        join
      end
    join
    drain();
    quiet(50);
    after_request = counted_events(addr) - before_request;
    after_ack = counted_events(addr) - before_ack;
    read_register(addr, value);
    if (!done)
      fail($sformatf("clear of register %h in traffic cut short", addr));
    else if (longint'(value) < after_ack || longint'(value) > after_request)
      fail($sformatf("register %h reads %0d after a clear in traffic, expected %0d to %0d (events after its acknowledge and after its request)",
                     addr, value, after_ack, after_request));
    note($sformatf("clear of register %h in traffic: %0d events after the request, %0d after the acknowledge, %0d counted",
                   addr, after_request, after_ack, value));
    case (addr)
      REG_ECC_CORRECTED:   model.ecc_corrected = value;
      REG_ECC_UNCORRECTED: model.ecc_uncorrected = value;
      default:             model.responses = value;
    endcase
  endtask

  task automatic test_regport();
    bit [31:0] value;
    realtime   skews[4][2] = '{'{0.5ns, 4.5ns}, '{4.4ns, 4.5ns}, '{0.1ns, 0.1ns}, '{4.5ns, 0.2ns}};

    check_registers();
    foreach (skews[s]) begin
      regs.request_delay = skews[s][0];
      regs.data_delay = skews[s][1];
      for (int i = 0; i < 4; i++) begin
        write_register(REG_SCRATCH, $urandom);
        expect_register(REG_SCRATCH, model.scratch, "SCRATCH");
      end
      write_register(REG_HOP_LIMIT, 32'hFFFF_FFF0 | 32'($urandom_range(15)));
      expect_register(REG_HOP_LIMIT, {28'b0, model.hop_limit}, "HOP_LIMIT");
      write_register(REG_POOL_BASE_LO, $urandom);
      write_register(REG_POOL_BASE_HI, $urandom);
      write_register(REG_POOL_SIZE, 32'($urandom_range(256)));
      check_registers();
    end
    regs.request_delay = 0.5ns;
    regs.data_delay = 4.5ns;
    write_register(REG_POOL_SIZE, 32'd0);
    write_register(REG_HOP_LIMIT, 32'd8);

    // read-only registers and addresses with no register
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_POOL_FREE, 32'h1FF);
    write_register(REG_ECC_LAST, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++) begin
      bit [11:0] a;
      a = (i < 8) ? 12'h034 + 12'(4 * $urandom_range(1000)) : 12'(1 + 4 * i) ;
      write_register(a, $urandom);
      expect_register(a, 32'h0, "with no register");
    end
    check_registers();

    // the response counter with traffic, and its clear
    random_traffic(300, 80, 16, 100, 0);
    drain();
    check_registers();
    write_register(REG_RESPONSES, 32'h1234);
    random_traffic(100, 80, 16, 100, 0);
    drain();
    check_registers();

    // counter clears in traffic, with the request placed at several points of the rclk cycle
    for (int trial = 0; trial < 3; trial++) begin
      regs.request_delay = (trial == 0) ? 0.5ns : (trial == 1) ? 2.6ns : 4.4ns;
      clear_in_traffic(REG_RESPONSES, trial);
      clear_in_traffic(REG_ECC_CORRECTED, trial);
      clear_in_traffic(REG_ECC_UNCORRECTED, trial);
    end
    regs.request_delay = 0.5ns;
    check_registers();

    // rrst_n alone in each cycle of a transfer, mesh traffic running
    fork
      random_traffic(op_count, 81, 24, 400, 0);
      begin
        for (int k = 0; k < 20; k++) begin
          bit [31:0] scratch_before;
          bit [31:0] written;
          bit [31:0] readback;
          bit        done;
          bit        write;
          scratch_before = model.scratch;
          written = $urandom;
          write = (k % 2 == 0);
          regs.request_delay = (k % 4 < 2) ? 0.5ns : 2.0ns;
          regs.data_delay = 4.5ns;
          fork
            regs.access(write, write ? REG_SCRATCH : REG_ID, written, readback, done);
            begin
              repeat (k / 2) @(posedge rclk);
              #(0.3 + real'($urandom_range(9000)) / 1000.0);
              pulse_rrst((k % 3 == 0) ? 60.0 : 60.0 + real'($urandom_range(40)));
            end
          join
          if (done && write) model.scratch = written;
          // first rclk cycle after the release
          read_register(REG_SCRATCH, value);
          if (done && value != written && write)
            fail($sformatf("SCRATCH %h after an acknowledged write of %h", value, written));
          if (!done && write && value != scratch_before && value != written)
            fail($sformatf("SCRATCH %h after a write cut by rrst_n, expected %h or %h", value, scratch_before, written));
          model.scratch = value;
          shift_rclk();
          repeat (3) @(posedge rclk);
        end
        stop_traffic = 1;
      end
    join
    stop_traffic = 0;
    drain();
    check_registers();
  endtask

  // resets

  task automatic test_reset();
    bit [31:0] value;

    // mrst_n alone in mid-traffic, at the minimum length and longer, from many phases
    for (int i = 0; i < 8; i++) begin
      stop_traffic = 0;
      fork
        random_traffic(100000, 91, 32, 1500, 0);
        begin
          cycles(200 + $urandom_range(600));
          #(real'($urandom_range(1240)) / 1000.0 + 0.003);
          stop_traffic = 1;
          if (i % 3 == 2) sched.hold_writes = 1;
          pulse_mrst((i % 2 == 0) ? 40.0 : 40.0 + real'($urandom_range(200)));
          sched.hold_writes = 0;
        end
      join
      stop_traffic = 0;
      first_access_after_mrst();
      check_registers();
      send(make(OP_LOAD, word_in(line_in(91, i), 0)));
      drain();
      shift_rclk();
    end

    // responses stalled when the reset comes, at points across the mclk cycle
    for (int i = 0; i < 8; i++) begin
      mesh.hold_responses = 1;
      for (int k = 0; k < 6; k++) send(make(OP_FETCH_ADD, word_in(line_in(92, k), k), 64'd1));
      cycles(60);
      @(posedge mclk);
      #(period_ns * real'(i) / 8.0 + 0.002);
      pulse_mrst(40.0);
      cycles(2);
      mesh.hold_responses = 0;
      first_access_after_mrst();
      cycles(20);
      send(make(OP_LOAD, word_in(line_in(92, i), i)));
      drain();
    end

    // both resets together, at the minimum length
    for (int i = 0; i < 4; i++) begin
      stop_traffic = 0;
      fork
        random_traffic(100000, 93, 32, 800, 0);
        begin
          cycles(300 + $urandom_range(300));
          stop_traffic = 1;
        end
      join
      #(real'($urandom_range(9000)) / 1000.0);
      fork
        pulse_mrst(40.0);
        pulse_rrst(60.0);
      join
      first_access_after_mrst();
      send(make(OP_LOAD, word_in(line_in(93, i), 1)));
      drain();
      check_registers();
      shift_rclk();
    end

    // mrst_n in each rclk cycle of a register transfer
    for (int k = 0; k < 10; k++) begin
      bit [31:0] written;
      bit [31:0] readback;
      bit        done;
      longint    fall_edge;
      longint    ack_edge;
      written = $urandom;
      write_register(REG_SCRATCH, 32'h5A5A_0000 + 32'(k));
      fork
        regs.access(1, REG_SCRATCH, written, readback, done);
        begin
          repeat (k) @(posedge rclk);
          #(0.2 + real'($urandom_range(9500)) / 1000.0);
          fall_edge = regs.rclk_edges;
          pulse_mrst(40.0);
        end
      join
      ack_edge = regs.ack_edge;
      wait_ready_after_reset();
      read_register(REG_SCRATCH, value);
      if (!done) fail("register write caught by mrst_n never completed");
      else if (ack_edge < fall_edge && value != 0)
        fail($sformatf("SCRATCH %h after a write acknowledged before mrst_n, expected the reset value", value));
      else if (ack_edge > fall_edge + 4 && value != written)
        fail($sformatf("SCRATCH %h after a write caught by mrst_n (acknowledged %0d rclk edges after the fall), expected %h",
                       value, ack_edge - fall_edge, written));
      else if (value != 0 && value != written)
        fail($sformatf("SCRATCH %h after a write caught by mrst_n", value));
      model.scratch = value;

      // a read caught by the reset returns the reset value, or the old one if already acknowledged
      write_register(REG_SCRATCH, 32'hC3C3_0000 + 32'(k));
      fork
        regs.access(0, REG_SCRATCH, '0, readback, done);
        begin
          repeat (k) @(posedge rclk);
          #(0.2 + real'($urandom_range(9500)) / 1000.0);
          pulse_mrst(40.0);
        end
      join
      if (done && readback != 0 && readback != 32'hC3C3_0000 + 32'(k))
        fail($sformatf("read caught by mrst_n returned %h", readback));
      wait_ready_after_reset();
      model.scratch = 0;
      check_registers();
      shift_rclk();
    end

    // rrst_n alone with mesh traffic, at the minimum length
    fork
      random_traffic(2000, 94, 24, 400, 0);
      begin
        int steady;
        int after_release;
        cycles(300);
        expect_register(REG_ID, ID_VALUE, "before rrst_n");
        steady = regs.ack_rise_edge - regs.request_rise_edge;
        @(posedge rclk);
        #2.5;
        pulse_rrst(60.0);
        expect_register(REG_ID, ID_VALUE, "in the first rclk cycle after rrst_n");

        // The port is held in reset until the fourth rclk edge after rrst_n rises, so the fifth is
        // the first that can take the waiting request, and the acknowledge follows it by the
        // latency just measured from the edge that took the request.
        after_release = regs.ack_rise_edge - regs.release_edges;
        if (after_release < 5 + steady)
          fail($sformatf("reg_ack rose at rclk edge %0d after rrst_n rose, %0d edges after a request in steady state, so a request was taken before the fifth edge",
                         after_release, steady));
      end
    join
    drain();
    check_registers();
  endtask

  // model-checker counterexamples

  function automatic request_t pair_op(int kind, bit [33:0] addr);
    case (kind)
      0: return make(OP_LOAD, addr);
      1: return make(OP_STORE, addr, {$urandom, $urandom});
      2: return load_full(addr, 1, 1);
      3: return load_full(addr, 0, 0);
      4: return make(OP_STORE_EMPTY, addr, {$urandom, $urandom});
      5: return make(OP_FETCH_ADD, addr, 64'd1);
      6: return priv_write(addr, {$urandom, $urandom}, {2'b00, 1'($urandom)});
      7: return make(OP_TAG_READ, addr);
      default: return load_full(addr, 1, 0);
    endcase
  endfunction

  // Operations meeting on one word of a line whose tags are cached or not, with its fill
  // outstanding, as in the counterexamples of the protocol models (stale fill tags, waiter
  // bit lost to the fill, fetch-add or store over a chain head, re-decision overtaken)
  task automatic test_murphi();
    int index = 0;
    setup_pool(64);
    for (int cached = 0; cached < 2; cached++) begin
      for (int a = 0; a < 9; a++) begin
        for (int b = 0; b < 9; b++) begin
          bit [30:0] line;
          bit [33:0] word;
          line = line_in(100 + cached, index);
          word = word_in(line, index % 8);
          index++;
          if (cached != 0) begin
            send(priv_write(word, {$urandom, $urandom}, {2'b00, 1'(index % 2)}));
            drain();
            evict_tracker();
          end
          send(pair_op(a, word));
          send(pair_op(b, word));
          send(make(OP_STORE, word_in(line, (index + 3) % 8), 64'(index)));
          if (a == 2 || a == 8) begin
            settle();
          end else begin
            send(make(OP_LOAD, word));
            drain();
          end
          if (index % 4 == 0) quiet(60);
          send(make(OP_TAG_READ, word));
          send(make(OP_LOAD, word_in(line, (index + 3) % 8)));
          drain();
          release_waiters(word);
        end
      end
    end

    // a parked re-decision and a later operation on another line of the same set
    for (int i = 0; i < 16; i++) begin
      bit [30:0] line;
      line = line_in(102, i);
      send(load_full(word_in(line, 1), 1, 0));
      send(make(OP_STORE_EMPTY, word_in(line, 1), 64'(i)));
      send(make(OP_FETCH_ADD, word_in(line_in(102, 256 + i), 1), 64'd1));
      settle();
      send(make(OP_LOAD, word_in(line, 1)));
      drain();
      release_waiters(word_in(line, 1));
    end
    settle();
    check_registers();
  endtask


  // recovery from poison and from waiters bits left in memory

  task automatic restart();
    drain();
    #(period_ns / 3.0);
    pulse_mrst(40.0);
    wait_ready_after_reset();
    cycles(4);
  endtask

  task automatic set_latency(int cycles_to_beat);
    sched.latency = cycles_to_beat;
    sched.latency_min = cycles_to_beat;
    sched.latency_max = cycles_to_beat;
  endtask

  // SCRUB that reaches a poisoned line while its read is out, and while its parked loads drain
  task automatic scrub_while_poisoned();
    for (int i = 0; i < 4; i++) begin
      bit [30:0] line;
      int        reads_before;
      int        latency;
      line = line_in(110, i);
      latency = (i < 2) ? 200 : 60;
      set_latency(latency);
      sched.corrupt(line, bit_mask(i % 2, "data", 3 + i) ^ bit_mask(i % 2, "tag", 5));
      reads_before = sched.reads_of_line.exists(line) ? sched.reads_of_line[line] : 0;
      for (int k = 0; k < 24; k++) send(make(OP_LOAD, word_in(line, k % 8)));
      while (!sched.reads_of_line.exists(line) || sched.reads_of_line[line] == reads_before) @(posedge mclk);
      while (!mesh.idle()) @(posedge mclk);
      // the crossing takes 10 to 20 cycles, so these two land around the beat and in the drain behind it
      if (i == 2) cycles(latency - 14);
      if (i == 3) cycles(latency - 2);
      write_register(REG_SCRUB, {1'b0, line});
      // accepted after the acknowledge, so it follows the scrub although the poisoned beat is still out
      if (i < 2) send(make(OP_LOAD, word_in(line, 5)));
      drain();
      set_latency(24);
      send(make(OP_LOAD, word_in(line, 3)));
      send(make(OP_TAG_READ, word_in(line, 6)));
      drain();
    end
  endtask

  // a waiter record in a poisoned pool line, with the wake of another word queued behind it
  task automatic poisoned_pool_record();
    bit [33:0] lost_word;
    bit [33:0] other_word;
    bit [33:0] kept_word;
    bit [30:0] first_line;
    int        writes_before;
    lost_word = word_in(line_in(111, 0), 2);
    other_word = word_in(line_in(111, 1), 6);
    kept_word = word_in(line_in(111, 2), 5);
    setup_pool(16);
    first_line = model.pool_base[33:3];
    send(priv_write(lost_word, 64'd0, 3'b000));
    send(priv_write(other_word, 64'd0, 3'b000));
    send(priv_write(kept_word, 64'd0, 3'b000));
    drain();
    writes_before = sched.writes_of_line.exists(first_line) ? sched.writes_of_line[first_line] : 0;

    // records 0 to 7 in the pool's first line, 8 and 9 in its second
    for (int i = 0; i < 3; i++) begin
      send(load_full(lost_word, 1, 0));
      drain();
    end
    for (int i = 0; i < 5; i++) begin
      send(load_full(other_word, 1, 1));
      drain();
    end
    for (int i = 0; i < 2; i++) begin
      send(load_full(kept_word, 1, 0));
      drain();
    end
    check_registers();

    evict_tracker();
    quiet(100);
    if (!sched.writes_of_line.exists(first_line) || sched.writes_of_line[first_line] == writes_before)
      fail($sformatf("bench: pool line %h was not written back before its corruption", first_line));
    sched.corrupt(first_line, bit_mask(0, "data", 140) ^ bit_mask(0, "data", 141));

    send(make(OP_STORE_EMPTY, lost_word, 64'h1111));
    drain();
    model.lose_group(lost_word);
    cycles(20);
    send(make(OP_STORE_EMPTY, kept_word, 64'h2222));
    settle();
    send(make(OP_LOAD, lost_word));
    drain();
    check_registers();
  endtask

  // store-when-empty on words whose waiters bit and chain head come from memory
  task automatic stale_waiters();
    bit [33:0] other_word;
    other_word = word_in(line_in(112, 100), 4);
    // away from the pool line that the poisoned-record case left corrupt in memory
    setup_pool(16);
    write_register(REG_POOL_BASE_LO, 32'h0000_1000);
    for (int i = 0; i < 5; i++) begin
      bit [30:0]  line;
      bit [33:0]  word;
      bit [511:0] data;
      bit [31:0]  tags;
      int         w;
      line = line_in(112, i);
      w = 2 + i;
      word = word_in(line, w);
      for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
      tags = {8{4'b0001}};
      tags[4*w +: 4] = 4'b1000;
      // no pool, a free record, a head beyond the pool, then a free record and a head beyond the
      // pool while another word's chain holds records 0 to 2
      data[64*w +: 8] = (i == 2 || i == 4) ? 8'd200 : 8'(1 + i);
      if (i == 0) write_register(REG_POOL_SIZE, 32'd0);
      if (i == 1) write_register(REG_POOL_SIZE, 32'd16);
      if (i == 3) begin
        send(priv_write(other_word, 64'd0, 3'b000));
        drain();
        for (int k = 0; k < 3; k++) send(load_full(other_word, 1, 0));
        drain();
      end
      sched.preload(line, data, tags);
      send(make(OP_STORE_EMPTY, word, 64'hABC0 + 64'(i)));
      send(make(OP_LOAD, word));
      send(make(OP_TAG_READ, word));
      settle();
    end

    // a waiting load on such a word starts a chain of its own, and only it is woken
    begin
      bit [30:0]  line;
      bit [33:0]  word;
      bit [511:0] data;
      line = line_in(112, 8);
      word = word_in(line, 1);
      for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
      data[64 +: 8] = 8'd12;
      sched.preload(line, data, {{6{4'b0001}}, 4'b1000, 4'b0001});
      send(load_full(word, 1, 0));
      drain();
      send(make(OP_STORE_EMPTY, word, 64'h5A5A));
      settle();
      send(make(OP_TAG_READ, word));
      drain();
    end
    release_waiters(other_word);
    check_registers();
  endtask

  // SCRUBs written one after another while the tracker is full and its reads are held: the first
  // takes the last entry, and the others hit lines whose fills are still out
  task automatic scrub_behind_scrub();
    bit [30:0] scrubbed[4];
    sched.hold_commands = 1;
    for (int k = 0; k < 31; k++) send(make(OP_LOAD, word_in(line_in(113, k), k % 8)));
    cycles(60);
    for (int i = 0; i < 4; i++) begin
      scrubbed[i] = (i == 0) ? line_in(113, 200) : line_in(113, i - 1);
      write_register(REG_SCRUB, {1'b0, scrubbed[i]});
    end
    cycles(20);
    sched.hold_commands = 0;
    drain();
    for (int i = 0; i < 4; i++) send(make(OP_LOAD, word_in(scrubbed[i], 1)));
    drain();
  endtask

  // Data actions parked on a line whose tags are cached, in the entries that only a nearly full
  // tracker reaches, are answered with poison when the line's read brings an uncorrectable error.
  // The line's first load takes entry 0 and leaves its tags cached. Held reads take the entries
  // after it, the idle line is evicted once few entries are free, and one more load takes entry 0,
  // so the line comes back in the lowest entry that is still free.
  task automatic poison_in_late_entries();
    for (int i = 0; i < 4; i++) begin
      bit [30:0] line;
      line = line_in(114, i);
      restart();
      send(make(OP_LOAD, word_in(line, 0)));
      drain();
      sched.hold_commands = 1;
      for (int k = 0; k < 37 + i; k++) send(make(OP_LOAD, word_in(line_in(114, 520 + 64 * i + k), k % 8)));
      cycles(150);
      send(make(OP_LOAD, word_in(line_in(114, 520 + 64 * i + 50), 1)));
      cycles(20);
      sched.corrupt(line, bit_mask(i % 2, "data", 20 + i) ^ bit_mask(i % 2, "check", i));
      send(make(OP_LOAD, word_in(line, 1)));
      send(make(OP_STORE, word_in(line, 2), 64'h77));
      send(make(OP_FETCH_ADD, word_in(line, 3), 64'd1));
      send(make(OP_LOAD, word_in(line, 4)));
      cycles(20);
      sched.hold_commands = 0;
      drain();
    end
  endtask

  // SCRUBs of lines that the tracker does not hold, while held reads take every entry that the
  // mesh may claim: the first takes the last entry, and the others must wait until reads return
  // and entries are freed. Each line reads as zero after its acknowledge.
  task automatic scrub_on_full_tracker();
    bit [30:0] scrubbed[3];
    restart();
    sched.hold_commands = 1;
    // more loads than the mesh may claim
    for (int k = 0; k < 46; k++) send(make(OP_LOAD, word_in(line_in(115, k), k % 8)));
    cycles(100);
    foreach (scrubbed[i]) scrubbed[i] = line_in(115, 200 + i);
    fork
      foreach (scrubbed[i]) write_register(REG_SCRUB, {1'b0, scrubbed[i]});
      begin
        cycles(400);
        sched.hold_commands = 0;
      end
    join
    drain();
    foreach (scrubbed[i])
      for (int w = 0; w < 8; w += 3) send(make(OP_LOAD, word_in(scrubbed[i], w)));
    drain();
  endtask

  // SCRUB of a line whose words have waiting loads, with the line resident, with only its tags cached,
  // and with neither: each waiting load is answered once, with retry, and its record is freed
  task automatic scrub_waiters();
    // away from the pool line that the poisoned-record case left corrupt in memory
    setup_pool(16);
    write_register(REG_POOL_BASE_LO, 32'h0000_2000);
    for (int i = 0; i < 3; i++) begin
      bit [30:0] line;
      bit [33:0] words[2];
      bit [31:0] free_before;
      line = line_in(116, i);
      words[0] = word_in(line, 1 + i);
      words[1] = word_in(line, 6);
      foreach (words[k]) send(priv_write(words[k], 64'd0, 3'b000));
      drain();
      read_register(REG_POOL_FREE, free_before);
      for (int k = 0; k < 5; k++) send(load_full(words[k % 2], 1, 1'(k == 2)));
      drain();
      check_registers();
      if (i > 0) evict_tracker();
      // lines of the same tag-cache set take every way
      if (i == 2) begin
        for (int k = 1; k <= 8; k++) send(make(OP_LOAD, word_in(line_in(116, 256 * k + i), k % 8)));
        drain();
      end
      write_register(REG_SCRUB, {1'b0, line});
      drain(2000);
      expect_register(REG_POOL_FREE, free_before, "after SCRUB of a line with waiting loads");
      foreach (words[k]) send(make(OP_TAG_READ, words[k]));
      send(load_full(words[0], 0, 0));
      drain();
    end
    check_registers();
  endtask

  // SCRUB of a line with waiting loads while loads bounce in a forwarding loop and a wake of another
  // word reissues its loads, so that forwards queue up in the walker in the middle of the cancels
  task automatic scrub_under_events(int rounds);
    bit [33:0] loop_words[2];
    setup_pool(32);
    write_register(REG_POOL_BASE_LO, 32'h0000_3000);
    write_register(REG_HOP_LIMIT, 32'd15);
    loop_words[0] = word_in(line_in(117, 0), 1);
    loop_words[1] = word_in(line_in(117, 1), 2);
    send(priv_write(loop_words[0], {30'b0, loop_words[1]}, 3'b010));
    send(priv_write(loop_words[1], {30'b0, loop_words[0]}, 3'b010));
    drain();
    for (int i = 0; i < rounds; i++) begin
      bit [30:0] line;
      bit [33:0] words[2];
      bit [33:0] woken;
      bit [31:0] free_before;
      line = line_in(118, i);
      words[0] = word_in(line, i % 8);
      words[1] = word_in(line, (i + 3) % 8);
      woken = word_in(line_in(118, 100 + i), 4);
      foreach (words[k]) send(priv_write(words[k], 64'd0, 3'b000));
      send(priv_write(woken, 64'd0, 3'b000));
      drain();
      read_register(REG_POOL_FREE, free_before);
      for (int k = 0; k < 6; k++) send(load_full(words[k % 2], 1, 1'(k == 3)));
      for (int k = 0; k < 6; k++) send(load_full(woken, 1, 0));
      drain();
      fork
        for (int k = 0; k < 24; k++) send(make(OP_LOAD, loop_words[k % 2]));
        begin
          cycles(i % 4);
          send(make(OP_STORE_EMPTY, woken, 64'h600D + 64'(i)));
        end
        begin
          cycles(2 * i);
          write_register(REG_SCRUB, {1'b0, line});
        end
      join
      drain(5000);
      settle();
      expect_register(REG_POOL_FREE, free_before, "after SCRUB of a line with waiting loads under forwards");
      foreach (words[k]) send(make(OP_TAG_READ, words[k]));
      send(load_full(words[0], 0, 0));
      send(make(OP_LOAD, woken));
      drain();
    end
    write_register(REG_HOP_LIMIT, 32'd8);
    check_registers();
  endtask

  task automatic test_recovery();
    scrub_while_poisoned();
    restart();
    poisoned_pool_record();
    restart();
    scrub_behind_scrub();
    poison_in_late_entries();
    scrub_on_full_tracker();
    restart();
    stale_waiters();
    restart();
    scrub_waiters();
    restart();
    scrub_under_events(16);
  endtask

  // Loads wait on a word whose line is written back and read again with an uncorrectable error in the
  // word's codeword. Each should be answered once, with poison, and its record freed. The chain head
  // is in the bad codeword, so the block cannot find the chain, and the run is a listed miss.
  task automatic poisoned_waiters();
    bit [30:0] line;
    bit [33:0] word;
    bit [31:0] free_before;
    int        writes_before;
    line = line_in(119, 0);
    word = word_in(line, 2);
    setup_pool(16);
    send(priv_write(word, 64'd0, 3'b000));
    drain();
    read_register(REG_POOL_FREE, free_before);
    writes_before = sched.writes_of_line.exists(line) ? sched.writes_of_line[line] : 0;
    for (int k = 0; k < 4; k++) send(load_full(word, 1, 1'(k == 1)));
    drain();
    check_registers();
    evict_tracker();
    if (!sched.writes_of_line.exists(line) || sched.writes_of_line[line] == writes_before)
      fail($sformatf("bench: line %h was not written back before its corruption", line));
    sched.corrupt(line, bit_mask(0, "data", 130) ^ bit_mask(0, "data", 131));
    send(make(OP_LOAD, word_in(line, 5)));
    drain();
    model.answer_waiters(line, ST_POISON);
    drain(2000);
    expect_register(REG_POOL_FREE, free_before, "after the line of a word with waiting loads was poisoned");
  endtask

  // bursts of parked operations against the chain walker's queues and the retry queue

  longint ready_low_since;

  always @(posedge mclk) begin
    if (!mrst_n || mreq_ready) ready_low_since = cycle;
  end

  function automatic int woken_unanswered();
    int n = 0;
    foreach (model.pending[t]) if (model.pending[t].woken) n++;
    return n;
  endfunction

  function automatic int answered_of(bit [21:0] threads[$]);
    int n = 0;
    foreach (threads[i]) if (model.latency.exists(threads[i]) && !model.pending.exists(threads[i])) n++;
    return n;
  endfunction

  function automatic bit [511:0] random_line_data();
    bit [511:0] data;
    for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
    return data;
  endfunction

  // word 0 holds the given tag, the other words are full
  task automatic preload_word0(bit [30:0] line, bit [63:0] word0, bit [3:0] tag);
    bit [511:0] data;
    bit [31:0]  tags;
    data = random_line_data();
    data[63:0] = word0;
    tags = {{7{4'b0001}}, tag};
    sched.preload(line, data, tags);
  endtask

  // A block that has stopped leaves nothing to drain, so the run ends here with its counts.
  task automatic end_stuck(string what);
    fail($sformatf("%s: %0d requests not yet accepted, %0d accepted in the run, %0d answered, %0d unanswered, %0d woken loads unanswered, mreq_ready low since cycle %0d",
                   what, mesh.queue.size() + int'(mesh.driving), model.accepted_count, model.answered_count,
                   model.unanswered(), woken_unanswered(), ready_low_since));
    $display("accepted %0d answered %0d waiting %0d reads %0d writes %0d errors %0d", model.accepted_count,
             model.answered_count, model.waiting_count(), sched.read_beats, sched.write_beats, error_count);
    $display("BENCH FAIL");
    $finish;
  endtask

  // every request sent is answered, woken loads included
  task automatic await_answers(int limit, string what);
    int n = 0;
    while (!mesh.idle() || model.unanswered() != 0 || woken_unanswered() != 0) begin
      @(posedge mclk);
      n++;
      if (n > limit) end_stuck($sformatf("%s: no answer for %0d cycles", what, limit));
    end
  endtask

  function automatic void accept_span(bit [21:0] threads[$], output longint first, output longint last);
    first = 64'h7FFF_FFFF_FFFF_FFFF;
    last = 0;
    foreach (threads[i]) begin
      if (!model.pending.exists(threads[i])) continue;
      if (model.pending[threads[i]].accept_cycle < first) first = model.pending[threads[i]].accept_cycle;
      if (model.pending[threads[i]].accept_cycle > last) last = model.pending[threads[i]].accept_cycle;
    end
  endfunction

  // 32 waiting loads, one a cycle, on word 0 of lines whose tags are not cached, then a store-when-empty
  // on each word. The fills return one a cycle and each brings an append event to the chain walker.
  task automatic walker_wait_burst(int count);
    bit [33:0] words[$];
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    longint    first;
    longint    last;
    set_latency(24);
    setup_pool(64);
    for (int i = 0; i < count; i++) begin
      words.push_back(word_in(line_in(120, i), 0));
      preload_word0(line_in(120, i), 64'h0, 4'b0000);
    end

    foreach (words[i]) loads.push_back(issue(load_full(words[i], 1, 0)));
    await_answers(2000, "waiting loads");
    quiet(100);
    accept_span(loads, first, last);
    $display("walker_wait_burst: %0d waiting loads accepted in cycles %0d to %0d, %0d waiting, %0d answered",
             loads.size(), first, last, model.waiting_count(), answered_of(loads));
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));

    foreach (words[i]) stores.push_back(issue(make(OP_STORE_EMPTY, words[i], 64'hA0A0_0000 + 64'(i))));
    await_answers(4000, "stores and woken loads");
    settle();
    $display("walker_wait_burst: %0d stores answered of %0d, %0d woken loads answered of %0d",
             answered_of(stores), stores.size(), answered_of(loads), loads.size());
    check_registers();
  endtask

  // 32 loads, one a cycle, on word 0 of lines that the block does not hold, each word forwarding to
  // another line; the fills return one a cycle and each brings a forward event
  task automatic walker_forward_burst(int count);
    bit [21:0] loads[$];
    set_latency(24);
    for (int i = 0; i < count; i++)
      preload_word0(line_in(122, i), {30'b0, word_in(line_in(123, i), i % 8)}, 4'b0010);
    for (int i = 0; i < count; i++) loads.push_back(issue(make(OP_LOAD, word_in(line_in(122, i), 0))));
    await_answers(4000, "forwarded loads");
    $display("walker_forward_burst: %0d forwarded loads answered of %0d", answered_of(loads), loads.size());
    check_registers();
  endtask

  // one waiting load on word 0 of each of 48 resident lines, then store-when-empty on those words,
  // one a cycle, each bringing a wake event
  task automatic walker_fill_burst(int count);
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] reads[$];
    set_latency(24);
    setup_pool(64);
    for (int i = 0; i < count; i++) preload_word0(line_in(121, i), 64'h0, 4'b0000);
    for (int i = 0; i < count; i++) reads.push_back(issue(make(OP_PRIV_READ, word_in(line_in(121, i), 1))));
    await_answers(2000, "privileged reads");
    for (int i = 0; i < count; i++) loads.push_back(issue(load_full(word_in(line_in(121, i), 0), 1, 0)));
    await_answers(2000, "waiting loads");
    quiet(100);
    $display("walker_fill_burst: %0d lines made resident, %0d loads waiting", answered_of(reads),
             model.waiting_count());
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));

    for (int i = 0; i < count; i++)
      stores.push_back(issue(make(OP_STORE_EMPTY, word_in(line_in(121, i), 0), 64'hC0C0_0000 + 64'(i))));
    await_answers(4000, "stores and woken loads");
    settle();
    $display("walker_fill_burst: %0d stores answered of %0d, %0d woken loads answered of %0d",
             answered_of(stores), stores.size(), answered_of(loads), loads.size());
    check_registers();
  endtask

  // 40 resident lines, then on each a waiting load and a store-when-empty of word 0, back to back
  task automatic wake_pairs(int count);
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] reads[$];
    set_latency(24);
    setup_pool(64);
    for (int i = 0; i < count; i++) preload_word0(line_in(124, i), 64'h0, 4'b0000);
    for (int i = 0; i < count; i++) reads.push_back(issue(make(OP_PRIV_READ, word_in(line_in(124, i), 1))));
    await_answers(2000, "privileged reads");
    $display("wake_pairs: %0d lines made resident", answered_of(reads));

    for (int i = 0; i < count; i++) begin
      loads.push_back(issue(load_full(word_in(line_in(124, i), 0), 1, 0)));
      stores.push_back(issue(make(OP_STORE_EMPTY, word_in(line_in(124, i), 0), 64'hB0B0_0000 + 64'(i))));
    end
    await_answers(5000, "waiting loads and stores");
    settle();
    $display("wake_pairs: %0d stores answered of %0d, %0d woken loads answered of %0d",
             answered_of(stores), stores.size(), answered_of(loads), loads.size());
    check_registers();
  endtask

  // SCRUB of one line written again on every acknowledge while the line's read is held back, with
  // loads forwarded into the line from lines of the same tag-cache set
  task automatic scrub_retry_room(int hold_cycles, int holds);
    bit [30:0] scrubbed;
    bit [33:0] forwards[$];
    bit [21:0] loads[$];
    bit        holding;
    int        scrubs;
    scrubbed = line_in(125, 0);
    set_latency(60);
    setup_pool(1);
    // the interface lets a SCRUB wait for its acknowledge while the block is busy
    regs.ack_timeout = 4000;

    // The scrubbed line starts as zero words with zero tags, so a load that reaches it reads the same
    // on either side of each scrub.
    sched.preload(scrubbed, '0, '0);
    for (int k = 1; k < 12; k++) begin
      for (int w = 0; w < 8; w += 2) begin
        forwards.push_back(word_in(line_in(125, 256 * k), w));
        send(priv_write(forwards[$], {30'b0, word_in(scrubbed, (k + w) % 8)}, 3'b010));
      end
    end
    await_answers(2000, "forwarding words");

    holding = 1;
    scrubs = 0;
    fork
      begin
        for (int i = 0; i < holds; i++) begin
          if (i != 0) cycles(12);
          sched.hold_commands = 1;
          cycles(hold_cycles);
          sched.hold_commands = 0;
        end
        holding = 0;
      end
      while (holding) begin
        stream_wait();
        loads.push_back(issue(make(OP_LOAD, forwards[$urandom_range(forwards.size() - 1)])));
      end
      while (holding) begin
        write_register(REG_SCRUB, {1'b0, scrubbed});
        scrubs++;
      end
    join
    await_answers(4000, "forwarded loads");
    $display("scrub_retry_room: %0d SCRUB writes acknowledged, %0d forwarded loads answered of %0d",
             scrubs, answered_of(loads), loads.size());
    for (int w = 0; w < 8; w++) send(make(OP_TAG_READ, word_in(scrubbed, w)));
    await_answers(2000, "tag reads");
    check_registers();
  endtask

  // a request taken at the mesh port, with its thread
  task automatic issue_taken(request_t r, output bit [21:0] thread);
    longint accepted_before;
    accepted_before = mesh.accepted;
    thread = issue(r);
    while (mesh.accepted == accepted_before) @(negedge mclk);
  endtask

  // response stalls of 1 to 40 cycles, until stopped
  bit stall_responses;

  task automatic response_stalls();
    while (stall_responses) begin
      mesh.hold_responses = 1;
      cycles(1 + $urandom_range(39));
      mesh.hold_responses = 0;
      cycles(1 + $urandom_range(39));
    end
    mesh.hold_responses = 0;
  endtask

  // Operations on resident lines in bursts at full rate, with short gaps and accesses to cold lines
  // among them, so that dispatches, releases and fills meet in the data pipe and the line buffer.
  bit [30:0] busy_lines[$];
  int        cold_percent = 0;

  task automatic busy_traffic(int region);
    while (!stop_traffic) begin
      int burst;
      burst = 6 + $urandom_range(10);
      for (int n = 0; n < burst && !stop_traffic; n++) begin
        request_t r;
        bit [33:0] a;
        if ($urandom_range(99) < cold_percent) begin
          a = word_in(line_in(region + 1, $urandom_range(3999)), $urandom_range(7));
          r = ($urandom_range(1) == 0) ? make(OP_LOAD, a) : make(OP_STORE, a, {$urandom, $urandom});
        end else begin
          a = word_in(busy_lines[$urandom_range(busy_lines.size() - 1)], $urandom_range(7));
          case ($urandom_range(3))
            0: r = make(OP_LOAD, a);
            1: r = make(OP_STORE, a, {$urandom, $urandom});
            2: r = make(OP_FETCH_ADD, a, 64'($urandom_range(100)));
            default: r = make(OP_PRIV_READ, a);
          endcase
        end
        stream_wait();
        send(r);
      end
      while (mesh.queue.size() != 0) @(negedge mclk);
      repeat (1 + $urandom_range(3)) @(negedge mclk);
    end
  endtask

  // SCRUBs of lines that the block does not hold, each with loads waiting on word 7, written one
  // after another while operations on other lines keep the data pipe's dispatch queue full and the
  // response port stalls. Each line's cancels and scrub wait for its read, and the cancels' data
  // actions leave the retry queue while the data pipe is short of room. Loads and tag reads of
  // every word accepted after each acknowledge must see eight zero words with zero tags, and so must
  // the line's next write beat. The race is narrow, so the run makes many rounds.
  int scrub_batches = 30;
  int scrub_rounds = 96;
  int scrubs_done;
  int scrub_reads_after;

  task automatic scrub_batch(int batch);
    bit [30:0] scrubbed[$];
    int        reads_before[$];
    int        writes_before[$];

    // two loads wait on word 7 of each line
    for (int i = 0; i < scrub_rounds; i++) begin
      bit [30:0] line;
      line = line_in(130, 256 * batch + 16 + i);
      scrubbed.push_back(line);
      send(priv_write(word_in(line, 7), 64'd0, 3'b000));
    end
    drain();
    foreach (scrubbed[i]) writes_before.push_back(sched.writes_of_line.exists(scrubbed[i]) ?
                                                  sched.writes_of_line[scrubbed[i]] : 0);
    for (int k = 0; k < 2; k++) foreach (scrubbed[i]) send(load_full(word_in(scrubbed[i], 7), 1, 0));
    drain();

    // The lines' tags leave with six more lines in each tag-cache set. Their data leaves with loads
    // that take every tracker entry while commands are held, since idle entries of high number can
    // outlive a long stream of misses.
    for (int k = 0; k < 6; k++)
      foreach (scrubbed[i]) begin
        stream_wait();
        send(make(OP_LOAD, word_in(line_in(131, 256 * (6 * batch + k) + 16 + i), k)));
      end
    drain();
    for (int round = 0; round < 2; round++) begin
      sched.hold_commands = 1;
      for (int k = 0; k < 60; k++) send(make(OP_LOAD, word_in(line_in(129, 4096 * batch + 64 * round + k), k % 8)));
      cycles(150);
      sched.hold_commands = 0;
      drain();
    end
    quiet(100);
    foreach (scrubbed[i]) begin
      if (!sched.writes_of_line.exists(scrubbed[i]) || sched.writes_of_line[scrubbed[i]] == writes_before[i])
        fail($sformatf("bench: line %h was not written back before its SCRUB", scrubbed[i]));
      reads_before.push_back(sched.reads_of_line.exists(scrubbed[i]) ? sched.reads_of_line[scrubbed[i]] : 0);
    end

    stop_traffic = 0;
    stall_responses = 1;
    fork
      busy_traffic(133);
      response_stalls();
    join_none
    foreach (scrubbed[i]) begin
      cold_percent = 4 + $urandom_range(10);
      cycles($urandom_range(20));
      write_register(REG_SCRUB, {1'b0, scrubbed[i]});
      scrubs_done++;
      for (int w = 0; w < 8; w++) begin
        send(make(OP_LOAD, word_in(scrubbed[i], w)));
        send(make(OP_TAG_READ, word_in(scrubbed[i], w)));
        scrub_reads_after += 2;
      end
    end
    cycles(200);
    stop_traffic = 1;
    stall_responses = 0;
    drain(5000);
    quiet(100);
    foreach (scrubbed[i])
      if (!sched.reads_of_line.exists(scrubbed[i]) || sched.reads_of_line[scrubbed[i]] == reads_before[i])
        fail($sformatf("bench: the SCRUB of line %h issued no read, so the block still held the line", scrubbed[i]));
  endtask

  task automatic scrub_order();
    setup_pool(256);
    write_register(REG_POOL_BASE_LO, 32'h0000_4000);
    for (int j = 0; j < 12; j++) busy_lines.push_back(line_in(132, j));
    foreach (busy_lines[j]) send(make(OP_LOAD, word_in(busy_lines[j], 0)));
    drain();
    for (int batch = 0; batch < scrub_batches; batch++) begin
      scrub_batch(batch);
      $display("scrub_order: batch %0d done, %0d SCRUBs of lines with 2 waiting loads each, %0d loads and tag reads after their acknowledges",
               batch, scrubs_done, scrub_reads_after);
    end
    check_registers();
  endtask

  // Once the walk of a chain has met a pool line with an uncorrectable error, the records in that
  // line must not be taken again. POOL_SIZE 8 puts every record in one line, so a waiting load
  // accepted after that is answered with pool full.
  task automatic bad_pool_line();
    bit [33:0] first_words[4];
    bit [33:0] later_words[4];
    bit [21:0] later_loads[4];
    bit [30:0] pool_line;
    bit [31:0] free_after_loss;
    int        writes_before;
    int        answered_ok;
    int        answered_full;

    setup_pool(8);
    pool_line = model.pool_base[33:3];
    for (int i = 0; i < 4; i++) begin
      first_words[i] = word_in(line_in(134, i), 1 + i);
      later_words[i] = word_in(line_in(134, 8 + i), 2 + i);
      send(priv_write(first_words[i], 64'd0, 3'b000));
      send(priv_write(later_words[i], 64'd0, 3'b000));
    end
    drain();
    writes_before = sched.writes_of_line.exists(pool_line) ? sched.writes_of_line[pool_line] : 0;

    for (int i = 0; i < 4; i++) begin
      send(load_full(first_words[i], 1, 0));
      cycles(6);
    end
    drain();
    check_registers();

    // the pool line is written back and dropped, and memory's copy goes bad in codeword 1
    for (int k = 0; k < 2560; k++) begin
      stream_wait();
      send(make(OP_LOAD, word_in(line_in(135, k), k % 8)));
    end
    drain();
    quiet(100);
    if (!sched.writes_of_line.exists(pool_line) || sched.writes_of_line[pool_line] == writes_before)
      fail($sformatf("bench: pool line %h was not written back before its corruption", pool_line));
    sched.corrupt(pool_line, bit_mask(1, "data", 60) ^ bit_mask(1, "data", 61));

    // the walks of these four chains meet the bad line, and their loads are lost
    for (int i = 0; i < 4; i++) send(make(OP_STORE_EMPTY, first_words[i], 64'hA000 + 64'(i)));
    drain();
    quiet(200);
    for (int i = 0; i < 4; i++) model.lose_group(first_words[i]);
    read_register(REG_POOL_FREE, free_after_loss);
    check_registers();
    if (!model.poisoned_at.exists(pool_line))
      fail($sformatf("bench: pool line %h was not read back with its error", pool_line));

    // every record is in the bad line
    model.pool_lost = 1;
    for (int i = 0; i < 4; i++) begin
      issue_taken(load_full(later_words[i], 1, 0), later_loads[i]);
      cycles(5);
    end
    for (int i = 0; i < 4; i++) send(make(OP_STORE_EMPTY, later_words[i], 64'hB000 + 64'(i)));
    drain(3000);
    quiet(200);
    check_registers();

    answered_ok = 0;
    answered_full = 0;
    foreach (later_loads[i]) begin
      if (!model.answer_of.exists(later_loads[i])) continue;
      if (model.answer_of[later_loads[i]].status == ST_OK) answered_ok++;
      if (model.answer_of[later_loads[i]].status == ST_POOL_FULL) answered_full++;
    end
    $display("bad_pool_line: POOL_FREE %0d after 4 records were lost; 4 waiting loads accepted after that: %0d answered pool full, %0d ok, %0d unanswered",
             free_after_loss, answered_full, answered_ok, 4 - answered_full - answered_ok);
  endtask

  // Refusals and tag reads on a line whose tags are cached and whose fill brings an uncorrectable
  // error, accepted after an operation on the line that is answered with poison, are answered with
  // poison as well. Each round takes its threads in the order in which the mesh port accepted them.
  int poison_checked;
  int poison_rounds;

  task automatic poison_order_check(string what, bit [21:0] threads[$]);
    int first_poison;
    poison_rounds++;
    first_poison = -1;
    foreach (threads[i]) begin
      if (!model.answer_of.exists(threads[i])) begin
        fail($sformatf("%s: operation %0d of the round (thread %h) was not answered", what, i, threads[i]));
        continue;
      end
      if (first_poison < 0) begin
        if (model.answer_of[threads[i]].status == ST_POISON) first_poison = i;
        continue;
      end
      poison_checked++;
      if (model.answer_of[threads[i]].status != ST_POISON)
        fail($sformatf("%s: operation %0d (thread %h), accepted after operation %0d was answered with poison, is answered status %0d data %h, expected poison",
                       what, i, threads[i], first_poison, model.answer_of[threads[i]].status,
                       model.answer_of[threads[i]].data));
    end
    if (first_poison != 0)
      fail($sformatf("%s: the first operation of the round is not answered with poison (first poison answer: %0d)",
                     what, first_poison));
  endtask

  task automatic poison_order();
    int        gaps[4] = '{0, 2, 9, 30};
    bit [30:0] lines[12];
    int        reads_before[12];
    int        not_read;

    set_latency(40);
    for (int i = 0; i < 12; i++) begin
      bit [511:0] data;
      bit [31:0]  tags;
      lines[i] = line_in(136, 240 + i);
      for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
      // word 2 empty, the others full
      tags = {8{4'b0001}};
      tags[8 +: 4] = 4'b0000;
      sched.preload(lines[i], data, tags);
      send(make(OP_PRIV_READ, word_in(lines[i], 0)));
    end
    drain();

    // 300 lines of other tag-cache sets take the line buffer, so the tags stay and the data goes
    for (int k = 0; k < 300; k++) begin
      stream_wait();
      send(make(OP_LOAD, word_in(line_in(137, 256 * (k / 150) + (k % 150)), k % 8)));
    end
    drain();
    quiet(100);
    foreach (lines[i]) begin
      reads_before[i] = sched.reads_of_line[lines[i]];
      sched.corrupt(lines[i], bit_mask(0, "data", 10 + i) ^ bit_mask(0, "data", 100 + i));
    end

    for (int i = 0; i < 12; i++) begin
      bit [21:0] threads[$];
      bit [21:0] t;
      string     what;
      threads.delete();
      case (i / 4)
        // a store-when-empty that fills word 2, then a tag read of that word
        0: begin
          what = $sformatf("line %h: tag read %0d cycles after a store-when-empty on the word", lines[i], gaps[i % 4]);
          issue_taken(make(OP_STORE_EMPTY, word_in(lines[i], 2), 64'h5E00 + 64'(i)), t);
          threads.push_back(t);
          cycles(gaps[i % 4]);
          issue_taken(make(OP_TAG_READ, word_in(lines[i], 2)), t);
          threads.push_back(t);
        end
        // a load that waits for the fill, then a tag read and a refused store-when-empty
        1: begin
          what = $sformatf("line %h: tag read and store-when-empty on a full word %0d cycles after a load",
                           lines[i], 2 + gaps[i % 4]);
          issue_taken(make(OP_LOAD, word_in(lines[i], 5)), t);
          threads.push_back(t);
          cycles(2 + gaps[i % 4]);
          issue_taken(make(OP_TAG_READ, word_in(lines[i], 2)), t);
          threads.push_back(t);
          issue_taken(make(OP_STORE_EMPTY, word_in(lines[i], 3), 64'h5E00 + 64'(i)), t);
          threads.push_back(t);
        end
        // a privileged write that sets the trap bit, then a fetch-add on that word
        default: begin
          what = $sformatf("line %h: fetch-add %0d cycles after a privileged write that sets the trap bit",
                           lines[i], gaps[i % 4]);
          issue_taken(priv_write(word_in(lines[i], 4), 64'h7E00 + 64'(i), 3'b101), t);
          threads.push_back(t);
          cycles(gaps[i % 4]);
          issue_taken(make(OP_FETCH_ADD, word_in(lines[i], 4), 64'd1), t);
          threads.push_back(t);
        end
      endcase
      drain();
      poison_order_check(what, threads);
      if (sched.reads_of_line[lines[i]] == reads_before[i]) not_read++;
    end

    $display("poison_order: %0d rounds, %0d operations after a poison answer checked", poison_rounds, poison_checked);
    if (not_read != 0)
      fail($sformatf("bench: %0d of 12 lines were still held, so no fill brought their error", not_read));
    set_latency(24);
  endtask

  // Loads with the wait flag on 28 words that forward to empty words of lines neither held nor cached,
  // in two groups. The forwarded loads park on the reads of their target lines, which the scheduler
  // returns together, one beat a cycle, while eight waiting loads on resident words bring appends.
  // It was written against a walker hold that let a forward parked in one hold escape the next.
  task automatic walker_forward_hold(int group_size, int resident_count);
    bit [33:0] sources[$];
    bit [33:0] targets[$];
    bit [33:0] resident[$];
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] reads[$];
    set_latency(40);
    setup_pool(64);
    for (int j = 0; j < resident_count; j++) begin
      resident.push_back(word_in(line_in(107, j), 0));
      preload_word0(line_in(107, j), 64'h0, 4'b0000);
    end
    for (int i = 0; i < 2 * group_size; i++) begin
      sources.push_back(word_in(line_in(107, 256 + i), 0));
      targets.push_back(word_in(line_in(107, 512 + i), 0));
      preload_word0(line_in(107, 256 + i), {30'b0, targets[i]}, 4'b0010);
      preload_word0(line_in(107, 512 + i), 64'h0, 4'b0000);
    end

    // target reads wait at the scheduler until both groups have been reissued and parked
    sched.hold_reads = 1;
    foreach (sources[i]) sched.read_released[sources[i][33:3]] = 1;
    foreach (resident[j]) sched.read_released[resident[j][33:3]] = 1;
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < group_size; i++)
        loads.push_back(issue(load_full(sources[group * group_size + i], 1, 0)));
      await_answers(2000, "forwarded loads");
      cycles(200);
    end

    // the resident lines come in last, so that no claim of the groups evicts them
    foreach (resident[j]) reads.push_back(issue(make(OP_PRIV_READ, resident[j] + 34'd1)));
    await_answers(2000, "privileged reads");
    $display("walker_forward_hold: %0d target reads held, %0d loads waiting", sched.reads.size(),
             model.waiting_count());

    foreach (resident[j]) loads.push_back(issue(load_full(resident[j], 1, 0)));
    cycles(2);
    foreach (targets[i]) sched.read_released[targets[i][33:3]] = 1;
    await_answers(2000, "waiting loads");
    quiet(100);
    sched.hold_reads = 0;
    $display("walker_forward_hold: %0d loads waiting of %0d, %0d answered", model.waiting_count(), loads.size(),
             answered_of(loads));
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));

    foreach (targets[i]) stores.push_back(issue(make(OP_STORE_EMPTY, targets[i], 64'hD0D0_0000 + 64'(i))));
    foreach (resident[j]) stores.push_back(issue(make(OP_STORE_EMPTY, resident[j], 64'hD1D1_0000 + 64'(j))));
    await_answers(4000, "stores and woken loads");
    settle();
    $display("walker_forward_hold: %0d stores answered of %0d, %0d woken loads answered of %0d",
             answered_of(stores), stores.size(), answered_of(loads), loads.size());
    check_registers();
  endtask

  // A store-when-empty wakes 30 loads on one word. While their walk goes on, 42 loads park on the read of
  // a line neither held nor cached, with three store-when-empty on words with one waiter each among the
  // last of them, while loads of resident words keep the ingress full. The parked loads and the
  // requests in the ingress can then leave fewer than six response credits for the walk's woken loads.
  task automatic woken_credit_wait(int chain_length, int parked_count);
    bit [33:0] chained;
    bit [33:0] single[$];
    bit [33:0] spare[$];
    bit [30:0] parked_line;
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] others[$];
    set_latency(60);
    setup_pool(64);
    chained = word_in(line_in(108, 0), 0);
    parked_line = line_in(108, 100);
    for (int j = 0; j < 4; j++) preload_word0(line_in(108, j), 64'h0, 4'b0000);
    for (int j = 1; j < 4; j++) single.push_back(word_in(line_in(108, j), 0));
    for (int j = 4; j < 10; j++) spare.push_back(word_in(line_in(108, j), 2));
    for (int j = 0; j < 10; j++) others.push_back(issue(make(OP_PRIV_READ, word_in(line_in(108, j), 1))));
    await_answers(2000, "privileged reads");

    for (int i = 0; i < chain_length; i++) loads.push_back(issue(load_full(chained, 1, 0)));
    foreach (single[j]) loads.push_back(issue(load_full(single[j], 1, 0)));
    await_answers(2000, "waiting loads");
    quiet(100);
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));

    stores.push_back(issue(make(OP_STORE_EMPTY, chained, 64'hE0E0_0000)));
    for (int i = 0; i < parked_count; i++) begin
      others.push_back(issue(make(OP_LOAD, word_in(parked_line, i % 8))));
      if (i >= parked_count - 6 && (i - parked_count) % 2 == 0)
        stores.push_back(issue(make(OP_STORE_EMPTY, single[(i - parked_count + 6) / 2], 64'hE1E1_0000 + 64'(i))));
    end
    for (int k = 0; k < 20; k++) others.push_back(issue(make(OP_LOAD, spare[k % spare.size()])));
    await_answers(3000, "woken loads, parked loads and stores");
    settle();
    $display("woken_credit_wait: %0d stores answered of %0d, %0d woken loads answered of %0d, %0d other loads answered of %0d",
             answered_of(stores), stores.size(), answered_of(loads), loads.size(), answered_of(others),
             others.size());
    check_registers();
  endtask

  // A SCRUB whose cancels stop for retry-queue room part way through, with waiting loads sent to its
  // words as soon as its read command is seen. Seven SCRUBs and four loads of lines whose read beats are
  // held fill 67 of the 128 places, so the cancels that park behind the scrubbed line's own read soon
  // leave fewer than the 60 free places that the cancels need. Mesh operations must not issue before the
  // scrub, since a load appended to a word already cancelled would lose its chain head to the scrub.
  task automatic scrub_cancel_gap(int filler_scrubs, int filler_loads);
    bit [30:0] scrubbed;
    bit [30:0] held[$];
    bit [21:0] probes[$];
    bit [21:0] stores[$];
    bit [21:0] fillers[$];
    int        waiting_before;
    scrubbed = line_in(109, 0);
    set_latency(24);
    setup_pool(64);
    regs.ack_timeout = 4000;
    sched.preload(scrubbed, random_line_data(), '0);

    sched.hold_reads = 1;
    for (int k = 1; k <= filler_scrubs; k++) begin
      held.push_back(line_in(109, k));
      write_register(REG_SCRUB, {1'b0, held[$]});
    end
    held.push_back(line_in(109, 100));
    for (int i = 0; i < filler_loads; i++) fillers.push_back(issue(make(OP_LOAD, word_in(held[$], i % 8))));
    while (!mesh.idle()) @(posedge mclk);
    cycles(20);

    fork
      write_register(REG_SCRUB, {1'b0, scrubbed});
      begin
        while (!sched.reads_of_line.exists(scrubbed)) @(posedge mclk);
        for (int w = 0; w < 8; w++) probes.push_back(issue(load_full(word_in(scrubbed, w), 1, 0)));
        cycles(100);
        foreach (held[k]) sched.read_released[held[k]] = 1;
      end
    join
    sched.read_released[scrubbed] = 1;
    await_answers(3000, "loads behind the scrub");
    quiet(100);
    sched.hold_reads = 0;
    waiting_before = model.waiting_count();

    for (int w = 0; w < 8; w++) stores.push_back(issue(make(OP_STORE_EMPTY, word_in(scrubbed, w), 64'hF0F0_0000 + 64'(w))));
    await_answers(3000, "stores and woken loads");
    settle();
    $display("scrub_cancel_gap: %0d loads waiting after the SCRUB, %0d stores answered of %0d, %0d loads answered of %0d",
             waiting_before, answered_of(stores), stores.size(), answered_of(probes), probes.size());
    check_registers();
  endtask

  // the given requests answered, or the run ends with its counts
  task automatic await_threads(bit [21:0] threads[$], int limit, string what);
    int n = 0;
    forever begin
      bit open;
      open = 0;
      foreach (threads[i]) if (model.pending.exists(threads[i]) || !model.answer_of.exists(threads[i])) open = 1;
      if (!open) return;
      @(posedge mclk);
      n++;
      if (n > limit) end_stuck($sformatf("%s: no answer for %0d cycles", what, limit));
    end
  endtask

  // A SCRUB of a resident line while read beats arrive in a burst, so that the scrub's zero fill waits
  // for a cycle without a beat. Held stores to 40 other lines leave the scrubbed line the only entry that
  // may be evicted until their beats come, and eviction is wanted throughout. The other lines turn dirty
  // as they fill, so the scrubbed line, in entry 0, stays first in every class of victim. A store and
  // loads on the line, accepted after the acknowledge, must see eight zero words with zero tags and the
  // store's value, and so must the line's next write beat. Each round lets the beats go at a later
  // point of the SCRUB's register transfer.
  longint last_beat_cycle;

  always @(posedge mclk) if (srb_valid) last_beat_cycle = cycle;

  task automatic scrub_beats(int rounds);
    int under_beats = 0;
    for (int round = 0; round < rounds; round++) begin
      bit [30:0] line;
      bit [21:0] after[$];
      bit [21:0] t;
      int        delay;
      int        writes_before;
      longint    let_go;
      longint    acknowledged;
      longint    store_accepted;
      line = line_in(140, round);
      restart();
      set_latency(24);
      sched.preload(line, random_line_data(), {8{4'b0001}});
      send(make(OP_PRIV_READ, word_in(line, 0)));
      await_answers(500, "privileged read of the scrubbed line");
      writes_before = sched.writes_of_line.exists(line) ? sched.writes_of_line[line] : 0;

      sched.read_released.delete();
      sched.hold_reads = 1;
      for (int i = 0; i < 40; i++) send(make(OP_STORE, word_in(line_in(141, 64 * round + i), i % 8), {$urandom, $urandom}));
      while (!mesh.idle()) @(posedge mclk);
      cycles(10);

      // the operations go as soon as reg_ack rises, ahead of the rest of the handshake
      delay = 20 + 2 * (round % 16);
      after.delete();
      fork
        write_register(REG_SCRUB, {1'b0, line});
        begin
          cycles(delay);
          sched.hold_reads = 0;
          let_go = cycle;
        end
        begin
          @(posedge reg_ack);
          acknowledged = cycle;
          issue_taken(make(OP_STORE, word_in(line, 1), 64'h5C00_0000 + 64'(round)), t);
          store_accepted = mesh.last_accept_cycle;
          after.push_back(t);
          after.push_back(issue(make(OP_LOAD, word_in(line, 2))));
          after.push_back(issue(make(OP_LOAD, word_in(line, 1))));
          after.push_back(issue(make(OP_TAG_READ, word_in(line, 1))));
          for (int w = 0; w < 8; w++) after.push_back(issue(make(OP_LOAD, word_in(line, w))));
        end
      join
      sched.hold_reads = 0;
      await_threads(after, 2000, $sformatf("round %0d: operations on the scrubbed line %h", round, line));
      await_answers(2000, "held stores");
      $display("scrub_beats: round %0d, line %h: beats let go at cycle %0d, last beat at %0d, reg_ack at %0d, %s %0d",
               round, line, let_go, last_beat_cycle, acknowledged, "store accepted at", store_accepted);
      if (let_go < acknowledged && store_accepted < last_beat_cycle) under_beats++;
      quiet(100);
      if (!sched.writes_of_line.exists(line) || sched.writes_of_line[line] == writes_before)
        fail($sformatf("bench: round %0d: the scrubbed line %h was not written back", round, line));

      // read back from memory once the line has left the block
      evict_tracker();
      for (int w = 0; w < 8; w++) send(make(OP_LOAD, word_in(line, w)));
      send(make(OP_TAG_READ, word_in(line, 1)));
      await_answers(2000, "loads of the scrubbed line from memory");
    end
    $display("scrub_beats: %0d rounds, %0d with beats arriving from before reg_ack until after the store was accepted",
             rounds, under_beats);
  endtask

  // A waiting load on an empty word of a line that the block no longer holds, while memory holds the line
  // with an uncorrectable error. The load is answered with poison, so it takes no waiter record, and
  // POOL_FREE reads as before. Four lines have their tags cached and two have not. The pool must then
  // still give every record to new waiting loads.
  task automatic append_poison();
    bit [30:0] lines[6];
    bit [21:0] loads[6];
    bit [33:0] words[8];
    bit [31:0] free_before;
    int        reads_before[6];
    int        poisoned;

    setup_pool(8);
    write_register(REG_POOL_BASE_LO, 32'h0000_5000);
    set_latency(40);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] tags;
      lines[i] = line_in(142, 240 + i);
      tags = {8{4'b0001}};
      tags[8 +: 4] = 4'b0000;
      sched.preload(lines[i], random_line_data(), tags);
      if (i < 4) send(make(OP_PRIV_READ, word_in(lines[i], 0)));
    end
    await_answers(1000, "privileged reads");

    // 300 lines of other tag-cache sets take the line buffer, so the tags stay and the data goes
    for (int k = 0; k < 300; k++) begin
      stream_wait();
      send(make(OP_LOAD, word_in(line_in(143, 256 * (k / 150) + (k % 150)), k % 8)));
    end
    await_answers(4000, "loads of other lines");
    quiet(100);
    foreach (lines[i]) begin
      reads_before[i] = sched.reads_of_line.exists(lines[i]) ? sched.reads_of_line[lines[i]] : 0;
      sched.corrupt(lines[i], bit_mask(i % 2, "data", 30 + i) ^ bit_mask(i % 2, "data", 90 + i));
    end
    read_register(REG_POOL_FREE, free_before);
    if (free_before != 32'd8) fail($sformatf("POOL_FREE reads %0d before the waiting loads, expected 8", free_before));

    // the interface's rule 2: an operation on a poisoned line is answered with poison
    foreach (lines[i]) begin
      issue_taken(load_full(word_in(lines[i], 2), 1, 0), loads[i]);
      model.answer_waiters(lines[i], ST_POISON);
      cycles(6);
    end
    await_answers(2000, "waiting loads on lines read with an uncorrectable error");
    quiet(100);
    poisoned = 0;
    foreach (lines[i]) begin
      if (sched.reads_of_line[lines[i]] == reads_before[i])
        fail($sformatf("bench: line %h was not read again, so its error was not met", lines[i]));
      if (model.answer_of.exists(loads[i]) && model.answer_of[loads[i]].status == ST_POISON) poisoned++;
    end
    $display("append_poison: %0d of 6 waiting loads answered with poison (4 with the line's tags cached)", poisoned);
    expect_register(REG_POOL_FREE, free_before, "after waiting loads answered with poison");
    check_registers();

    // the lines are scrubbed, and all eight records go to new waiting loads
    foreach (lines[i]) write_register(REG_SCRUB, {1'b0, lines[i]});
    for (int i = 0; i < 8; i++) begin
      words[i] = word_in(line_in(144, i), 3);
      send(priv_write(words[i], 64'd0, 3'b000));
    end
    await_answers(1000, "empty words");
    foreach (words[i]) send(load_full(words[i], 1, 0));
    await_answers(1000, "new waiting loads");
    check_registers();
    foreach (words[i]) send(make(OP_STORE_EMPTY, words[i], 64'hD000 + 64'(i)));
    await_answers(2000, "stores and woken loads");
    settle();
    check_registers();
  endtask

  // Entries 0 to entry - 1 take loads whose beats are held, the given line is stored to in the next entry,
  // and more held loads bring the tracker to six entries short of full (38 of 44), where eviction is
  // wanted (fewer than seven entries free or evicting). The stored line is then the only idle entry, so
  // it is evicted, and its write command waits at the command port until sched.hold_write_until. The
  // last entry is out of reach, since the mesh may not claim the chain walker's reserve.
  localparam int TRACKER_SIZE = TRACKER_ENTRIES;
  localparam int EVICT_AT = TRACKER_SIZE - 6;

  task automatic evict_held(int entry, bit [30:0] line, int index, output bit ready);
    int waited;
    ready = 0;
    restart();
    set_latency(24);
    sched.read_released.delete();
    sched.read_released[line] = 1;
    sched.hold_reads = 1;
    sched.hold_write = 1;
    sched.hold_write_line = line;
    sched.hold_write_until = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < entry; i++) send(make(OP_LOAD, word_in(line_in(150, index + i), i % 8)));
    send(make(OP_STORE, word_in(line, 0), {$urandom, $urandom}));
    for (int i = entry + 1; i < EVICT_AT; i++) send(make(OP_LOAD, word_in(line_in(150, index + i), i % 8)));
    waited = 0;
    while (!(scmd_valid && scmd_write && scmd_addr == line)) begin
      @(posedge mclk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("bench: no write command of line %h in entry %0d within 500 cycles", line, entry));
        return;
      end
    end
    if (scmd_id != 6'(entry)) begin
      fail($sformatf("bench: line %h was evicted from entry %0d, not entry %0d", line, scmd_id, entry));
      return;
    end
    ready = 1;
  endtask

  task automatic release_held();
    sched.hold_write = 0;
    sched.hold_reads = 0;
    sched.read_released.delete();
  endtask

  // A refusal that hits a cached line whose entry is evicting, with its write command held at the port
  // for a few cycles. Nothing else contends for the tag pipe or the response port, so the interface's
  // bound of 8 cycles from acceptance to response applies.
  int refusal_worst;

  task automatic evict_refusal();
    int entries[4] = '{0, 17, 29, 41};
    int holds[3] = '{0, 6, 20};
    refusal_worst = 0;
    foreach (entries[e]) begin
      foreach (holds[h]) begin
        bit [30:0] line;
        bit [31:0] tags;
        bit [21:0] refusal;
        bit [21:0] threads[$];
        bit        ready;
        request_t  r;
        string     kind;
        int        index;
        index = 3 * e + h;
        line = line_in(146, index);
        tags = {8{4'b0001}};
        tags[16 +: 4] = 4'b0101;
        sched.preload(line, random_line_data(), tags);
        evict_held(entries[e], line, 64 * index, ready);
        if (ready) begin
          sched.hold_write_until = cycle + holds[h];
          // a store-when-empty on a full word is refused with retry, a fetch-add on a trapped word with trap
          if (index % 2 == 0) begin
            r = make(OP_STORE_EMPTY, word_in(line, 6), 64'h77);
            kind = "retry";
          end else begin
            r = make(OP_FETCH_ADD, word_in(line, 4), 64'd1);
            kind = "trap";
          end
          issue_taken(r, refusal);
          threads.delete();
          threads.push_back(refusal);
          await_threads(threads, 1000, $sformatf("refusal on the evicting line %h", line));
          if (model.latency[refusal] > refusal_worst) refusal_worst = int'(model.latency[refusal]);
          if (model.latency[refusal] > 8)
            fail($sformatf("entry %0d, write held %0d cycles: %s on line %h, evicting, left the response port %0d cycles %s",
                           entries[e], holds[h], kind, line, model.latency[refusal],
                           "after acceptance, the interface states at most 8"));
        end
        release_held();
        await_answers(2000, "held loads");
      end
    end
    $display("FIGURE evicting_refusal_latency_max_cycles %0d", refusal_worst);
  endtask

  // A refusal on a resident line with cached tags, while every event token is held by a plain load
  // parked on the read of a far line. Nothing else contends for the tag pipe or the response port, so
  // the interface's bound of 8 cycles from acceptance to response applies to both refusals. With
  // extra_count above 0, as many loads to further uncached lines follow the parked ones and find the
  // tokens out.
  localparam int FAR_READ_CYCLES = 200;
  bit [30:0] far_lines[$];
  longint    far_beat_cycle[bit [30:0]];

  // A far line's read is withheld until FAR_READ_CYCLES after its command, then goes out as any other.
  always @(posedge mclk) begin
    if (srb_valid && far_lines.size() != 0) far_beat_cycle[sched.delivering_line] = cycle;
    #0.02;
    foreach (far_lines[i])
      if (sched.read_withheld.exists(far_lines[i]) && model.last_read_command.exists(far_lines[i]) &&
          cycle >= model.last_read_command[far_lines[i]] + FAR_READ_CYCLES)
        sched.read_withheld.delete(far_lines[i]);
  end

  task automatic parked_refusal(request_t r, bit [3:0] status, string kind);
    bit [21:0] threads[$];
    bit [21:0] refusal;
    longint    accepted;
    issue_taken(r, refusal);
    accepted = mesh.last_accept_cycle;
    threads.push_back(refusal);
    await_threads(threads, 1000, $sformatf("%s on the resident line", kind));
    $display("refusal_parked_reads: refusal %s %0d cycles, accepted at cycle %0d, status %0d", kind,
             model.latency[refusal], accepted, model.answer_of[refusal].status);
    if (model.answer_of[refusal].status != status)
      fail($sformatf("%s on %h answered with status %0d, expected %0d", kind, r.addr,
                     model.answer_of[refusal].status, status));
    if (model.latency[refusal] > 8)
      fail($sformatf("%s on %h left the response port %0d cycles after acceptance while loads were parked on far reads, the interface states at most 8",
                     kind, r.addr, model.latency[refusal]));
  endtask

  task automatic refusal_parked_reads(int extra_count);
    bit [30:0] resident;
    bit [31:0] tags;
    bit [21:0] threads[$];
    bit [21:0] parked[$];
    bit [21:0] further[$];
    longint    first;
    longint    last;
    longint    accepted_before;
    longint    parked_done;
    int        far_count;
    set_latency(24);

    // words 0 to 5 empty, word 6 trapped, word 7 full; every line in its own tag-cache set
    resident = line_in(152, 0);
    tags = '0;
    tags[4*6 +: 4] = 4'b0100;
    tags[4*7 +: 4] = 4'b0001;
    sched.preload(resident, random_line_data(), tags);
    far_count = (TRACKER_ENTRIES > 16) ? 5 : 2;
    if (extra_count < 0 || far_count + extra_count > 255) begin
      fail($sformatf("bench: +extra=%0d does not fit in the tag-cache sets after the far lines", extra_count));
      return;
    end
    for (int k = 1; k <= far_count + extra_count; k++) far_lines.push_back(line_in(152, k));
    foreach (far_lines[k]) sched.read_withheld[far_lines[k]] = 1;

    // resident line
    threads.push_back(issue(make(OP_LOAD, word_in(resident, 7))));
    await_threads(threads, 1000, "load of the resident line");
    quiet(20);

    // one load a cycle, the far lines in turn, then one to each further line
    accepted_before = mesh.accepted;
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      parked.push_back(issue(make(OP_LOAD, word_in(far_lines[i % far_count], (i / far_count) % 8))));
    for (int i = 0; i < extra_count; i++)
      further.push_back(issue(make(OP_LOAD, word_in(far_lines[far_count + i], 0))));
    while (mesh.accepted < accepted_before + TRACKER_ENTRIES) @(posedge mclk);
    accept_span(parked, first, last);
    $display("refusal_parked_reads: %0d loads on %0d far lines accepted in cycles %0d to %0d, %0d answered",
             parked.size(), far_count, first, last, answered_of(parked));

    // The further loads may wait at the port until the far reads return, so the last of them is taken
    // from the port's own record, as earlier ones may have been answered by then.
    while (!mesh.idle()) @(posedge mclk);
    if (extra_count > 0) begin
      $display("refusal_parked_reads: %0d further loads on their own lines, the last accepted at cycle %0d, %0d answered",
               further.size(), mesh.last_accept_cycle, answered_of(further));
      last = mesh.last_accept_cycle;
    end

    // the refusals, the first accepted 40 cycles after the last load
    while (cycle < last + 39) @(posedge mclk);
    parked_refusal(load_full(word_in(resident, 2), 0, 0), ST_RETRY, "retry");
    parked_refusal(make(OP_LOAD, word_in(resident, 6)), ST_TRAP, "trap");
    if (sched.reads_of_line[resident] != 1)
      fail($sformatf("bench: resident line %h read %0d times, it left the block", resident,
                     sched.reads_of_line[resident]));

    await_threads(parked, 2000, "parked loads");
    parked_done = response_cycle;
    await_threads(further, 2000, "further loads");
    foreach (far_lines[k]) begin
      longint command;
      command = model.last_read_command[far_lines[k]];
      $display("refusal_parked_reads: far line %h read at cycle %0d, beat at cycle %0d", far_lines[k], command,
               far_beat_cycle[far_lines[k]]);
      if (far_beat_cycle[far_lines[k]] != command + FAR_READ_CYCLES)
        fail($sformatf("bench: the beat of far line %h came %0d cycles after its command, not %0d", far_lines[k],
                       far_beat_cycle[far_lines[k]] - command, FAR_READ_CYCLES));
    end
    $display("refusal_parked_reads: %0d parked loads answered, the last at cycle %0d", answered_of(parked), parked_done);
    if (extra_count > 0)
      $display("refusal_parked_reads: %0d further loads answered, the last at cycle %0d", answered_of(further), response_cycle);
    settle();
    check_registers();
  endtask

  // Every entry that the mesh can reach is made evicting in turn, with its write command held at the port,
  // and a load of the line is accepted at each offset from first_offset to last_offset cycles ahead of
  // the cycle in which the write command may be taken. A load of another line follows the write
  // command's acceptance, so that it claims the freed entry if the line has left it. Each load must be
  // answered, with its own line's data. Between offsets a store makes the line dirty again, and it comes
  // back to the same entry, since the held loads keep every entry below it.
  task automatic evict_every_entry(int first, int last, int first_offset, int last_offset);
    int rounds = 0;
    int errors_before = 0;
    for (int entry = first; entry <= last; entry++) begin
      bit [30:0] line;
      bit        ready;
      line = line_in(147, entry);
      sched.preload(line, random_line_data(), {8{4'b0001}});
      ready = 0;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        bit [30:0] other;
        bit [21:0] load;
        bit [21:0] claim;
        bit [21:0] threads[$];
        int        index;
        int        waited;
        longint    written;
        index = 64 * entry + offset;
        other = line_in(148, index);

        // the line made dirty and evicted again, or from a fresh start
        if (ready) begin
          sched.hold_write_until = 64'h7FFF_FFFF_FFFF_FFFF;
          send(make(OP_STORE, word_in(line, 0), {$urandom, $urandom}));
          waited = 0;
          while (!(scmd_valid && scmd_write && scmd_addr == line) && waited < 500) begin
            @(posedge mclk);
            waited++;
          end
          ready = waited < 500 && scmd_id == 6'(entry);
        end
        if (!ready) begin
          release_held();
          await_answers(2000, "held loads");
          evict_held(entry, line, 64 * index, ready);
          if (!ready) continue;
          // With all but one entry in use no mesh operation may issue, so the first held load is let go
          // and its clean line evicted. The freed entry 0 is then the one that the load of the other line
          // claims.
          if (entry == TRACKER_SIZE - 2) begin
            sched.read_released[line_in(150, 64 * index)] = 1;
            cycles(40);
          end
        end

        sched.read_released[other] = 1;
        written = model.last_write_command.exists(line) ? model.last_write_command[line] : -1;
        issue_taken(make(OP_LOAD, word_in(line, 1 + offset % 7)), load);
        sched.hold_write_until = model.pending[load].accept_cycle + offset;
        waited = 0;
        while (!model.last_write_command.exists(line) || model.last_write_command[line] == written) begin
          @(posedge mclk);
          waited++;
          if (waited > 200) end_stuck($sformatf("entry %0d: the write command of line %h was not taken", entry, line));
        end
        claim = issue(make(OP_LOAD, word_in(other, 5)));
        threads.delete();
        threads.push_back(load);
        threads.push_back(claim);
        await_threads(threads, 1000, $sformatf("entry %0d, offset %0d: loads of line %h and line %h",
                                               entry, offset, line, other));
        if (error_count != errors_before)
          $display("evict_every_entry: entry %0d, offset %0d: the loads of line %h and line %h brought errors",
                   entry, offset, line, other);
        errors_before = error_count;
        rounds++;
        // a line reused in place keeps its entry only while nothing else is freed below it
        if (entry == TRACKER_SIZE - 2) ready = 0;
      end
      release_held();
      await_answers(2000, "held loads");
    end
    $display("evict_every_entry: entries %0d to %0d made evicting, %0d rounds, %0d operations accepted, %0d answered",
             first, last, rounds, model.accepted_count, model.answered_count);
  endtask

  // last cycles in which any port moved and in which a response left
  longint port_moved_cycle;
  longint response_cycle;

  always @(posedge mclk) begin
    if ((mreq_valid && mreq_ready) || (mrsp_valid && mrsp_ready) || (scmd_valid && scmd_ready) || srb_valid ||
        (swb_valid && swb_ready))
      port_moved_cycle = cycle;
    if (mrsp_valid && mrsp_ready) response_cycle = cycle;
  end

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_LOAD:        return "load";
      OP_STORE:       return "store";
      OP_LOAD_FULL:   return "load-when-full";
      OP_STORE_EMPTY: return "store-when-empty";
      OP_FETCH_ADD:   return "fetch-add";
      OP_PRIV_READ:   return "privileged read";
      OP_PRIV_WRITE:  return "privileged write";
      OP_TAG_READ:    return "tag read";
      default:        return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // the requests of a group still unanswered, counted by kind and word, or by kind alone when they
  // spread over more than six words
  function automatic string unanswered_in(string group, bit [21:0] threads[$]);
    int    of_word[string];
    int    of_kind[string];
    int    words_of_kind[string];
    int    open;
    string separator;
    string text;
    open = 0;
    foreach (threads[i]) begin
      string kind;
      string word;
      if (model.latency.exists(threads[i]) && !model.pending.exists(threads[i])) continue;
      open++;
      if (model.pending.exists(threads[i])) begin
        kind = {model.pending[threads[i]].woken ? "woken " : "", opcode_name(model.pending[threads[i]].req.opcode)};
        word = $sformatf("%s on %h", kind, model.pending[threads[i]].req.addr);
      end else begin
        kind = "not accepted";
        word = kind;
      end
      if (!of_word.exists(word)) words_of_kind[kind]++;
      of_word[word]++;
      of_kind[kind]++;
    end
    text = $sformatf("%0d of %0d %s", open, threads.size(), group);
    separator = " (";
    if (of_word.num() <= 6) begin
      foreach (of_word[word]) begin
        text = {text, separator, $sformatf("%0d %s", of_word[word], word)};
        separator = ", ";
      end
    end else begin
      foreach (of_kind[kind]) begin
        if (kind == "not accepted") text = {text, separator, $sformatf("%0d %s", of_kind[kind], kind)};
        else text = {text, separator, $sformatf("%0d %s on %0d words", of_kind[kind], kind, words_of_kind[kind])};
        separator = ", ";
      end
    end
    if (open != 0) text = {text, ")"};
    return text;
  endfunction

  // A correct block answers within a few thousand cycles of the last held beat. A walk takes about 17
  // cycles a waiter (60 waiters in 1,015 cycles), so 127 take about 2,200, and the wakes of three more
  // words, the held stores and the returned SCRUB reads follow it. The bound leaves several times that
  // and costs under half a second of simulation.
  localparam int HELD_ANSWER_CYCLES = 20000;

  // the given requests answered, or the run ends with the ones left unanswered
  task automatic await_groups(bit [21:0] stores[$], bit [21:0] loads[$], bit [21:0] others[$], string what);
    int n = 0;
    while (!mesh.idle() || model.unanswered() != 0 || woken_unanswered() != 0) begin
      @(posedge mclk);
      n++;
      if (n > HELD_ANSWER_CYCLES) begin
        fail($sformatf("%s: unanswered after %0d cycles: %s, %s, %s; no port has moved since cycle %0d", what,
                       HELD_ANSWER_CYCLES, unanswered_in("stores", stores), unanswered_in("waiting loads", loads),
                       unanswered_in("other requests", others), port_moved_cycle));
        end_stuck(what);
      end
    end
  endtask

  // privileged reads of 2,560 lines, ten in every tag-cache set, so that the block holds none of the
  // lines used before
  task automatic push_out(int region);
    bit [21:0] reads[$];
    for (int i = 0; i < 2560; i++) reads.push_back(issue(make(OP_PRIV_READ, word_in(line_in(region, i), i % 8))));
    await_answers(20000, "privileged reads");
    quiet(100);
  endtask

  task automatic preload_empty(bit [30:0] line);
    sched.preload(line, random_line_data(), '0);
  endtask

  // every word of the 256-record pool empty
  task automatic setup_empty_pool();
    setup_pool(256);
    for (int k = 0; k < 32; k++) preload_empty(model.pool_base[33:3] + 31'(k));
  endtask

  // chain_length waiting loads on word 0 of the line, one a cycle, then one on each of words 1 to last_word
  task automatic wait_on_line(bit [30:0] line, int chain_length, int last_word, output bit [21:0] loads[$]);
    loads.delete();
    for (int i = 0; i < chain_length; i++) loads.push_back(issue(load_full(word_in(line, 0), 1, 0)));
    for (int w = 1; w <= last_word; w++) loads.push_back(issue(load_full(word_in(line, w), 1, 0)));
  endtask

  task automatic expect_waiting(bit [21:0] loads[$]);
    await_answers(2000, "waiting loads");
    quiet(100);
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));
  endtask

  // The lines and the pool lines are written back and dropped by privileged reads of other lines. A
  // dirty line may be written back early, before the reads begin.
  task automatic let_go(int region, bit [30:0] lines[$], longint since);
    push_out(region);
    foreach (lines[i])
      if (!model.last_write_command.exists(lines[i]) || model.last_write_command[lines[i]] < since)
        fail($sformatf("bench: line %h was not written back after cycle %0d", lines[i], since));
  endtask

  // store-when-empty on words 0 to 3, plain loads of words 5 to 7 and store-when-empty on word 4, one a cycle
  task automatic fill_line(bit [30:0] line, int load_count, output bit [21:0] stores[$], output bit [21:0] others[$]);
    stores.delete();
    others.delete();
    for (int w = 0; w < 4; w++) stores.push_back(issue(make(OP_STORE_EMPTY, word_in(line, w), 64'hA5A5_0000 + 64'(w))));
    for (int i = 0; i < load_count; i++) others.push_back(issue(make(OP_LOAD, word_in(line, 5 + i % 3))));
    stores.push_back(issue(make(OP_STORE_EMPTY, word_in(line, 4), 64'hA5A5_0004)));
  endtask

  // Acceptance and reads of the line up to 200 cycles after the stores are reported only. While the
  // cancels of SCRUBs with withheld reads keep wake tokens, the stores wait at T0 and the line is read
  // later, so read_again checks the read once every request is answered.
  task automatic report_fill(string what, bit [30:0] line, int reads_before, bit [21:0] stores[$], int loads_waiting,
                             int load_count);
    longint first;
    longint last;
    int     n = 0;
    while (!mesh.idle() && n < 200) begin
      @(posedge mclk);
      n++;
    end
    accept_span(stores, first, last);
    $display("%s: %0d loads waiting, %0d stores and %0d loads sent, stores accepted in cycles %0d to %0d, %0d reads of the line",
             what, loads_waiting, stores.size(), load_count, first, last, sched.reads_of_line[line] - reads_before);
  endtask

  // A line that the block still held would give the stores its cached tags and no read.
  task automatic read_again(string what, bit [30:0] line, int reads_before);
    if (sched.reads_of_line[line] == reads_before) begin
      fail($sformatf("bench: line %h was still held when the stores came, no read of it after it was let go", line));
      return;
    end
    $display("%s: line %h read %0d times after it was let go, the last at cycle %0d", what, line,
             sched.reads_of_line[line] - reads_before, model.last_read_command[line]);
  endtask

  task automatic finish_groups(string what, longint start, bit [21:0] stores[$], bit [21:0] loads[$],
                               bit [21:0] others[$]);
    settle();
    $display("%s: %0d stores answered of %0d, %0d waiting loads answered of %0d, %0d other requests answered of %0d, the last at cycle %0d, %0d cycles after the stores",
             what, answered_of(stores), stores.size(), answered_of(loads), loads.size(), answered_of(others),
             others.size(), response_cycle, response_cycle - start);
    if (model.waiting_count() != 0) fail($sformatf("%0d loads still wait after every word was filled", model.waiting_count()));
    check_registers();
  endtask

  // Loads wait on five words of one line, most of them on word 0, and the line and the pool lines are
  // pushed out of the block. Store-when-empty on words 0 to 3, loads of words 5 to 7 and a
  // store-when-empty on word 4 then arrive one a cycle and park on the line's read. Word 0's walk
  // reissues its woken loads into the line while the wakes of words 1 to 3 wait behind it and the
  // store on word 4, a wake itself, is ahead of them in the line's order. A walker that holds such a
  // wake back for its queue stops once the parked woken loads take the places that the walk needs.
  task automatic walker_hold_credit(int chain_length, int load_count);
    bit [30:0] line;
    bit [30:0] dropped[$];
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] others[$];
    int        reads_before;
    longint    since;
    longint    start;
    set_latency(24);
    setup_empty_pool();
    line = line_in(96, 0);
    preload_empty(line);

    since = cycle;
    wait_on_line(line, chain_length, 4, loads);
    expect_waiting(loads);
    dropped.push_back(line);
    let_go(97, dropped, since);
    reads_before = sched.reads_of_line[line];

    start = cycle;
    fill_line(line, load_count, stores, others);
    report_fill("walker_hold_credit", line, reads_before, stores, loads.size(), load_count);
    await_groups(stores, loads, others, "walker_hold_credit");
    read_again("walker_hold_credit", line, reads_before);
    finish_groups("walker_hold_credit", start, stores, loads, others);
  endtask

  // Every read is held back, so that forwards would take the last free tracker entries, the walker's
  // reserve among them, while other operations wait. SCRUBs of lines that the block does not hold
  // take entries for their cancels without response credits, and store-when-empty on word 0 of other lines take the
  // entries that the mesh may still claim. Seven words of one more line forward store-when-empty to
  // seven lines, more than the entries left, and a store-when-empty wakes a load on its eighth word.
  // That line's read is let go first, then the read of a line whose waiting loads its store-when-empty
  // wake, and the other reads return last.
  task automatic walker_hold_entries(int scrub_count, int chain_length, int filler_count);
    bit [30:0]  line;
    bit [30:0]  source;
    bit [30:0]  targets[$];
    bit [30:0]  fillers[$];
    bit [30:0]  scrubbed[$];
    bit [30:0]  dropped[$];
    bit [511:0] data;
    bit [31:0]  tags;
    bit [21:0]  loads[$];
    bit [21:0]  stores[$];
    bit [21:0]  others[$];
    int         reads_before[$];
    longint     accepted_before;
    longint     since;
    longint     start;
    set_latency(24);
    setup_empty_pool();
    regs.ack_timeout = 4000;
    line = line_in(98, 0);
    source = line_in(98, 1);
    preload_empty(line);
    data = random_line_data();
    tags = '0;
    for (int w = 0; w < 7; w++) begin
      targets.push_back(line_in(98, 2 + w));
      data[64*w +: 64] = {30'b0, word_in(targets[w], 0)};
      tags[4*w +: 4] = 4'b0010;
      preload_empty(targets[w]);
    end
    sched.preload(source, data, tags);
    for (int k = 0; k < scrub_count; k++) begin
      scrubbed.push_back(line_in(98, 16 + k));
      preload_empty(scrubbed[k]);
    end
    for (int i = 0; i < filler_count; i++) begin
      fillers.push_back(line_in(98, 64 + i));
      preload_empty(fillers[i]);
    end

    since = cycle;
    wait_on_line(line, chain_length, 3, loads);
    loads.push_back(issue(load_full(word_in(source, 7), 1, 0)));
    expect_waiting(loads);
    dropped.push_back(line);
    dropped.push_back(source);
    let_go(99, dropped, since);
    foreach (dropped[i]) reads_before.push_back(sched.reads_of_line[dropped[i]]);

    // every beat held until released below
    sched.hold_reads = 1;
    sched.read_released.delete();
    foreach (scrubbed[k]) write_register(REG_SCRUB, {1'b0, scrubbed[k]});
    accepted_before = mesh.accepted;
    start = cycle;
    for (int w = 0; w < 8; w++) stores.push_back(issue(make(OP_STORE_EMPTY, word_in(source, w), 64'hB5B5_0000 + 64'(w))));
    for (int w = 0; w < 4; w++) stores.push_back(issue(make(OP_STORE_EMPTY, word_in(line, w), 64'hA5A5_0000 + 64'(w))));
    foreach (fillers[i]) others.push_back(issue(make(OP_STORE_EMPTY, word_in(fillers[i], 0), 64'hC5C5_0000 + 64'(i))));

    // The stores may still wait at T0 for wake tokens here, so the reads of the two lines are
    // reported now and checked once every request is answered.
    cycles(300);
    foreach (dropped[i])
      $display("walker_hold_entries: line %h read %0d times in the 300 cycles after the stores", dropped[i],
               sched.reads_of_line[dropped[i]] - reads_before[i]);

    // the register reads run beside the schedule, so that they do not delay the releases
    fork
      begin
        bit [31:0] status;
        int        held_reads;
        longint    accepted;
        held_reads = sched.reads.size();
        accepted = mesh.accepted - accepted_before;
        read_register(REG_STATUS, status);
        $display("walker_hold_entries: %0d SCRUBs acknowledged, %0d reads held, %0d requests accepted of %0d, %0d of %0d tracker entries in use",
                 scrubbed.size(), held_reads, accepted, stores.size() + others.size(), status[13:8], TRACKER_ENTRIES);
      end
    join_none
    sched.read_released[source] = 1;
    cycles(200);
    fork
      begin
        bit [31:0] status;
        int        held_reads;
        held_reads = sched.reads.size();
        read_register(REG_STATUS, status);
        $display("walker_hold_entries: forwards reissued, %0d reads held, %0d of %0d tracker entries in use",
                 held_reads, status[13:8], TRACKER_ENTRIES);
      end
    join_none
    sched.read_released[line] = 1;
    cycles(200);
    sched.hold_reads = 0;
    sched.read_released.delete();
    await_groups(stores, loads, others, "walker_hold_entries");
    foreach (dropped[i]) read_again("walker_hold_entries", dropped[i], reads_before[i]);
    finish_groups("walker_hold_entries", start, stores, loads, others);
  endtask

  // SCRUBs of lines whose beats are withheld leave their cancels parked in the retry queue, and the
  // input of walker_hold_credit then follows on a line with waiting loads. Word 0's walk reissues its
  // woken loads into the line behind the store on word 4, and the scrubbed lines' reads return 1,000
  // cycles after the requests. A walker that holds the cancels and that store back stops short of
  // retry-queue room.
  task automatic walker_hold_room(int scrub_count, int chain_length, int load_count);
    bit [30:0] line;
    bit [30:0] dropped[$];
    bit [30:0] scrubbed[$];
    bit [21:0] loads[$];
    bit [21:0] stores[$];
    bit [21:0] others[$];
    int        reads_before;
    int        withheld;
    longint    since;
    longint    start;
    set_latency(24);
    setup_empty_pool();
    regs.ack_timeout = 4000;
    line = line_in(101, 0);
    preload_empty(line);
    for (int k = 1; k <= scrub_count; k++) begin
      scrubbed.push_back(line_in(101, k));
      preload_empty(scrubbed[$]);
    end

    since = cycle;
    wait_on_line(line, chain_length, 4, loads);
    expect_waiting(loads);
    dropped.push_back(line);
    let_go(103, dropped, since);
    reads_before = sched.reads_of_line[line];

    // Only the scrubbed lines' beats are withheld. The requests follow the last acknowledge by 20
    // cycles, while its four-phase transfer is still closing.
    foreach (scrubbed[k]) sched.read_withheld[scrubbed[k]] = 1;
    for (int k = 0; k < scrub_count - 1; k++) write_register(REG_SCRUB, {1'b0, scrubbed[k]});
    fork
      if (scrub_count != 0) write_register(REG_SCRUB, {1'b0, scrubbed[$]});
      begin
        longint previous;
        previous = regs.ack_cycle;
        while (scrub_count != 0 && (regs.ack_cycle == previous || regs.ack_cycle == 64'h7FFF_FFFF_FFFF_FFFF))
          @(posedge mclk);
        while (cycle < regs.ack_cycle + 20) @(posedge mclk);
        start = cycle;
        fill_line(line, load_count, stores, others);
        report_fill("walker_hold_room", line, reads_before, stores, loads.size(), load_count);
        while (cycle < start + 1000) @(posedge mclk);
      end
    join
    withheld = 0;
    foreach (sched.reads[i]) if (sched.read_withheld.exists(sched.reads[i].line)) withheld++;
    $display("walker_hold_room: %0d SCRUBs acknowledged, the last at cycle %0d, requests sent from cycle %0d; %0d reads withheld, %0d stores answered of %0d, %0d woken loads answered of %0d",
             scrubbed.size(), regs.ack_cycle, start, withheld, answered_of(stores), stores.size(), answered_of(loads),
             loads.size());
    sched.read_withheld.delete();
    await_groups(stores, loads, others, "walker_hold_room");
    read_again("walker_hold_room", line, reads_before);
    finish_groups("walker_hold_room", start, stores, loads, others);
  endtask

  // Waiting loads on one word of each of ten resident lines fill a pool of ten records, and a waiting
  // load on an eleventh line must be answered with pool full. The first held loads wait before the
  // others are sent, one a cycle or gap cycles after each acceptance.
  task automatic pool_round(bit [30:0] targets[$], int word, int held, int gap);
    bit [21:0] loads[$];
    bit [21:0] burst[$];
    bit [21:0] stores[$];
    bit [21:0] eleventh;
    bit [21:0] thread;
    longint    first;
    longint    last;

    for (int i = 0; i < held; i++) loads.push_back(issue(load_full(word_in(targets[i], word), 1, 0)));
    if (held != 0) begin
      await_answers(2000, "first waiting loads");
      quiet(100);
    end
    for (int i = held; i < 10; i++) begin
      if (gap == 0) begin
        burst.push_back(issue(load_full(word_in(targets[i], word), 1, 0)));
      end else begin
        issue_taken(load_full(word_in(targets[i], word), 1, 0), thread);
        burst.push_back(thread);
        cycles(gap);
      end
    end
    eleventh = issue(load_full(word_in(targets[10], word), 1, 0));
    await_answers(2000, "waiting loads");
    quiet(100);
    accept_span(burst, first, last);
    loads = {loads, burst};
    $display("pool_fill: %0d loads waiting, then %0d accepted in cycles %0d to %0d; %0d waiting, %0d answered, the eleventh answered status %0d",
             held, burst.size(), first, last, model.waiting_count(), answered_of(loads),
             model.answer_of.exists(eleventh) ? int'(model.answer_of[eleventh].status) : -1);
    if (gap == 0 && last - first != burst.size() - 1)
      fail($sformatf("bench: the waiting loads took cycles %0d to %0d, not one a cycle", first, last));
    if (model.waiting_count() != loads.size())
      fail($sformatf("%0d of %0d loads wait, expected all", model.waiting_count(), loads.size()));
    if (!model.answer_of.exists(eleventh) || model.answer_of[eleventh].status != ST_POOL_FULL)
      fail("the load after the tenth was not answered with pool full");
    check_registers();

    for (int i = 0; i < 10; i++)
      stores.push_back(issue(make(OP_STORE_EMPTY, word_in(targets[i], word), 64'hD0D0_0000 + 64'(16 * word + i))));
    await_answers(4000, "stores and woken loads");
    settle();
    $display("pool_fill: %0d stores answered of %0d, %0d woken loads answered of %0d", answered_of(stores),
             stores.size(), answered_of(loads), loads.size());
    if (model.waiting_count() != 0) fail($sformatf("%0d loads still wait after every word was filled", model.waiting_count()));
    check_registers();
  endtask

  task automatic pool_fill(int held);
    bit [30:0] targets[$];
    set_latency(24);
    setup_pool(10);
    for (int i = 0; i <= 10; i++) begin
      targets.push_back(line_in(80, i));
      sched.preload(targets[i], random_line_data(), '0);
    end
    foreach (targets[i]) send(make(OP_PRIV_READ, word_in(targets[i], 7)));
    await_answers(2000, "privileged reads");
    quiet(100);

    // In a burst of ten the chain walker's record writes take the tag pipe's issue slot for some
    // cycles. The second round lets six loads wait first, so that the last four records are taken in
    // consecutive cycles.
    pool_round(targets, 0, 0, 0);
    pool_round(targets, 1, held, 0);
    pool_round(targets, 2, 0, 2);
  endtask

  bit test_started;
  int lines = 1500;

  task automatic finish_run();
    drain();
    $display("FIGURE cycles %0d", cycle);
    $display("longest answer %0d open cycles a pass, longest wait at the mesh port %0d open cycles", longest_answer,
             longest_accept);
    $display("accepted %0d answered %0d waiting %0d reads %0d writes %0d errors %0d", model.accepted_count,
             model.answered_count, model.waiting_count(), sched.read_beats, sched.write_beats, error_count);
    if (error_count == 0 && model.unanswered() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ops") begin
      test_ops();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random(lines);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      victim_order();
      command_order();
      slot_bank_fill();
      rate_with_five_free();
      test_murphi();
      allocation_behind_poison();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "chain") begin
      test_chain();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regport") begin
      test_regport();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "murphi") begin
      test_murphi();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "recovery") begin
      test_recovery();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "poisoned_waiters") begin
      poisoned_waiters();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "line_reads") begin
      loads_on_one_codeword();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_wait_burst") begin
      int count = 32;
      void'($value$plusargs("count=%d", count));
      walker_wait_burst(count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_forward_burst") begin
      int count = 32;
      void'($value$plusargs("count=%d", count));
      walker_forward_burst(count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_fill_burst") begin
      int count = 48;
      void'($value$plusargs("count=%d", count));
      walker_fill_burst(count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wake_pairs") begin
      int count = 40;
      void'($value$plusargs("count=%d", count));
      wake_pairs(count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub_retry_room") begin
      int hold_cycles = 1500;
      int holds = 2;
      void'($value$plusargs("hold_cycles=%d", hold_cycles));
      void'($value$plusargs("holds=%d", holds));
      scrub_retry_room(hold_cycles, holds);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub_order") begin
      void'($value$plusargs("batches=%d", scrub_batches));
      if (!$test$plusargs("watchdog=")) watchdog_cycles = 1000000;
      scrub_order();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bad_pool_line") begin
      bad_pool_line();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "poison_order") begin
      poison_order();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_forward_hold") begin
      int group_size = 14;
      int resident_count = 8;
      void'($value$plusargs("count=%d", group_size));
      void'($value$plusargs("resident=%d", resident_count));
      walker_forward_hold(group_size, resident_count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "woken_credit_wait") begin
      int chain_length = 30;
      int parked_count = 42;
      void'($value$plusargs("chain=%d", chain_length));
      void'($value$plusargs("count=%d", parked_count));
      woken_credit_wait(chain_length, parked_count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub_cancel_gap") begin
      int filler_scrubs = 7;
      int filler_loads = 4;
      void'($value$plusargs("scrubs=%d", filler_scrubs));
      void'($value$plusargs("count=%d", filler_loads));
      scrub_cancel_gap(filler_scrubs, filler_loads);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "scrub_beats") begin
      int rounds = 16;
      void'($value$plusargs("rounds=%d", rounds));
      scrub_beats(rounds);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "evict_refusal") begin
      evict_refusal();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "refusal_parked_reads") begin
      int extra_count = 0;
      void'($value$plusargs("extra=%d", extra_count));
      refusal_parked_reads(extra_count);
      finish_run();
    end
  end

  // the same with six further loads, which fill the replay queue at 16 entries
  initial begin
    wait (test_started);
    if (test_name == "refusal_replay_full") begin
      refusal_parked_reads(6);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "append_poison") begin
      append_poison();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "evict_every_entry") begin
      int first = 0;
      int last = TRACKER_SIZE - 2;
      int first_offset = 0;
      int last_offset = 7;
      void'($value$plusargs("first=%d", first));
      void'($value$plusargs("last=%d", last));
      void'($value$plusargs("first_offset=%d", first_offset));
      void'($value$plusargs("last_offset=%d", last_offset));
      evict_every_entry(first, last, first_offset, last_offset);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_hold_credit") begin
      int chain_length = 60;
      int load_count = 12;
      void'($value$plusargs("chain=%d", chain_length));
      void'($value$plusargs("count=%d", load_count));
      walker_hold_credit(chain_length, load_count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_hold_entries") begin
      int scrub_count = 6;
      int chain_length = 8;
      int filler_count = TRACKER_ENTRIES - 4;
      void'($value$plusargs("scrubs=%d", scrub_count));
      void'($value$plusargs("chain=%d", chain_length));
      void'($value$plusargs("count=%d", filler_count));
      walker_hold_entries(scrub_count, chain_length, filler_count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walker_hold_room") begin
      int scrub_count = 8;
      int chain_length = 63;
      int load_count = 9;
      void'($value$plusargs("scrubs=%d", scrub_count));
      void'($value$plusargs("chain=%d", chain_length));
      void'($value$plusargs("count=%d", load_count));
      walker_hold_room(scrub_count, chain_length, load_count);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "pool_fill") begin
      int held = 6;
      void'($value$plusargs("held=%d", held));
      pool_fill(held);
      finish_run();
    end
  end

  initial begin
    string latency_mode;
    int    backpressure;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ops=%d", op_count));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    memory_seed = mix64(64'(seed));
    build_code();

    backpressure = 0;
    void'($value$plusargs("backpressure=%d", backpressure));
    if (backpressure != 0) begin
      mesh.request_percent = 70;
      mesh.response_ready_percent = 60;
      sched.command_ready_percent = 60;
      sched.write_ready_percent = 50;
    end
    if ($value$plusargs("latency=%s", latency_mode)) begin
      if (latency_mode == "random") begin
        sched.latency_min = 4;
        sched.latency_max = 60;
      end else begin
        sched.latency = latency_mode.atoi();
        sched.latency_min = sched.latency;
        sched.latency_max = sched.latency;
      end
    end
    void'($value$plusargs("lines=%d", lines));
    if ($value$plusargs("trace_line=%h", model.trace_line)) model.tracing = 1;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // power-up reset
    #(2.0 + real'($urandom_range(3000)) / 1000.0);
    mrst_n = 0;
    rrst_n = 0;
    #100.0;
    rrst_n = 1;
    #(real'($urandom_range(2000)) / 1000.0);
    mrst_n = 1;
    status_through_sweep("power-up");

    test_started = 1;
    if (!(test_name inside {"workload", "ops", "random", "review", "ecc", "chain", "regport", "reset", "murphi",
                           "recovery", "line_reads", "poisoned_waiters", "walker_wait_burst",
                           "walker_forward_burst", "walker_fill_burst", "wake_pairs", "scrub_retry_room",
                           "scrub_order", "bad_pool_line", "poison_order", "walker_forward_hold",
                           "woken_credit_wait", "scrub_cancel_gap", "scrub_beats", "evict_refusal",
                           "append_poison", "evict_every_entry", "walker_hold_credit",
                           "walker_hold_entries", "walker_hold_room", "pool_fill", "refusal_parked_reads",
                           "refusal_replay_full"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
