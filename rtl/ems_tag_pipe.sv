module ems_tag_pipe
  import ems_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       sweep_busy,
  input  logic [3:0]                 hop_limit,

  // issue arbiter
  input  logic                       mesh_op_valid,
  input  op_t                        mesh_op,
  output logic                       mesh_op_ready,
  input  logic                       redecide_valid,
  input  op_t                        redecide_op,
  input  logic [ENTRY_W-1:0]         redecide_entry,
  output logic                       redecide_ready,
  input  logic                       walker_op_valid,
  input  op_t                        walker_op,
  output logic                       walker_op_ready,
  input  logic                       walker_busy,
  input  logic                       retry_room_ok,
  input  logic                       mesh_event_ok,
  input  logic                       mesh_wake_ok,
  output logic                       mesh_event_take,
  output logic                       mesh_wake_take,
  input  logic                       claim_ok,
  input  logic                       walker_claim_ok,
  output logic                       t0_may_claim,
  output logic                       t1_may_claim,
  output logic                       t2_may_claim,

  // fill allocation in the tag cache
  input  logic                       alloc_valid,
  input  logic [ENTRY_W-1:0]         alloc_entry,
  input  logic [LADDR_W-1:0]         alloc_line,
  input  logic [1:0]                 alloc_way,
  input  logic                       alloc_poison,
  input  logic                       alloc_wait,
  output logic                       alloc_done,
  output logic [ENTRY_W-1:0]         alloc_done_entry,

  // tag cache
  output logic                       tc_read_valid,
  output logic [7:0]                 tc_read_set,
  input  logic [3:0][33:0]           tc_line_tags,
  input  logic [3:0][31:0]           tc_word_tags,
  output logic                       tc_linetag_write,
  output logic [1:0]                 tc_linetag_way,
  output logic [7:0]                 tc_linetag_set,
  output logic [33:0]                tc_linetag_data,
  output logic                       tc_wordtag_write,
  output logic [1:0]                 tc_wordtag_way,
  output logic [7:0]                 tc_wordtag_set,
  output logic [31:0]                tc_wordtag_data,
  output logic [7:0]                 plru_set,
  input  logic [1:0]                 plru_victim,
  output logic                       plru_touch,
  output logic [7:0]                 plru_touch_set,
  output logic [1:0]                 plru_touch_way,

  // tracker: pinned ways of the T1 set
  output logic [7:0]                 pin_set,
  input  logic [3:0]                 pin_ways,

  // tracker: T1 compare and T2 lookup
  output logic [LADDR_W-1:0]         early_line,
  input  logic [TRACKER_ENTRIES-1:0] early_hit,
  output logic                       lookup_valid,
  output logic [TRACKER_ENTRIES-1:0] lookup_hit,
  output logic [LADDR_W-1:0]         lookup_line,
  output logic [2:0]                 lookup_word,
  input  logic                       tracker_hit,
  input  logic [ENTRY_W-1:0]         tracker_hit_entry,
  input  logic [31:0]                tracker_tags,
  input  logic [3:0]                 tracker_word_tag,
  input  logic                       tracker_tags_valid,
  input  logic                       tracker_evicting,
  input  logic                       tracker_write_pending,
  input  logic                       tracker_fill_wait,
  input  logic                       tracker_redecide_pending,
  input  logic                       tracker_poison,
  input  logic                       tracker_cached,
  input  logic [1:0]                 tracker_way,
  input  logic [SLOT_W-1:0]          tracker_slot,

  // tracker: T2 update and claim
  output logic                       t2_tag_write,
  output logic [31:0]                t2_tags,
  output logic                       t2_modify,
  output logic                       t2_touch,
  output logic                       t2_redecide_pass,
  output logic                       t2_park_redecide,
  output logic                       t2_claim,
  output logic [31:0]                t2_claim_tags,
  output logic                       t2_claim_tags_valid,
  output logic                       t2_claim_scrub,
  output logic                       t2_claim_reserved,
  output logic                       t2_claim_cached,
  output logic [1:0]                 t2_claim_way,
  input  logic [ENTRY_W-1:0]         claim_entry,
  input  logic [SLOT_W-1:0]          claim_slot,

  // waiter pool
  input  logic                       pool_available,
  input  logic [7:0]                 pool_index,
  output logic                       pool_take,

  // T3
  input  logic [TRACKER_ENTRIES-1:0] entry_resident,
  input  logic [TRACKER_ENTRIES-1:0] entry_parked,
  output logic                       t3_rsp_valid,
  output response_t                  t3_rsp,
  output logic                       t3_dispatch_valid,
  output action_t                    t3_dispatch,
  input  logic                       dispatch_ready,
  output logic                       park_valid,
  output action_t                    park_action,
  output logic [ENTRY_W-1:0]         park_entry,
  output logic                       park_redecide,
  output logic                       woken_park_release,
  output logic                       decide_event_release,
  output logic                       decide_wake_release,
  output logic                       record_lost,
  output logic                       scrub_taken,
  output logic                       scrub_refused
);

  localparam int INDEX_W = $clog2(TRACKER_ENTRIES);
  localparam int REPLAY_DEPTH = 6;
  localparam int REPLAY_W = $clog2(REPLAY_DEPTH);

  // T0 issue
  logic issue_redecide;
  logic issue_alloc;
  logic issue_walker;
  logic issue_replay;
  logic issue_mesh;
  logic issue_valid;
  logic piggyback;
  logic later_cancel;
  logic walker_unclaimed;
  logic mesh_event_op;
  logic mesh_wake_op;
  logic mesh_tokens_ok;
  logic replay_event_op;
  logic replay_wake_op;
  logic replay_ready;
  logic mesh_room;
  op_t  issue_op;

  // replay queue
  op_t                 replay_op [REPLAY_DEPTH];
  logic [REPLAY_W-1:0] replay_next;
  logic [REPLAY_W-1:0] replay_tail;
  logic [REPLAY_W:0]   replay_count;
  logic [REPLAY_DEPTH-1:0] replay_waiting;
  logic                replay_push;
  logic                replay_pop;
  op_t                 replay_push_op;

  logic t1_valid;
  logic t1_first_issue;
  logic t1_tokenless;
  logic t2_valid;
  logic t2_first_issue;
  logic t2_tokenless;
  logic t3_bounce;

  assign piggyback = redecide_valid & alloc_valid & (redecide_entry == alloc_entry);

  // The cancels of a scrub after the one to word 0 hit the entry that it holds,
  // so like the scrub they go without a free entry.
  assign later_cancel = (walker_op.source == SRC_CANCEL) & (walker_op.addr[2:0] != 3'd0);
  assign walker_unclaimed = (walker_op.source == SRC_SCRUB) | later_cancel;

  // A mesh operation takes the tokens that it may need where it issues. One
  // that finds them out issues without them, so that it can still be decided
  // without an event, and T2 sends it to the replay queue if it would keep
  // one. The queue's operations issue again in order once their tokens are
  // free, ahead of new mesh operations. Each may park, so it also waits for
  // the room in the retry queue that the ingress checks for a new request,
  // and it keeps its place until it reaches T2. New mesh operations issue
  // only while the queue has a place for each of them that may still come
  // back.
  assign mesh_event_op = event_holder(mesh_op);
  assign mesh_wake_op = wake_holder(mesh_op);
  assign mesh_tokens_ok = (~mesh_event_op | mesh_event_ok) & (~mesh_wake_op | mesh_wake_ok);

  assign replay_event_op = event_holder(replay_op[replay_next]);
  assign replay_wake_op = wake_holder(replay_op[replay_next]);
  assign replay_ready = (|replay_waiting) & claim_ok & ~walker_busy & retry_room_ok &
                        (~replay_event_op | mesh_event_ok) & (~replay_wake_op | mesh_wake_ok);
  assign mesh_room = replay_count + (REPLAY_W+1)'(t1_valid & t1_first_issue) + (REPLAY_W+1)'(t2_valid & t2_first_issue) +
                     (REPLAY_W+1)'(t3_bounce) < (REPLAY_W+1)'(REPLAY_DEPTH);

  always_comb begin
    issue_redecide = 1'b0;
    issue_alloc = 1'b0;
    issue_walker = 1'b0;
    issue_replay = 1'b0;
    issue_mesh = 1'b0;
    if (!sweep_busy) begin
      if (redecide_valid)
        issue_redecide = 1'b1;
      else if (alloc_valid & ~alloc_wait)
        issue_alloc = 1'b1;
      else if (walker_op_valid & (walker_claim_ok | walker_unclaimed))
        issue_walker = 1'b1;
      else if (replay_ready)
        issue_replay = 1'b1;
      else if (mesh_op_valid & claim_ok & ~walker_busy & mesh_room)
        issue_mesh = 1'b1;
    end
  end

  assign redecide_ready = ~sweep_busy;
  assign walker_op_ready = issue_walker;
  assign mesh_op_ready = issue_mesh;
  assign issue_valid = issue_redecide | issue_alloc | issue_walker | issue_replay | issue_mesh;
  assign mesh_event_take = (issue_replay & replay_event_op) | (issue_mesh & mesh_tokens_ok & mesh_event_op);
  assign mesh_wake_take = (issue_replay & replay_wake_op) | (issue_mesh & mesh_tokens_ok & mesh_wake_op);
  // A scrub may go without a free entry, since the cancel ahead of it has
  // brought its line into the tracker. It then counts no claim. The later
  // cancels never claim, and a claim counted for them could leave the scrub of
  // a poisoned line without one and refuse it.
  assign t0_may_claim = (issue_walker & walker_claim_ok & ~later_cancel) | issue_replay | issue_mesh;

  always_comb begin
    issue_op = mesh_op;
    if (issue_redecide)
      issue_op = redecide_op;
    else if (issue_walker)
      issue_op = walker_op;
    else if (issue_replay)
      issue_op = replay_op[replay_next];
    if (issue_alloc)
      issue_op.addr = {alloc_line, 3'd0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_next <= '0;
      replay_tail <= '0;
      replay_count <= '0;
      replay_waiting <= '0;
    end else begin
      for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
        if (issue_replay & (replay_next == REPLAY_W'(slot)))
          replay_waiting[slot] <= 1'b0;
        if (replay_push & (replay_tail == REPLAY_W'(slot)))
          replay_waiting[slot] <= 1'b1;
      end
      if (issue_replay)
        replay_next <= (replay_next == REPLAY_W'(REPLAY_DEPTH - 1)) ? '0 : replay_next + 1'b1;
      if (replay_push)
        replay_tail <= (replay_tail == REPLAY_W'(REPLAY_DEPTH - 1)) ? '0 : replay_tail + 1'b1;
      replay_count <= replay_count + (REPLAY_W+1)'(replay_push) - (REPLAY_W+1)'(replay_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_push)
      replay_op[replay_tail] <= replay_push_op;
  end

  // the allocation takes this slot of the line-tag macros for its write
  assign alloc_done = issue_alloc | (issue_redecide & piggyback);
  assign alloc_done_entry = alloc_entry;
  assign tc_read_valid = issue_valid & ~alloc_done;
  assign tc_read_set = issue_op.addr[10:3];
  assign tc_linetag_write = alloc_done;
  assign tc_linetag_way = alloc_way;
  assign tc_linetag_set = alloc_line[7:0];
  assign tc_linetag_data = {9'd0, alloc_poison, 1'b1, alloc_line[30:8]};

  // T1 registers
  op_t        t1_op;
  logic       t1_replay;
  logic       t1_redecide;
  logic       t1_alloc;
  logic       t1_alloc_only;
  logic       t1_alloc_poison;

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
      t1_may_claim <= 1'b0;
    end else begin
      t1_valid <= issue_valid;
      t1_may_claim <= t0_may_claim;
    end
  end

  // a first issue follows the operations still waiting in the replay queue
  logic t0_line_waits;
  logic t1_line_waits_t0;

  always_comb begin
    t0_line_waits = 1'b0;
    for (int slot = 0; slot < REPLAY_DEPTH; slot++)
      t0_line_waits = t0_line_waits | (replay_waiting[slot] & (replay_op[slot].addr[33:3] == mesh_op.addr[33:3]));
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      t1_line_waits_t0 <= t0_line_waits;
      t1_first_issue <= issue_mesh;
      t1_tokenless <= issue_mesh & ~mesh_tokens_ok;
      t1_replay <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      t1_op <= issue_op;
      t1_redecide <= issue_redecide;
      t1_alloc <= alloc_done;
      t1_alloc_only <= issue_alloc;
      t1_alloc_poison <= alloc_poison;
    end
  end

  // T1 way compare
  logic [3:0]  way_hit;
  logic        t1_cache_hit;
  logic [1:0]  t1_cache_way;
  logic        t1_cache_poison;
  logic [31:0] t1_cache_tags;
  logic [3:0]  way_valid;

  always_comb begin
    t1_cache_way = 2'd0;
    t1_cache_poison = 1'b0;
    t1_cache_tags = '0;
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = tc_line_tags[way][23];
      way_hit[way] = tc_line_tags[way][23] & (tc_line_tags[way][22:0] == t1_op.addr[33:11]);
      if (way_hit[way]) begin
        t1_cache_way = way[1:0];
        t1_cache_poison = tc_line_tags[way][24];
        t1_cache_tags = tc_word_tags[way];
      end
    end
  end

  // An allocation slot read nothing. An allocation now in T0 that replaces
  // the hit way takes the line out of the cache, so the hit becomes a miss
  // and the line is read again from memory, which holds its current tags.
  assign t1_cache_hit = (|way_hit) & ~t1_alloc &
                        ~(alloc_done & (alloc_line[7:0] == t1_op.addr[10:3]) & (alloc_way == t1_cache_way));

  // T1 victim for a claim on a miss
  op_t        t2_op;
  logic [1:0] t2_reserve_way;
  logic [3:0] pinned;
  logic [3:0] open_ways;
  logic       t1_victim_valid;
  logic [1:0] t1_victim_way;

  assign pin_set = t1_op.addr[10:3];
  assign plru_set = t1_op.addr[10:3];

  // the claim now in T2 is not yet in the tracker's pinned ways
  always_comb begin
    pinned = pin_ways;
    if (t2_valid & (t2_op.addr[10:3] == t1_op.addr[10:3]))
      pinned[t2_reserve_way] = 1'b1;
  end

  assign open_ways = ~pinned;

  always_comb begin
    t1_victim_valid = |open_ways;
    t1_victim_way = 2'd0;
    if (|(open_ways & ~way_valid)) begin
      for (int way = 3; way >= 0; way--) begin
        if (open_ways[way] & ~way_valid[way])
          t1_victim_way = way[1:0];
      end
    end else if (open_ways[plru_victim]) begin
      t1_victim_way = plru_victim;
    end else begin
      for (int way = 3; way >= 0; way--) begin
        if (open_ways[way])
          t1_victim_way = way[1:0];
      end
    end
  end

  // T1 next-state table for every value of the word's tag
  logic     hop_limit_reached;
  outcome_t table_outcome [16];
  logic [3:0] table_new_tag [16];
  logic [15:0] table_modifies;

  assign hop_limit_reached = t1_op.hops >= hop_limit;

  for (genvar tag = 0; tag < 16; tag++) begin : g_table
    ems_next_state u_next_state (
      .opcode            (t1_op.opcode),
      .privileged        (t1_op.privileged),
      .wait_flag         (t1_op.wait_flag),
      .consume           (t1_op.consume),
      .tag_operand       (t1_op.tag_operand[2:0]),
      .source            (t1_op.source),
      .hop_limit_reached (hop_limit_reached),
      .tag               (4'(tag)),
      .outcome           (table_outcome[tag]),
      .new_tag           (table_new_tag[tag]),
      .modifies          (table_modifies[tag])
    );
  end

  // T1 replay checks
  // A first issue without tokens is sent back if its outcome would keep one,
  // and a first issue on a line with an operation waiting in the replay
  // queue, or on its way there from T3, follows it, so the line keeps its
  // order. One that issued after a replayed operation follows it in the pipe.
  logic [15:0] table_short;
  logic        t1_line_waits;
  logic        t1_same_t2;
  op_t         t3_replay_op;

  always_comb begin
    for (int tag = 0; tag < 16; tag++)
      table_short[tag] = t1_tokenless & ((table_outcome[tag] == OUT_FORWARD) |
                                         (table_outcome[tag] == OUT_APPEND) |
                                         (table_outcome[tag] == OUT_WAKE));
  end

  always_comb begin
    t1_line_waits = t1_line_waits_t0 | (t3_bounce & (t3_replay_op.addr[33:3] == t1_op.addr[33:3]));
    for (int slot = 0; slot < REPLAY_DEPTH; slot++)
      t1_line_waits = t1_line_waits | (replay_waiting[slot] & (replay_op[slot].addr[33:3] == t1_op.addr[33:3]));
  end

  assign t1_same_t2 = t1_op.addr[33:3] == t2_op.addr[33:3];

  // T2 registers
  logic        t2_replay;
  logic        t2_line_waits;
  logic        t2_same_t3;
  logic [15:0] t2_table_short;
  logic        t2_redecide;
  logic        t2_alloc;
  logic        t2_alloc_only;
  logic        t2_alloc_poison;
  logic        t2_illegal;
  logic        t2_cache_hit;
  logic [1:0]  t2_cache_way;
  logic        t2_cache_poison;
  logic [31:0] t2_cache_tags;
  logic        t2_victim_valid;
  logic [1:0]  t2_victim_way;
  outcome_t    t2_table_outcome [16];
  logic [3:0]  t2_table_new_tag [16];
  logic [15:0] t2_table_modifies;

  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
      t2_may_claim <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t2_may_claim <= t1_may_claim;
    end
  end

  // The tracker compare is made in T1. A claim now in T2 for the same line is
  // added here, and the tracker drops entries freed since.
  logic                       same_line_claim;
  logic [TRACKER_ENTRIES-1:0] claim_onehot;

  assign early_line = t1_op.addr[33:3];
  assign same_line_claim = t2_claim & (t1_op.addr[33:3] == t2_op.addr[33:3]);

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      claim_onehot[entry] = same_line_claim & (claim_entry == entry[ENTRY_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      lookup_hit <= '0;
    else
      lookup_hit <= t1_valid ? (early_hit | claim_onehot) : '0;
  end

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      t2_op <= t1_op;
      t2_redecide <= t1_redecide;
      t2_alloc <= t1_alloc;
      t2_alloc_only <= t1_alloc_only;
      t2_alloc_poison <= t1_alloc_poison;
      t2_illegal <= table_outcome[0] == OUT_ILLEGAL;
      t2_cache_hit <= t1_cache_hit;
      t2_cache_way <= t1_cache_way;
      t2_cache_poison <= t1_cache_poison;
      t2_cache_tags <= t1_cache_tags;
      t2_victim_valid <= t1_victim_valid;
      t2_victim_way <= t1_victim_way;
      t2_reserve_way <= t1_cache_hit ? t1_cache_way : t1_victim_way;
      t2_table_outcome <= table_outcome;
      t2_table_new_tag <= table_new_tag;
      t2_table_modifies <= table_modifies;
      t2_first_issue <= t1_first_issue;
      t2_tokenless <= t1_tokenless;
      t2_replay <= t1_replay;
      t2_line_waits <= t1_first_issue & t1_line_waits;
      t2_same_t3 <= t1_same_t2;
      t2_table_short <= table_short;
    end
  end

  // T2 current tag, tracker over tag cache
  logic [2:0]  word;
  logic        scrub;
  logic        cancel;
  logic        answerable;
  logic        fresh;
  logic [3:0]  current_tag;
  logic [31:0] base_tags;
  outcome_t    outcome;
  logic [3:0]  new_tag;
  logic        modifies;
  logic [31:0] merged_tags;
  logic        tag_changes;

  assign word = t2_op.addr[2:0];
  assign scrub = t2_op.source == SRC_SCRUB;
  assign cancel = t2_op.source == SRC_CANCEL;
  assign answerable = (t2_op.source == SRC_MESH) | (t2_op.source == SRC_REISSUE);
  assign fresh = ~t2_redecide & ~t2_alloc_only;
  assign lookup_valid = t2_valid;
  assign lookup_line = t2_op.addr[33:3];
  assign lookup_word = word;

  assign current_tag = tracker_hit ? tracker_word_tag : t2_cache_tags[4 * word +: 4];
  assign base_tags = tracker_hit ? tracker_tags : t2_cache_tags;
  assign outcome = t2_table_outcome[current_tag];
  assign new_tag = t2_table_new_tag[current_tag];
  assign modifies = t2_table_modifies[current_tag] | scrub;
  assign tag_changes = (new_tag != current_tag) | scrub;

  // Written as a select per word: a variable-position write becomes a shift
  // by a negative amount in the netlist that Yosys writes, which Verilator
  // reads as zero.
  always_comb begin
    for (int w = 0; w < 8; w++)
      merged_tags[4 * w +: 4] = (word == w[2:0]) ? new_tag : base_tags[4 * w +: 4];
    if (scrub)
      merged_tags = '0;
  end

  // T2 decision
  logic known;
  logic poisoned;
  logic scrub_refuse;
  logic park_tracked;
  logic claim_unknown;
  logic respond;
  logic [3:0] respond_status;
  logic act;
  logic pool_short;
  logic line_cached;
  logic line_waits;
  logic token_short;
  logic bounce;

  assign pool_short = (outcome == OUT_APPEND) & ~pool_available;
  assign line_waits = t2_first_issue & (t2_line_waits | (t2_same_t3 & t3_bounce));

  always_comb begin
    known = 1'b0;
    poisoned = 1'b0;
    scrub_refuse = 1'b0;
    park_tracked = 1'b0;
    claim_unknown = 1'b0;
    respond = 1'b0;
    respond_status = ST_OK;
    if (t2_valid & ~t2_alloc_only & ~line_waits) begin
      if (t2_illegal) begin
        respond = 1'b1;
        respond_status = ST_ILLEGAL;
      end else if (tracker_hit) begin
        // A scrub is decided on a poisoned line like on any other, and a fresh
        // operation parks behind re-decisions there, since one of them may be a
        // scrub that it must follow. The walker's own operations get no response.
        // While the line's read is out, every operation parks behind the data
        // actions that wait for it, because the fill may still poison them.
        // An evicting line's tags stay as they are until its write command is
        // accepted, so a refusal or tag read there is answered from them and
        // keeps the refusal bound. Only data actions wait for the new read.
        if (tracker_poison & ~scrub & ~(fresh & tracker_redecide_pending)) begin
          poisoned = 1'b1;
          respond = answerable;
          respond_status = ST_POISON;
        end else if (~tracker_tags_valid | tracker_fill_wait | (tracker_evicting & outcome[3]) |
                     (fresh & tracker_redecide_pending) | (tracker_write_pending & modifies)) begin
          park_tracked = 1'b1;
        end else begin
          known = 1'b1;
        end
      // A scrub or a later cancel that misses the tracker has lost the line that
      // the cancel of word 0 brought in, or the line is poisoned. Neither claims
      // then, and the scrub is refused unless the tag cache holds the poison.
      end else if (scrub) begin
        known = t2_may_claim & t2_cache_hit & t2_cache_poison;
        scrub_refuse = ~known;
      end else if (cancel & (word != 3'd0)) begin
        known = 1'b0;
      end else if (t2_cache_hit & t2_cache_poison) begin
        poisoned = 1'b1;
        respond = answerable;
        respond_status = ST_POISON;
      end else if (t2_cache_hit) begin
        known = 1'b1;
      end else begin
        claim_unknown = 1'b1;
      end
    end
  end

  // refusals and tag reads are answered from T3
  logic known_respond;

  assign known_respond = known & (~outcome[3] | pool_short);
  assign act = known & outcome[3] & ~pool_short & ~t2_table_short[current_tag];

  // an operation sent to the replay queue is neither decided nor parked
  assign token_short = known & t2_table_short[current_tag] & ~pool_short;
  assign bounce = t2_valid & t2_first_issue &
                  (line_waits | token_short | (t2_tokenless & (park_tracked | claim_unknown)));

  logic [3:0] known_status;

  always_comb begin
    unique case (outcome)
      OUT_RETRY: known_status = ST_RETRY;
      OUT_TRAP: known_status = ST_TRAP;
      OUT_HOP_LIMIT: known_status = ST_HOP_LIMIT;
      OUT_ILLEGAL: known_status = ST_ILLEGAL;
      OUT_APPEND: known_status = ST_POOL_FULL;
      default: known_status = ST_OK;
    endcase
  end

  // claims and tracker updates
  logic claim_known;

  assign claim_known = act & ~tracker_hit;
  assign t2_claim = claim_known | (claim_unknown & ~t2_tokenless);
  assign t2_claim_tags = merged_tags;
  assign t2_claim_tags_valid = claim_known;
  assign t2_claim_scrub = scrub;
  assign t2_claim_reserved = t2_cache_hit | t2_victim_valid;
  assign t2_claim_cached = t2_cache_hit & ~t2_cache_poison;
  assign t2_claim_way = t2_cache_hit ? t2_cache_way : t2_victim_way;
  assign t2_tag_write = act & tracker_hit & tag_changes;
  assign t2_tags = merged_tags;
  assign t2_modify = act & modifies;
  assign t2_touch = t2_valid & tracker_hit;
  assign t2_redecide_pass = t2_valid & t2_redecide;
  assign t2_park_redecide = (park_tracked | claim_unknown) & ~t2_tokenless;
  assign pool_take = act & (outcome == OUT_APPEND);

  // word-tag write, also for an allocation slot
  assign line_cached = tracker_hit ? tracker_cached : t2_claim_cached;
  assign tc_wordtag_write = t2_valid & ((act & line_cached & tag_changes) | (t2_alloc & ~t2_alloc_poison));
  assign tc_wordtag_way = tracker_hit ? tracker_way : t2_cache_way;
  assign tc_wordtag_set = t2_op.addr[10:3];
  assign tc_wordtag_data = act ? merged_tags : base_tags;

  assign plru_touch = t2_valid & (t2_cache_hit | t2_alloc);
  assign plru_touch_set = t2_op.addr[10:3];
  assign plru_touch_way = t2_alloc ? tracker_way : t2_cache_way;

  // action of the operation
  action_t t2_action;

  always_comb begin
    t2_action.op = t2_op;
    t2_action.kind = ACT_READ;
    t2_action.dest = DEST_MESH;
    t2_action.operand = t2_op.data;
    t2_action.entry = tracker_hit ? tracker_hit_entry : claim_entry;
    t2_action.slot = tracker_hit ? tracker_slot : claim_slot;
    unique case (outcome)
      OUT_STORE: t2_action.kind = ACT_WRITE;
      OUT_ADD: t2_action.kind = ACT_ADD;
      OUT_FORWARD: t2_action.dest = DEST_FORWARD;
      OUT_APPEND: begin
        t2_action.kind = ACT_SWAP;
        t2_action.dest = DEST_APPEND;
        t2_action.operand = {56'd0, pool_index};
        t2_action.op.data = {56'd0, pool_index};
        t2_action.op.tag_operand[3] = current_tag[TAG_WAITERS];
      end
      OUT_WAKE: begin
        t2_action.kind = ACT_SWAP;
        t2_action.dest = DEST_WAKE;
      end
      OUT_RECORD_READ: t2_action.dest = DEST_RECORD;
      OUT_RECORD_WRITE: begin
        t2_action.kind = ACT_WRITE;
        t2_action.dest = DEST_NONE;
      end
      default: begin
      end
    endcase
  end

  // Tokens go back once T2 has decided an operation without the event that
  // they cover. A parked re-decision keeps both, a forward both, and an
  // append or a wake the one of its kind.
  logic keeps_event;
  logic keeps_wake;
  logic event_release;
  logic wake_release;

  assign keeps_event = t2_park_redecide | (act & ((outcome == OUT_FORWARD) | (outcome == OUT_APPEND)));
  assign keeps_wake = t2_park_redecide | (act & ((outcome == OUT_FORWARD) | (outcome == OUT_WAKE)));
  assign event_release = t2_valid & ~t2_alloc_only & ~t2_tokenless & event_holder(t2_op) & ~keeps_event;
  assign wake_release = t2_valid & ~t2_alloc_only & ~t2_tokenless & wake_holder(t2_op) & ~keeps_wake;

  // T3 registers
  logic        t3_respond;
  logic        t3_act;
  logic        t3_park;
  logic        t3_scrub;
  logic        t3_record_lost;
  logic        t3_scrub_taken;
  logic        t3_scrub_refused;
  response_t   t3_response;
  action_t     t3_action;

  always_ff @(posedge clk) begin
    if (reset) begin
      t3_respond <= 1'b0;
      t3_act <= 1'b0;
      t3_park <= 1'b0;
      t3_bounce <= 1'b0;
      decide_event_release <= 1'b0;
      decide_wake_release <= 1'b0;
      t3_record_lost <= 1'b0;
      t3_scrub_taken <= 1'b0;
      t3_scrub_refused <= 1'b0;
    end else begin
      t3_respond <= respond | known_respond;
      t3_act <= act;
      t3_park <= t2_park_redecide;
      t3_bounce <= bounce;
      decide_event_release <= event_release;
      decide_wake_release <= wake_release;
      t3_record_lost <= poisoned & (t2_op.source == SRC_RECORD_READ);
      t3_scrub_taken <= t2_valid & scrub & fresh & ~scrub_refuse;
      t3_scrub_refused <= t2_valid & scrub & fresh & scrub_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      t3_scrub <= scrub;
      t3_replay_op <= t2_op;
      t3_action <= t2_action;
      t3_response.data <= (known_respond & (outcome == OUT_TAG)) ? {60'd0, current_tag} : 64'd0;
      t3_response.thread <= t2_op.thread;
      t3_response.request <= t2_op.request;
      t3_response.status <= respond ? respond_status : known_status;
    end
  end

  // the replay queue takes the operation from T3 and frees the place of one
  // that has issued again once it reaches T2
  assign replay_push = t3_bounce;
  assign replay_push_op = t3_replay_op;
  assign replay_pop = t2_valid & t2_replay;

  // T3 dispatch or park
  logic dispatch_now;

  assign dispatch_now = t3_act & ~t3_scrub & entry_resident[t3_action.entry[INDEX_W-1:0]] &
                        ~entry_parked[t3_action.entry[INDEX_W-1:0]] & dispatch_ready;

  assign t3_rsp_valid = t3_respond;
  assign t3_rsp = t3_response;
  assign t3_dispatch_valid = dispatch_now;
  assign t3_dispatch = t3_action;
  assign park_valid = (t3_act & ~dispatch_now) | t3_park;
  assign park_action = t3_action;
  assign park_entry = t3_action.entry;
  assign park_redecide = t3_park;

  // a woken load gives its response credit back while it is parked
  always_ff @(posedge clk) begin
    if (reset)
      woken_park_release <= 1'b0;
    else
      woken_park_release <= park_valid & woken_load(park_action.op);
  end

  // a waiter record read from a poisoned line ends the walker's chain
  assign record_lost = t3_record_lost;

  // the walker holds a scrub from the register port until T2 has taken it
  assign scrub_taken = t3_scrub_taken;
  assign scrub_refused = t3_scrub_refused;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(t2_valid & t2_redecide & ~tracker_hit))
        else $error("re-decision missed its tracker entry");
      assert (!(t2_valid & tracker_hit & tracker_fill_wait & (known | poisoned)))
        else $error("operation settled from the tags of a line whose fill is outstanding");
      assert (!(tracker_hit & tracker_evicting & act))
        else $error("data action or tag change on an evicting line");
      assert (!(replay_push & (replay_count == (REPLAY_W+1)'(REPLAY_DEPTH))))
        else $error("replay queue overflow");
      assert (!(replay_pop & (replay_count == '0)))
        else $error("replay queue underflow");
      assert (!(t2_valid & t2_replay & (t2_tokenless | t2_first_issue)))
        else $error("replayed operation issued without its tokens");
    end
  end

endmodule
