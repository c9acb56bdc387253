module ems_ingress
  import ems_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [143:0] mreq_data,

  output logic         mesh_op_valid,
  output op_t          mesh_op,
  input  logic         mesh_op_ready,

  input  logic         response_credit_ok,
  input  logic         retry_room_ok,
  input  logic         sweep_busy,
  output logic         mesh_accept
);

  // bits 143:137 of a request are reserved and are not stored
  localparam int FIELDS_W = REQ_TAGOP_LO + 4;

  logic                accept;
  logic                pin_valid;
  logic [FIELDS_W-1:0] pin_data;

  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic [FIELDS_W-1:0] skid_head;
  logic [FIELDS_W-1:0] skid_tail;
  logic                skid_empty;
  logic                take;
  logic                take_skid;
  logic                push_skid;
  logic                load_head_from_tail;
  logic                load_head_from_pin;
  logic                load_tail;
  logic                room;
  logic [FIELDS_W-1:0] head;

  // pin register
  assign accept = mreq_valid & mreq_ready;

  always_ff @(posedge clk) begin
    if (reset)
      pin_valid <= 1'b0;
    else
      pin_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      pin_data <= mreq_data[FIELDS_W-1:0];
  end

  assign mesh_accept = pin_valid;

  // skid buffer
  // The pin register never holds a request for more than one cycle: what the
  // tag pipe does not take moves into the skid buffer, which lies ahead of it
  // in arrival order.
  assign skid_empty = (skid_count == 2'd0);
  assign mesh_op_valid = pin_valid | ~skid_empty;
  assign take = mesh_op_valid & mesh_op_ready;
  assign take_skid = take & ~skid_empty;
  assign push_skid = pin_valid & ~(take & skid_empty);
  assign skid_count_next = skid_count - {1'b0, take_skid} + {1'b0, push_skid};

  assign load_head_from_tail = take_skid & (skid_count == 2'd2);
  assign load_head_from_pin = push_skid & ((skid_count == 2'd0) | ((skid_count == 2'd1) & take_skid));
  assign load_tail = push_skid & (((skid_count == 2'd1) & ~take_skid) | ((skid_count == 2'd2) & take_skid));

  always_ff @(posedge clk) begin
    if (reset)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge clk) begin
    if (load_head_from_tail)
      skid_head <= skid_tail;
    else if (load_head_from_pin)
      skid_head <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (load_tail)
      skid_tail <= pin_data;
  end

  // ready for the next cycle
  // A request accepted next cycle moves into the skid buffer one cycle after
  // that if the tag pipe stalls, so the buffer plus the pin register may hold
  // at most one request after this edge. The pin register counts as full
  // whenever mreq_ready is high, so mreq_valid stays out of this path.
  assign room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~mreq_ready);

  always_ff @(posedge clk) begin
    if (reset)
      mreq_ready <= 1'b0;
    else
      mreq_ready <= room & response_credit_ok & retry_room_ok & ~sweep_busy;
  end

  // request decode
  assign head = skid_empty ? pin_data : skid_head;

  always_comb begin
    mesh_op.data = head[REQ_DATA_LO +: 64];
    mesh_op.addr = head[REQ_ADDR_LO +: WADDR_W];
    mesh_op.opcode = head[REQ_OP_LO +: 4];
    mesh_op.thread = head[REQ_TID_LO +: TID_W];
    mesh_op.request = head[REQ_RID_LO +: RID_W];
    mesh_op.wait_flag = head[REQ_WAIT];
    mesh_op.consume = head[REQ_CONSUME];
    mesh_op.privileged = head[REQ_PRIV];
    mesh_op.tag_operand = head[REQ_TAGOP_LO +: 4];
    mesh_op.hops = 4'd0;
    mesh_op.source = SRC_MESH;
  end

  skid_no_overflow: assert property (@(posedge clk) disable iff (reset)
    !(push_skid && (skid_count == 2'd2) && !take_skid));

endmodule
