module ems_data_pipe
  import ems_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  t3_dispatch_valid,
  input  action_t               t3_dispatch,
  output logic                  dispatch_ready,

  input  logic                  release_valid,
  input  action_t               release_action,
  output logic                  release_ready,

  output logic                  lb_read_valid,
  output logic [SLOT_W-1:0]     lb_read_slot,
  output logic                  lb_read_cw,
  output logic                  lb_read_write,
  output logic                  lb_read_bypass,
  input  logic                  lb_read_grant,
  input  logic [CW_DATA_W-1:0]  lb_read_data,

  output logic                  lb_write_valid,
  output logic [SLOT_W-1:0]     lb_write_slot,
  output logic                  lb_write_cw,
  output logic [CW_DATA_W-1:0]  lb_write_data,

  output logic                  d2_rsp_valid,
  output response_t             d2_rsp,

  output logic                  walker_event_valid,
  output walker_event_t         walker_event,
  output logic                  credit_release,

  output logic                  d2_done_valid,
  output logic [ENTRY_W-1:0]    d2_done_entry
);

  localparam int QUEUE_DEPTH = 4;

  // dispatch queue; a release is older than a dispatch of the same cycle
  action_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]                read_pointer;
  logic [1:0]                write_pointer;
  logic [2:0]                count;
  logic [2:0]                count_pushed;
  logic [2:0]                count_next;
  logic                      push_release;
  logic                      push_dispatch;
  logic [1:0]                dispatch_position;
  logic                      pop;

  assign push_release = release_valid & release_ready;
  assign push_dispatch = t3_dispatch_valid;
  assign dispatch_position = push_release ? write_pointer + 2'd1 : write_pointer;
  assign pop = lb_read_grant;
  assign count_pushed = count + {2'b0, push_release} + {2'b0, push_dispatch};
  assign count_next = count_pushed - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      dispatch_ready <= 1'b0;
      release_ready <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, push_release} + {1'b0, push_dispatch};
      count <= count_next;
      // the grant arrives late, so it only selects between two compares
      dispatch_ready <= pop ? count_pushed <= 3'(QUEUE_DEPTH) : count_pushed <= 3'(QUEUE_DEPTH - 1);
      release_ready <= pop ? count_pushed <= 3'(QUEUE_DEPTH - 1) : count_pushed <= 3'(QUEUE_DEPTH - 2);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    always_ff @(posedge clk) begin
      if (push_release && write_pointer == 2'(e))
        queue[e] <= release_action;
      else if (push_dispatch && dispatch_position == 2'(e))
        queue[e] <= t3_dispatch;
    end
  end

  // The fields of the head that the line buffer arbitrates on are kept in
  // a register of their own, loaded a cycle ahead, so that the request and
  // its compares start from flops rather than from the queue select.
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [2:0]        word;
    logic              writes;
  } head_key_t;

  head_key_t  head_key;
  head_key_t  following_key;
  head_key_t  incoming_key;
  logic [1:0] following_pointer;

  assign following_pointer = read_pointer + 2'd1;
  assign following_key.slot = queue[following_pointer].slot;
  assign following_key.word = queue[following_pointer].op.addr[2:0];
  assign following_key.writes = queue[following_pointer].kind != ACT_READ;

  assign incoming_key.slot = push_release ? release_action.slot : t3_dispatch.slot;
  assign incoming_key.word = push_release ? release_action.op.addr[2:0] : t3_dispatch.op.addr[2:0];
  assign incoming_key.writes = (push_release ? release_action.kind : t3_dispatch.kind) != ACT_READ;

  always_ff @(posedge clk) begin
    if (count > {2'b0, pop})
      head_key <= pop ? following_key : head_key;
    else
      head_key <= incoming_key;
  end

  // D0: codeword read
  action_t     head;
  logic        d1_valid;
  action_t     d1_action;
  logic        d1_writes;
  logic        word_bypass;

  assign head = queue[read_pointer];

  assign lb_read_valid = count != 3'd0;
  assign lb_read_slot = head_key.slot;
  assign lb_read_cw = head_key.word[2];
  assign lb_read_write = head_key.writes;

  // the write in D1 reaches D2 next cycle and forwards from there
  assign d1_writes = d1_action.kind != ACT_READ;
  assign lb_read_bypass = d1_valid & d1_writes
                        & d1_action.slot == head_key.slot
                        & d1_action.op.addr[2] == head_key.word[2];
  assign word_bypass = lb_read_bypass & d1_action.op.addr[1:0] == head_key.word[1:0];

  // D1: operand with forwarding
  logic d1_cw_bypass;
  logic d1_word_bypass;

  always_ff @(posedge clk) begin
    if (reset)
      d1_valid <= 1'b0;
    else
      d1_valid <= lb_read_grant;
  end

  always_ff @(posedge clk) begin
    if (lb_read_grant) begin
      d1_action <= head;
      d1_cw_bypass <= lb_read_bypass;
      d1_word_bypass <= word_bypass;
    end
  end

  logic                       d2_valid;
  action_t                    d2_action;
  logic [3:0][63:0]           d2_codeword;
  logic [63:0]                d2_old_word;
  logic [63:0]                d2_new_word;
  logic [3:0][63:0]           d2_result;
  logic [3:0][63:0]           d1_codeword;
  logic [63:0]                d1_old_word;
  logic [1:0]                 d1_word;

  assign d1_word = d1_action.op.addr[1:0];
  assign d1_codeword = d1_cw_bypass ? d2_result : lb_read_data;

  // the new word of D2 is late, so it bypasses the word select
  always_comb begin
    if (d1_word_bypass)
      d1_old_word = d2_new_word;
    else if (d1_cw_bypass)
      d1_old_word = d2_codeword[d1_word];
    else
      d1_old_word = lb_read_data[64*d1_word +: 64];
  end

  always_ff @(posedge clk) begin
    if (reset)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_action <= d1_action;
      d2_codeword <= d1_codeword;
      d2_old_word <= d1_old_word;
    end
  end

  // D2: compute, write and answer
  logic [1:0]  d2_word;
  logic [63:0] d2_sum;

  assign d2_word = d2_action.op.addr[1:0];

  ems_dp_adder u_adder (
    .a   (d2_old_word),
    .b   (d2_action.operand),
    .sum (d2_sum)
  );

  always_comb begin
    case (d2_action.kind)
      ACT_READ: d2_new_word = d2_old_word;
      ACT_ADD:  d2_new_word = d2_sum;
      default:  d2_new_word = d2_action.operand;
    endcase
  end

  always_comb begin
    d2_result = d2_codeword;
    d2_result[d2_word] = d2_new_word;
  end

  assign lb_write_valid = d2_valid & d2_action.kind != ACT_READ;
  assign lb_write_slot = d2_action.slot;
  assign lb_write_cw = d2_action.op.addr[2];
  assign lb_write_data = d2_result;

  logic returns_value;

  always_comb begin
    case (d2_action.op.opcode)
      OP_LOAD, OP_LOAD_FULL, OP_FETCH_ADD, OP_PRIV_READ: returns_value = 1'b1;
      default: returns_value = 1'b0;
    endcase
  end

  // a store-when-empty that wakes waiters is answered here as well, a scrub's cancel is not
  assign d2_rsp_valid = d2_valid & (d2_action.dest == DEST_MESH | d2_action.dest == DEST_WAKE) &
                        (d2_action.op.source != SRC_CANCEL);
  assign d2_rsp.data = returns_value ? d2_old_word : 64'd0;
  assign d2_rsp.thread = d2_action.op.thread;
  assign d2_rsp.request = d2_action.op.request;
  assign d2_rsp.status = ST_OK;

  assign walker_event_valid = d2_valid & (d2_action.dest == DEST_FORWARD
                                        | d2_action.dest == DEST_APPEND
                                        | d2_action.dest == DEST_WAKE
                                        | d2_action.dest == DEST_RECORD);
  assign walker_event.op = d2_action.op;
  assign walker_event.dest = d2_action.dest;
  assign walker_event.old_value = d2_old_word;

  assign credit_release = d2_valid & d2_action.dest == DEST_APPEND;

  assign d2_done_valid = d2_valid;
  assign d2_done_entry = d2_action.entry;

  head_key_current: assert property (@(posedge clk) disable iff (reset)
    !(count != 3'd0 && (head_key.slot != head.slot || head_key.word != head.op.addr[2:0])));

  dispatch_has_room: assert property (@(posedge clk) disable iff (reset)
    !(t3_dispatch_valid && !dispatch_ready));

endmodule
