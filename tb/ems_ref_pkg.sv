`timescale 1ns/1ps

package ems_ref_pkg;

  // opcodes
  localparam bit [3:0] OP_LOAD        = 4'd0;
  localparam bit [3:0] OP_STORE       = 4'd1;
  localparam bit [3:0] OP_LOAD_FULL   = 4'd2;
  localparam bit [3:0] OP_STORE_EMPTY = 4'd3;
  localparam bit [3:0] OP_FETCH_ADD   = 4'd4;
  localparam bit [3:0] OP_PRIV_READ   = 4'd5;
  localparam bit [3:0] OP_PRIV_WRITE  = 4'd6;
  localparam bit [3:0] OP_TAG_READ    = 4'd7;

  // response status
  localparam bit [3:0] ST_OK        = 4'd0;
  localparam bit [3:0] ST_RETRY     = 4'd1;
  localparam bit [3:0] ST_TRAP      = 4'd2;
  localparam bit [3:0] ST_HOP_LIMIT = 4'd3;
  localparam bit [3:0] ST_POISON    = 4'd4;
  localparam bit [3:0] ST_ILLEGAL   = 4'd5;
  localparam bit [3:0] ST_POOL_FULL = 4'd6;

  // tag bits
  localparam int TAG_FULL    = 0;
  localparam int TAG_FORWARD = 1;
  localparam int TAG_TRAP    = 2;
  localparam int TAG_WAITERS = 3;

  // registers
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_HOP_LIMIT       = 12'h008;
  localparam bit [11:0] REG_POOL_BASE_LO    = 12'h00C;
  localparam bit [11:0] REG_POOL_BASE_HI    = 12'h010;
  localparam bit [11:0] REG_POOL_SIZE       = 12'h014;
  localparam bit [11:0] REG_POOL_FREE       = 12'h018;
  localparam bit [11:0] REG_SCRUB           = 12'h01C;
  localparam bit [11:0] REG_ECC_CORRECTED   = 12'h020;
  localparam bit [11:0] REG_ECC_UNCORRECTED = 12'h024;
  localparam bit [11:0] REG_ECC_LAST        = 12'h028;
  localparam bit [11:0] REG_RESPONSES       = 12'h02C;
  localparam bit [11:0] REG_SCRATCH         = 12'h030;
  localparam bit [31:0] ID_VALUE            = 32'h454D5301;

  // a poisoned line may still answer operations that hit cached tags for this long
  localparam longint POISON_SETTLE_CYCLES = 32;

  typedef struct packed {
    bit [6:0]  reserved;
    bit [3:0]  tag_operand;
    bit        privileged;
    bit        consume;
    bit        wait_flag;
    bit [5:0]  request;
    bit [21:0] thread;
    bit [3:0]  opcode;
    bit [33:0] addr;
    bit [63:0] data;
  } request_t;

  typedef struct packed {
    bit [3:0]  status;
    bit [5:0]  request;
    bit [21:0] thread;
    bit [63:0] data;
  } response_t;

  // head_unknown marks words whose bits 7:0 hold a waiter chain head chosen by the block
  typedef struct packed {
    bit [7:0]   head_unknown;
    bit [31:0]  tags;
    bit [511:0] data;
  } line_t;

  typedef struct {
    request_t  req;
    bit [3:0]  status;
    bit [63:0] data;
    bit [63:0] care;
    bit        waiting;
    bit        woken;
    int        group;
    bit        needs_data;
    bit        may_poison;
    bit [30:0] poison_lines[$];
    bit        changed;
    bit [30:0] changed_line;
    bit        cache_refusal;
    longint    accept_cycle;
    longint    accept_open;
    int        hops;
    bit        late;
    bit        before_scrub;
    bit        scrub_race;
    bit [33:0] wait_addr;
  } expect_t;

  typedef struct {
    bit [21:0] thread;
    bit [5:0]  request;
    bit        consume;
  } waiter_t;

  typedef struct {
    bit [33:0] addr;
    bit [63:0] value;
    bit [21:0] members[$];
    bit        consume[$];
    bit [21:0] answered[$];
  } wake_group_t;

  // run-wide state
  longint cycle;
  int     error_count;
  int     error_limit = 30;
  bit [63:0] memory_seed = 64'h0123_4567_89AB_CDEF;
  bit [639:0] backing[bit [30:0]];

  // cycles in which the bench holds no port and no woken load is unsettled
  longint open_cycles = 0;

  // reads of the four line-buffer macros, counted at their pins
  longint line_macro_reads = 0;
  bit     line_reads_bound = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // splitmix64
  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Hsiao code columns
  bit [9:0]   h_column[310];
  bit [309:0] h_row[10];
  bit         h_ready;

  function automatic int popcount10(bit [9:0] v);
    int n = 0;
    for (int i = 0; i < 10; i++) n += v[i];
    return n;
  endfunction

  function automatic void build_code();
    int i3 = 0;
    int i5 = 120;
    if (h_ready) return;
    for (int v = 0; v < 1024; v++) begin
      if (popcount10(10'(v)) == 3 && i3 < 120) begin
        h_column[i3] = 10'(v);
        i3++;
      end
    end
    for (int v = 0; v < 1024; v++) begin
      if (popcount10(10'(v)) == 5 && i5 < 310) begin
        h_column[i5] = 10'(v);
        i5++;
      end
    end
    for (int j = 0; j < 10; j++) begin
      h_row[j] = '0;
      for (int i = 0; i < 310; i++) h_row[j][i] = h_column[i][j];
    end
    h_ready = 1;
  endfunction

  function automatic bit [9:0] check_bits(bit [309:0] protected_bits);
    bit [9:0] c;
    build_code();
    for (int j = 0; j < 10; j++) c[j] = ^(protected_bits & h_row[j]);
    return c;
  endfunction

  function automatic bit [309:0] codeword_bits(bit [639:0] beat, int k);
    return {beat[512 + 64*k + 16 +: 38], beat[512 + 64*k +: 16], beat[256*k +: 256]};
  endfunction

  function automatic bit [639:0] encode_line(bit [511:0] data, bit [31:0] tags);
    bit [639:0] beat;
    beat = '0;
    beat[511:0] = data;
    for (int k = 0; k < 2; k++) begin
      beat[512 + 64*k +: 16] = tags[16*k +: 16];
      beat[512 + 64*k + 54 +: 10] = check_bits({38'b0, tags[16*k +: 16], data[256*k +: 256]});
    end
    return beat;
  endfunction

  // decode: kind per codeword is 0 clean, 1 corrected, 2 uncorrectable
  function automatic void decode_line(input bit [639:0] beat, output bit [511:0] data,
                                      output bit [31:0] tags, output int kind[2],
                                      output bit reserved_zero);
    reserved_zero = 1;
    for (int k = 0; k < 2; k++) begin
      bit [309:0] bits;
      bit [9:0]   syndrome;
      bits = codeword_bits(beat, k);
      syndrome = beat[512 + 64*k + 54 +: 10] ^ check_bits(bits);
      kind[k] = 0;
      if (syndrome != 0) begin
        kind[k] = 2;
        if (popcount10(syndrome) == 1) kind[k] = 1;
        for (int i = 0; i < 310; i++) begin
          if (h_column[i] == syndrome) begin
            bits[i] = ~bits[i];
            kind[k] = 1;
          end
        end
      end
      if (bits[309:272] != 0) reserved_zero = 0;
      data[256*k +: 256] = bits[255:0];
      tags[16*k +: 16] = bits[271:256];
    end
  endfunction

  // seeded memory image: random data, full bit random, other tag bits clear
  function automatic line_t initial_line(bit [30:0] line);
    line_t l;
    l = '0;
    for (int w = 0; w < 8; w++) begin
      bit [63:0] h;
      h = mix64(memory_seed ^ {30'b0, line, 3'(w)});
      l.data[64*w +: 64] = mix64(h);
      l.tags[4*w +: 4] = {3'b0, h[17]};
    end
    return l;
  endfunction

  function automatic bit [639:0] memory_beat(bit [30:0] line);
    line_t l;
    if (backing.exists(line)) return backing[line];
    l = initial_line(line);
    return encode_line(l.data, l.tags);
  endfunction

  function automatic bit [63:0] word_of(line_t l, int w);
    return l.data[64*w +: 64];
  endfunction

  function automatic bit [3:0] tag_of(line_t l, int w);
    return l.tags[4*w +: 4];
  endfunction

  function automatic bit line_matches(line_t expected, bit [511:0] data, bit [31:0] tags);
    if (expected.tags != tags) return 0;
    for (int w = 0; w < 8; w++) begin
      bit [63:0] care;
      care = expected.head_unknown[w] ? 64'hFFFF_FFFF_FFFF_FF00 : '1;
      if (((expected.data[64*w +: 64] ^ data[64*w +: 64]) & care) != 0) return 0;
    end
    return 1;
  endfunction

  class ems_model;

    // memory image as seen through the mesh port
    line_t  lines[bit [30:0]];
    // states since the last write beat; a pushed state is a write, even of an equal value
    line_t  history[bit [30:0]][$];

    // poison: armed while memory holds an uncorrectable codeword, poisoned once one is delivered
    bit     armed[bit [30:0]];
    longint poisoned_at[bit [30:0]];
    longint scrubbed_at[bit [30:0]];
    longint scrub_acked_at[bit [30:0]];

    // registers
    bit [3:0]  hop_limit;
    bit [33:0] pool_base;
    bit [8:0]  pool_size;
    int        pool_in_use;
    int        records_lost;
    // every pool line is known to be bad, so no record may be taken
    bit        pool_lost;
    bit [31:0] scratch;
    longint    ecc_corrected;
    longint    ecc_uncorrected;
    bit [31:0] ecc_last;
    bit [31:0] responses;

    // operations in flight, by thread ID
    expect_t   pending[bit [21:0]];
    waiter_t   waiters[bit [33:0]][$];
    wake_group_t groups[int];
    int        group_of_word[bit [33:0]];
    int        next_group;

    // scheduler bookkeeping for the read-ownership check
    longint    last_read_command[bit [30:0]];
    longint    last_write_command[bit [30:0]];
    bit        tracing;
    bit [30:0] trace_line;
    bit        dirty_seen[bit [30:0]];

    // statistics
    int        status_count[16];
    int        outcome_seen[16][16];
    int        accepted_count;
    int        answered_count;
    longint    latency[bit [21:0]];
    response_t answer_of[bit [21:0]];

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      hop_limit = 4'd8;
      pool_base = '0;
      pool_size = '0;
      pool_in_use = 0;
      records_lost = 0;
      pool_lost = 0;
      scratch = '0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      ecc_last = '0;
      responses = '0;
    endfunction

    // mrst_n took hold: the block forgets everything, memory stays as written
    function void reset_domain();
      lines.delete();
      history.delete();
      poisoned_at.delete();
      scrubbed_at.delete();
      scrub_acked_at.delete();
      pending.delete();
      waiters.delete();
      groups.delete();
      group_of_word.delete();
      last_read_command.delete();
      last_write_command.delete();
      dirty_seen.delete();
      reset_registers();
    endfunction

    function bit in_pool(bit [30:0] line);
      bit [33:0] first;
      bit [33:0] last;
      if (pool_size == 0) return 0;
      first = pool_base;
      last = pool_base + 34'(pool_size) - 1;
      return ({line, 3'b000} <= last) && ({line, 3'b111} >= first);
    endfunction

    function line_t get_line(bit [30:0] line);
      if (!lines.exists(line)) begin
        bit [511:0] data;
        bit [31:0]  tags;
        int         kind[2];
        bit         reserved_zero;
        line_t      l;
        decode_line(memory_beat(line), data, tags, kind, reserved_zero);
        l.head_unknown = '0;
        l.data = data;
        l.tags = tags;
        lines[line] = l;
        history[line].delete();
        history[line].push_back(l);
      end
      return lines[line];
    endfunction

    function void set_line(bit [30:0] line, line_t l);
      if (l != lines[line]) begin
        lines[line] = l;
        history[line].push_back(l);
        if (history[line].size() > 65536) void'(history[line].pop_front());
      end
    endfunction

    function bit poisoned_now(bit [30:0] line);
      return poisoned_at.exists(line) && (cycle > poisoned_at[line] + POISON_SETTLE_CYCLES);
    endfunction

    function bit poison_possible(bit [30:0] line);
      return armed.exists(line) || poisoned_at.exists(line);
    endfunction

    function int free_records();
      return int'(pool_size) - pool_in_use;
    endfunction

    // settle one operation against the model, following forwarding pointers
    function void perform(ref expect_t e, input request_t r, input int hops);
      bit [30:0] la;
      int        w;
      line_t     l;
      bit [63:0] value;
      bit [3:0]  tag;
      bit        head;
      bit        privileged_op;

      la = r.addr[33:3];
      w = int'(r.addr[2:0]);
      e.hops = hops;
      e.status = ST_OK;
      e.data = '0;
      e.care = '1;

      privileged_op = (r.opcode == OP_PRIV_READ) || (r.opcode == OP_PRIV_WRITE) || (r.opcode == OP_TAG_READ);
      if (r.opcode > OP_TAG_READ || (privileged_op && !r.privileged)) begin
        e.status = ST_ILLEGAL;
        return;
      end

      if (group_of_word.exists(r.addr))
        fail($sformatf("bench: operation on word %h while its woken loads are unsettled", r.addr));

      if (poisoned_now(la)) begin
        e.status = ST_POISON;
        return;
      end
      if (poison_possible(la)) begin
        e.may_poison = 1;
        e.poison_lines.push_back(la);
      end

      l = get_line(la);
      value = word_of(l, w);
      tag = tag_of(l, w);
      head = l.head_unknown[w];

      if (!privileged_op && tag[TAG_FORWARD]) begin
        if (hops >= int'(hop_limit)) begin
          e.status = ST_HOP_LIMIT;
          return;
        end
        e.needs_data = 1;
        begin
          request_t next;
          next = r;
          next.addr = value[33:0];
          perform(e, next, hops + 1);
        end
        return;
      end

      if (!privileged_op && tag[TAG_TRAP]) begin
        e.status = ST_TRAP;
        return;
      end

      case (r.opcode)
        OP_LOAD, OP_PRIV_READ: begin
          e.data = value;
          if (head) e.care = 64'hFFFF_FFFF_FFFF_FF00;
          e.needs_data = 1;
        end
        OP_STORE: begin
          if (tag[TAG_WAITERS]) begin
            e.status = ST_RETRY;
          end else begin
            value = r.data;
            e.needs_data = 1;
          end
        end
        OP_FETCH_ADD: begin
          if (tag[TAG_WAITERS]) begin
            e.status = ST_RETRY;
          end else begin
            e.data = value;
            value = value + r.data;
            e.needs_data = 1;
          end
        end
        OP_LOAD_FULL: begin
          if (tag[TAG_FULL]) begin
            e.data = value;
            if (head) e.care = 64'hFFFF_FFFF_FFFF_FF00;
            if (r.consume) tag[TAG_FULL] = 0;
            e.needs_data = 1;
          end else if (!r.wait_flag) begin
            e.status = ST_RETRY;
          end else if (free_records() <= 0 || pool_lost) begin
            e.status = ST_POOL_FULL;
          end else begin
            waiter_t wt;
            wt.thread = r.thread;
            wt.request = r.request;
            wt.consume = r.consume;
            waiters[r.addr].push_front(wt);
            pool_in_use++;
            value = '0;
            head = 1;
            tag[TAG_WAITERS] = 1;
            e.waiting = 1;
            e.needs_data = 1;
            e.wait_addr = r.addr;
            // interface, Ordering: with the line's SCRUB in flight the load may also have been
            // performed ahead of its word's cancel, and then it is answered with retry
            e.scrub_race = scrubbed_at.exists(la) && !scrub_acked_at.exists(la);
          end
        end
        OP_STORE_EMPTY: begin
          if (tag[TAG_FULL]) begin
            e.status = ST_RETRY;
          end else begin
            value = r.data;
            head = 0;
            tag[TAG_FULL] = 1;
            e.needs_data = 1;
            // interface, Waiting and waking: a waiters bit with no chain in the pool wakes nobody
            tag[TAG_WAITERS] = 0;
            if (waiters.exists(r.addr) && waiters[r.addr].size() != 0) wake(r.addr, r.data);
          end
        end
        OP_PRIV_WRITE: begin
          if (tag[TAG_WAITERS]) begin
            e.status = ST_RETRY;
          end else begin
            value = r.data;
            head = 0;
            tag[2:0] = r.tag_operand[2:0];
            e.needs_data = 1;
          end
        end
        OP_TAG_READ: begin
          e.data = {60'b0, tag};
        end
        default: ;
      endcase

      l.data[64*w +: 64] = value;
      l.tags[4*w +: 4] = tag;
      l.head_unknown[w] = head;
      if (l != lines[la]) begin
        e.changed = 1;
        e.changed_line = la;
      end
      // interface, Write beat: an operation that writes its word makes the line dirty even when
      // the value written equals the old one (a fetch-add of zero, a store of the same value)
      if (!e.changed && e.status == ST_OK && (e.waiting ||
          r.opcode inside {OP_STORE, OP_FETCH_ADD, OP_STORE_EMPTY, OP_PRIV_WRITE}))
        history[la].push_back(l);
      set_line(la, l);
    endfunction

    function void wake(bit [33:0] addr, bit [63:0] value);
      wake_group_t g;
      g.addr = addr;
      g.value = value;
      foreach (waiters[addr][i]) begin
        bit [21:0] t;
        t = waiters[addr][i].thread;
        g.members.push_back(t);
        g.consume.push_back(waiters[addr][i].consume);
        if (pending.exists(t)) begin
          pending[t].woken = 1;
          pending[t].group = next_group;
        end
      end
      pool_in_use -= waiters[addr].size();
      waiters.delete(addr);
      groups[next_group] = g;
      group_of_word[addr] = next_group;
      next_group++;
    endfunction

    // an operation was accepted at the mesh port
    function void accept(request_t r);
      expect_t e;
      e.req = r;
      e.accept_cycle = cycle;
      e.accept_open = open_cycles;
      e.group = -1;
      if (pending.exists(r.thread))
        fail($sformatf("bench: thread %h reused while in flight", r.thread));
      perform(e, r, 0);
      if (tracing && (r.addr[33:3] == trace_line || (e.changed && e.changed_line == trace_line)))
        $display("[%0d] trace: accepted thread %h opcode %0d addr %h data %h wait %0d consume %0d tag operand %h: expect status %0d data %h%s",
                 cycle, r.thread, r.opcode, r.addr, r.data, r.wait_flag, r.consume, r.tag_operand, e.status, e.data,
                 e.waiting ? " (waits)" : "");
      if (!e.may_poison && (e.status == ST_RETRY || e.status == ST_TRAP))
        e.cache_refusal = 1;
      pending[r.thread] = e;
      accepted_count++;
    endfunction

    function bit outstanding_response(bit [21:0] thread);
      return pending.exists(thread) &&
             (!pending[thread].waiting || pending[thread].woken || pending[thread].scrub_race);
    endfunction

    // a load that waits on a word of a line under SCRUB was cancelled instead
    function void cancel_waiter(bit [21:0] thread, bit [33:0] addr);
      line_t l;
      int    w;
      if (!waiters.exists(addr)) return;
      foreach (waiters[addr][i]) begin
        if (waiters[addr][i].thread == thread) begin
          waiters[addr].delete(i);
          pool_in_use--;
          break;
        end
      end
      if (waiters[addr].size() != 0) return;
      waiters.delete(addr);
      w = int'(addr[2:0]);
      l = lines[addr[33:3]];
      l.tags[4*w + TAG_WAITERS] = 0;
      l.head_unknown[w] = 0;
      set_line(addr[33:3], l);
    endfunction

    // woken loads are left out: they may wait again and never answer
    function int unanswered();
      int n = 0;
      foreach (pending[t]) if (!pending[t].waiting) n++;
      return n;
    endfunction

    function int waiting_count();
      int n = 0;
      foreach (pending[t]) if (pending[t].waiting && !pending[t].woken) n++;
      return n;
    endfunction

    // a response left the mesh port
    function void respond(response_t p);
      expect_t e;
      bit      poison_ok;
      bit      normal_ok;
      string   what;

      responses++;
      answered_count++;
      status_count[p.status]++;
      if (!pending.exists(p.thread)) begin
        string seen;
        seen = "";
        if (latency.exists(p.thread)) seen = ", a second response to a request already answered";
        fail($sformatf("response for thread %h request %h that is not in flight (status %0d data %h)%s",
                       p.thread, p.request, p.status, p.data, seen));
        return;
      end
      e = pending[p.thread];
      if (tracing && (e.req.addr[33:3] == trace_line || (e.changed && e.changed_line == trace_line)))
        $display("[%0d] trace: response thread %h status %0d data %h", cycle, p.thread, p.status, p.data);
      latency[p.thread] = cycle - e.accept_cycle;
      answer_of[p.thread] = p;
      outcome_seen[e.req.opcode][p.status]++;
      what = $sformatf("thread %h request %h opcode %0d addr %h", p.thread, e.req.request,
                       e.req.opcode, e.req.addr);
      if (p.request != e.req.request)
        fail($sformatf("%s: response carries request ID %h", what, p.request));

      if (e.waiting && !e.woken && e.scrub_race && p.status == ST_RETRY && p.data == 0) begin
        cancel_waiter(p.thread, e.wait_addr);
        pending.delete(p.thread);
        return;
      end

      if (e.waiting && !e.woken) begin
        fail($sformatf("%s: response (status %0d) for a load that waits and was not woken", what, p.status));
        pending.delete(p.thread);
        return;
      end

      // operations accepted before a SCRUB of their line may still meet its poison
      if (e.before_scrub && p.status == ST_POISON && p.data == 0) begin
        pending.delete(p.thread);
        return;
      end

      if (e.woken) begin
        wake_group_t g;
        g = groups[e.group];
        if (p.status != ST_OK || p.data != g.value)
          fail($sformatf("%s: woken load answered status %0d data %h, expected ok %h",
                         what, p.status, p.data, g.value));
        groups[e.group].answered.push_back(p.thread);
        pending.delete(p.thread);
        return;
      end

      poison_ok = 0;
      normal_ok = 1;
      if (e.may_poison) begin
        foreach (e.poison_lines[i]) begin
          bit [30:0] la;
          la = e.poison_lines[i];
          if (poisoned_at.exists(la)) begin
            poison_ok = 1;
            if (e.needs_data) normal_ok = 0;
            else if (e.accept_cycle > poisoned_at[la] + POISON_SETTLE_CYCLES) normal_ok = 0;
          end
        end
      end

      if (p.status == ST_POISON && poison_ok && e.status != ST_ILLEGAL) begin
        if (p.data != 0) fail($sformatf("%s: poison response with data %h", what, p.data));
      end else if (e.may_poison && !normal_ok) begin
        fail($sformatf("%s: answered status %0d data %h on a poisoned line, expected poison",
                       what, p.status, p.data));
      end else if (p.status != e.status) begin
        fail($sformatf("%s: status %0d, expected %0d (data %h)", what, p.status, e.status, p.data));
      end else if (((p.data ^ e.data) & e.care) != 0) begin
        fail($sformatf("%s: data %h, expected %h", what, p.data, e.data));
      end else if (p.status == ST_OK && e.changed) begin
        bit [30:0] cl;
        cl = e.changed_line;
        if (last_read_command.exists(cl) && e.accept_cycle > last_read_command[cl] &&
            !(last_write_command.exists(cl) && last_write_command[cl] >= e.accept_cycle))
          dirty_seen[cl] = 1;
      end
      pending.delete(p.thread);
    endfunction

    // the woken loads of a chain whose records were lost with a poisoned pool line never answer
    function void lose_group(bit [33:0] addr);
      int gid;
      if (!group_of_word.exists(addr)) return;
      gid = group_of_word[addr];
      foreach (groups[gid].members[i]) pending.delete(groups[gid].members[i]);
      records_lost += groups[gid].members.size();
      groups.delete(gid);
      group_of_word.delete(addr);
    endfunction

    // woken loads are resolved once the bench has let the block go quiet
    function void settle_groups();
      foreach (groups[gid]) begin
        wake_group_t g;
        int consumers;
        int consumers_answered;
        int rewaiting;
        line_t l;
        bit [30:0] la;
        int w;
        g = groups[gid];
        consumers = 0;
        consumers_answered = 0;
        rewaiting = 0;
        foreach (g.members[i]) begin
          bit answered;
          answered = 0;
          foreach (g.answered[j]) if (g.answered[j] == g.members[i]) answered = 1;
          if (g.consume[i]) begin
            consumers++;
            if (answered) consumers_answered++;
          end
          if (!answered) rewaiting++;
        end
        if (consumers == 0 && rewaiting != 0)
          fail($sformatf("word %h: %0d woken non-consuming loads were never answered", g.addr, rewaiting));
        if (consumers != 0 && consumers_answered != 1)
          fail($sformatf("word %h: %0d of %0d woken consuming loads were answered, expected exactly one",
                         g.addr, consumers_answered, consumers));

        la = g.addr[33:3];
        w = int'(g.addr[2:0]);
        l = get_line(la);
        if (consumers != 0) begin
          l.tags[4*w + TAG_FULL] = 0;
          set_line(la, l);
        end
        foreach (g.members[i]) begin
          bit answered;
          answered = 0;
          foreach (g.answered[j]) if (g.answered[j] == g.members[i]) answered = 1;
          if (!answered && pending.exists(g.members[i])) begin
            waiter_t wt;
            wt.thread = g.members[i];
            wt.request = pending[g.members[i]].req.request;
            wt.consume = g.consume[i];
            waiters[g.addr].push_front(wt);
            pool_in_use++;
            pending[g.members[i]].woken = 0;
            pending[g.members[i]].group = -1;
            l.data[64*w +: 64] = '0;
            l.head_unknown[w] = 1;
            l.tags[4*w + TAG_WAITERS] = 1;
          end
        end
        set_line(la, l);
        group_of_word.delete(g.addr);
      end
      groups.delete();
    endfunction

    function bit wake_pending(bit [30:0] line);
      foreach (groups[gid]) if (groups[gid].addr[33:3] == line) return 1;
      return 0;
    endfunction

    // write beat on the scheduler port
    function void check_write(bit [30:0] line, bit [639:0] beat);
      bit [511:0] data;
      bit [31:0]  tags;
      int         kind[2];
      bit         reserved_zero;
      int         found;
      decode_line(beat, data, tags, kind, reserved_zero);
      if (kind[0] != 0 || kind[1] != 0)
        fail($sformatf("write beat of line %h has wrong check bits (codeword syndromes %0d %0d)",
                       line, kind[0], kind[1]));
      if (!reserved_zero || beat[512 + 16 +: 38] != 0 || beat[576 + 16 +: 38] != 0)
        fail($sformatf("write beat of line %h has reserved bits set", line));
      if (in_pool(line)) return;
      if (poisoned_at.exists(line))
        fail($sformatf("write beat of poisoned line %h", line));
      void'(get_line(line));
      found = -1;
      for (int i = history[line].size() - 1; i >= 0; i--) begin
        if (line_matches(history[line][i], data, tags)) begin
          found = i;
          break;
        end
      end
      // A write of an equal value leaves two equal states. The beat is taken as the first of them,
      // so that a later beat owed to that write still finds a state after the last one written.
      while (found > 1 && history[line][found - 1] == history[line][found]) found--;
      // woken loads not yet settled can leave their word emptied, or emptied with waiters again
      if (found < 0) begin
        foreach (groups[gid]) begin
          if (groups[gid].addr[33:3] == line) begin
            line_t guess;
            int    w;
            w = int'(groups[gid].addr[2:0]);
            guess = lines[line];
            guess.tags[4*w + TAG_FULL] = 0;
            if (line_matches(guess, data, tags)) return;
            guess.data[64*w +: 64] = '0;
            guess.head_unknown[w] = 1;
            guess.tags[4*w + TAG_WAITERS] = 1;
            if (line_matches(guess, data, tags)) return;
          end
        end
      end
      if (found < 0) begin
        line_t now;
        now = lines[line];
        fail($sformatf("write beat of line %h matches no state of the line since its last write (%0d states kept)",
                       line, history[line].size()));
        for (int w = 0; w < 8; w++)
          if (data[64*w +: 64] != now.data[64*w +: 64] || tags[4*w +: 4] != now.tags[4*w +: 4])
            $display("    word %0d written %h tag %h, model now %h tag %h", w, data[64*w +: 64],
                     tags[4*w +: 4], now.data[64*w +: 64], now.tags[4*w +: 4]);
        return;
      end
      // woken loads not yet settled can bring the line back to the state last written
      if (found == 0 && !wake_pending(line))
        fail($sformatf("write beat of line %h that no operation has written since its last read or write beat", line));
      for (int i = 0; i < found; i++) void'(history[line].pop_front());
    endfunction

    // a read beat was delivered; count its errors, codeword by codeword
    function void read_delivered(bit [30:0] line, bit [639:0] beat);
      bit [511:0] data;
      bit [31:0]  tags;
      int         kind[2];
      bit         reserved_zero;
      int         singles;
      int         doubles;
      decode_line(beat, data, tags, kind, reserved_zero);
      singles = (kind[0] == 1) + (kind[1] == 1);
      doubles = (kind[0] == 2) + (kind[1] == 2);
      ecc_corrected += singles;
      ecc_uncorrected += doubles;
      if (singles + doubles != 0) ecc_last = {doubles != 0, line};
      if (doubles != 0 && !poisoned_at.exists(line) && !read_before_scrub(line))
        poisoned_at[line] = cycle;
    endfunction

    // a beat of a read issued before the acknowledge of a SCRUB of the line is overwritten by that SCRUB
    function bit read_before_scrub(bit [30:0] line);
      if (!scrubbed_at.exists(line) || !last_read_command.exists(line)) return 0;
      if (last_read_command[line] < scrubbed_at[line]) return 1;
      return !scrub_acked_at.exists(line) || last_read_command[line] < scrub_acked_at[line];
    endfunction

    // the loads waiting on the words of a line are answered once each, and their records freed
    function void answer_waiters(bit [30:0] line, bit [3:0] status);
      bit [33:0] words[$];
      foreach (waiters[addr]) if (addr[33:3] == line) words.push_back(addr);
      foreach (words[k]) begin
        foreach (waiters[words[k]][i]) begin
          bit [21:0] t;
          t = waiters[words[k]][i].thread;
          if (!pending.exists(t)) continue;
          pending[t].waiting = 0;
          pending[t].status = status;
          pending[t].data = '0;
          pending[t].care = '1;
          pending[t].hops = 0;
          pending[t].accept_cycle = cycle;
          pending[t].accept_open = open_cycles;
        end
        pool_in_use -= waiters[words[k]].size();
        waiters.delete(words[k]);
      end
    endfunction

    // SCRUB written: its waiting loads are performed again without waiting, on the cleared word
    function void scrub(bit [30:0] line);
      line_t l;
      void'(get_line(line));
      l = '0;
      if (!poison_possible(line)) answer_waiters(line, ST_RETRY);
      poisoned_at.delete(line);
      scrubbed_at[line] = cycle;
      scrub_acked_at.delete(line);
      foreach (pending[t]) begin
        if (pending[t].req.addr[33:3] == line) pending[t].before_scrub = 1;
        foreach (pending[t].poison_lines[i])
          if (pending[t].poison_lines[i] == line) pending[t].before_scrub = 1;
      end
      lines[line] = l;
      history[line].push_back(l);
    endfunction

    function void scrub_acknowledged(bit [30:0] line);
      scrub_acked_at[line] = cycle;
    endfunction

  endclass

  ems_model model = new();

endpackage
