`timescale 1ns/1ps

module ems_mesh_agent
  import ems_ref_pkg::*;
(
  input  logic         mclk,
  input  logic         mesh_reset_n,
  input  logic         block_in_reset,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [143:0] mreq_data,

  input  logic         mrsp_valid,
  output logic         mrsp_ready,
  input  logic [95:0]  mrsp_data
);

  // settings, changed by the tests
  int  request_percent = 100;
  int  response_ready_percent = 100;
  bit  hold_responses;

  request_t queue[$];
  bit       driving;
  request_t current;
  bit       ready_reg;
  bit       taken;
  bit       ready_before;
  longint   ready_rise_cycle;
  bit       first_ready_pending;
  longint   first_ready_cycle;
  bit       first_ready_taken;
  bit [21:0] next_thread = 22'd1;

  // counters
  longint accepted;
  longint answered;
  longint last_accept_cycle;

  // response port protocol
  bit        response_stalled;
  bit [95:0] response_held;

  assign mreq_valid = driving && mesh_reset_n;
  assign mreq_data = current;
  assign mrsp_ready = ready_reg && mesh_reset_n;

  initial begin
    driving = 0;
    current = '0;
    ready_reg = 0;
  end

  function automatic bit [21:0] take_thread();
    bit [21:0] t;
    do begin
      t = next_thread;
      next_thread = (next_thread == 22'h3F_FFFF) ? 22'd1 : next_thread + 1;
    end while (model.pending.exists(t));
    return t;
  endfunction

  function automatic void send(request_t r);
    r.thread = take_thread();
    queue.push_back(r);
  endfunction

  function automatic void flush();
    queue.delete();
    driving = 0;
    taken = 0;
    first_ready_pending = 1;
    first_ready_taken = 0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !driving && !taken;
  endfunction

  always @(posedge mclk) begin
    if (!mesh_reset_n) begin
      response_stalled <= 0;
    end else begin
      if (mreq_valid && mreq_ready) begin
        accepted++;
        last_accept_cycle = cycle;
        if (block_in_reset) fail("mreq_ready high while the block is in reset");
        model.accept(current);
        taken = 1;
      end
      if (mreq_ready && !ready_before) ready_rise_cycle = cycle;
      if (mreq_ready && first_ready_pending) begin
        first_ready_pending = 0;
        first_ready_cycle = cycle;
        first_ready_taken = mreq_valid;
      end
      ready_before = mreq_ready;

      if (!block_in_reset && $isunknown({mreq_ready, mrsp_valid}))
        fail("unknown value on mreq_ready or mrsp_valid");
      if (mrsp_valid && !block_in_reset) begin
        response_t p;
        p = mrsp_data;
        if ($isunknown(mrsp_data)) fail("mrsp_data has unknown bits while mrsp_valid is high");
        if (!model.outstanding_response(p.thread))
          fail($sformatf("mrsp_valid high with thread %h request %h status %0d that no operation in flight expects",
                         p.thread, p.request, p.status));
      end
      if (response_stalled && !mrsp_valid)
        fail("mrsp_valid fell before the response was taken");
      if (response_stalled && mrsp_valid && mrsp_data != response_held)
        fail("mrsp_data changed while waiting for mrsp_ready");
      response_stalled <= mrsp_valid && !mrsp_ready;
      response_held <= mrsp_data;

      if (mrsp_valid && mrsp_ready) begin
        answered++;
        model.respond(mrsp_data);
      end
    end
  end

  always @(negedge mclk) begin
    if (!mesh_reset_n) begin
      driving = 0;
      taken = 0;
      ready_reg <= 0;
    end else begin
      if (taken) begin
        driving = 0;
        taken = 0;
      end
      if (!driving) current = {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (!driving && queue.size() != 0 && $urandom_range(99) < request_percent) begin
        current = queue.pop_front();
        driving = 1;
      end
      ready_reg <= !hold_responses && ($urandom_range(99) < response_ready_percent);
    end
  end

endmodule
