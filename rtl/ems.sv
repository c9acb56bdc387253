module ems
  import ems_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 44
) (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic [143:0] mreq_data,

  output logic         mrsp_valid,
  input  logic         mrsp_ready,
  output logic [95:0]  mrsp_data,

  output logic         swb_valid,
  input  logic         swb_ready,
  output logic [639:0] swb_data,

  output logic         scmd_valid,
  input  logic         scmd_ready,
  output logic         scmd_write,
  output logic [30:0]  scmd_addr,
  output logic [5:0]   scmd_id,

  input  logic         srb_valid,
  input  logic [5:0]   srb_id,
  input  logic [639:0] srb_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic mreset;
  logic rreset;
  logic alloc_done;
  logic [ENTRY_W-1:0] alloc_done_entry;
  logic [ENTRY_W-1:0] alloc_entry;
  logic [LADDR_W-1:0] alloc_line;
  logic alloc_poison;
  logic alloc_valid;
  logic alloc_wait;
  logic [1:0] alloc_way;
  logic [ENTRY_W-1:0] claim_entry;
  logic claim_ok;
  logic [SLOT_W-1:0] claim_slot;
  logic credit_release;
  logic [ENTRY_W-1:0] d2_done_entry;
  logic d2_done_valid;
  response_t d2_rsp;
  logic d2_rsp_valid;
  logic dispatch_ready;
  logic [TRACKER_ENTRIES-1:0] drain_allowed;
  logic [ENTRY_W-1:0] drain_entry;
  logic drain_redecide_valid;
  logic drain_record_lost;
  logic append_drained;
  logic [7:0] append_record;
  logic ecc_corrected;
  logic ecc_corrected_both;
  logic [LADDR_W-1:0] ecc_line;
  logic ecc_uncorrected;
  logic ecc_uncorrected_both;
  logic [5:0] entries_in_use;
  logic [TRACKER_ENTRIES-1:0] entry_parked;
  logic [TRACKER_ENTRIES-1:0] entry_resident;
  logic decide_event_release;
  logic decide_wake_release;
  logic drain_event_release;
  logic drain_wake_release;
  logic mesh_event_ok;
  logic mesh_event_take;
  logic mesh_wake_ok;
  logic mesh_wake_take;
  logic retry_credit_ok;
  logic retry_credit_take;
  logic woken_park_release;
  logic [ENTRY_W-1:0] fill_done_entry;
  logic fill_done_poison;
  logic fill_done_scrub;
  logic [31:0] fill_done_tags;
  logic fill_done_valid;
  logic [LADDR_W-1:0] fill_done_line;
  logic [LADDR_W-1:0] fill_line;
  logic [ENTRY_W-1:0] fill_lookup_entry;
  logic [SLOT_W-1:0] fill_slot;
  logic [3:0] hop_limit;
  logic [2*CW_DATA_W-1:0] lb_fill_data;
  logic [SLOT_W-1:0] lb_fill_slot;
  logic lb_fill_valid;
  logic lb_read_bypass;
  logic lb_read_cw;
  logic [CW_DATA_W-1:0] lb_read_data;
  logic lb_read_grant;
  logic [SLOT_W-1:0] lb_read_slot;
  logic lb_read_valid;
  logic lb_read_write;
  logic lb_write_cw;
  logic [CW_DATA_W-1:0] lb_write_data;
  logic [SLOT_W-1:0] lb_write_slot;
  logic lb_write_valid;
  logic [LADDR_W-1:0] lookup_line;
  logic [LADDR_W-1:0] early_line;
  logic [TRACKER_ENTRIES-1:0] early_hit;
  logic [TRACKER_ENTRIES-1:0] lookup_hit;
  logic lookup_valid;
  logic [2:0] lookup_word;
  logic mesh_accept;
  op_t mesh_op;
  logic mesh_op_ready;
  logic mesh_op_valid;
  action_t park_action;
  logic [ENTRY_W-1:0] park_entry;
  logic park_redecide;
  logic park_valid;
  logic [7:0] pin_set;
  logic [3:0] pin_ways;
  logic [7:0] plru_set;
  logic plru_touch;
  logic [7:0] plru_touch_set;
  logic [1:0] plru_touch_way;
  logic [1:0] plru_victim;
  response_t poison_rsp;
  logic poison_rsp_valid;
  logic pool_available;
  logic [33:0] pool_base;
  logic pool_base_write;
  logic [8:0] pool_free;
  logic [7:0] pool_index;
  logic [8:0] pool_size;
  logic pool_take;
  logic [ENTRY_W-1:0] query_entry;
  logic [LADDR_W-1:0] query_line;
  logic [SLOT_W-1:0] query_slot;
  logic [TRACKER_ENTRIES-1:0] redecide_allowed;
  logic [ENTRY_W-1:0] redecide_entry;
  op_t redecide_op;
  logic redecide_ready;
  logic redecide_valid;
  action_t release_action;
  logic [TRACKER_ENTRIES-1:0] release_allowed;
  logic release_ready;
  logic release_valid;
  logic response_credit_ok;
  logic response_sent;
  logic retry_room_ok;
  logic [TRACKER_ENTRIES-1:0] scrub_allowed;
  logic [ENTRY_W-1:0] scrub_fill_entry;
  logic scrub_fill_ready;
  logic scrub_fill_valid;
  logic [30:0] scrub_line;
  logic [ENTRY_W-1:0] scrub_start_entry;
  logic scrub_start_valid;
  logic scrub_valid;
  logic scrub_ready;
  logic scrub_taken;
  logic scrub_refused;
  logic scrub_room_ok;
  logic sweep_busy;
  logic t0_may_claim;
  logic t1_may_claim;
  logic t2_claim;
  logic t2_claim_cached;
  logic t2_claim_reserved;
  logic t2_claim_scrub;
  logic [31:0] t2_claim_tags;
  logic t2_claim_tags_valid;
  logic [1:0] t2_claim_way;
  logic t2_may_claim;
  logic t2_modify;
  logic t2_park_redecide;
  logic t2_redecide_pass;
  logic t2_tag_write;
  logic [31:0] t2_tags;
  logic t2_touch;
  action_t t3_dispatch;
  logic t3_dispatch_valid;
  logic t3_record_lost;
  response_t t3_rsp;
  logic t3_rsp_valid;
  logic [3:0][33:0] tc_line_tags;
  logic [33:0] tc_linetag_data;
  logic [7:0] tc_linetag_set;
  logic [1:0] tc_linetag_way;
  logic tc_linetag_write;
  logic [7:0] tc_read_set;
  logic tc_read_valid;
  logic [3:0][31:0] tc_word_tags;
  logic [31:0] tc_wordtag_data;
  logic [7:0] tc_wordtag_set;
  logic [1:0] tc_wordtag_way;
  logic tc_wordtag_write;
  logic tracker_cached;
  logic tracker_evicting;
  logic tracker_hit;
  logic [ENTRY_W-1:0] tracker_hit_entry;
  logic tracker_poison;
  logic tracker_redecide_pending;
  logic [SLOT_W-1:0] tracker_slot;
  logic [31:0] tracker_tags;
  logic tracker_tags_valid;
  logic [1:0] tracker_way;
  logic [3:0] tracker_word_tag;
  logic tracker_write_pending;
  logic tracker_fill_wait;
  logic walker_busy;
  logic walker_claim_ok;
  logic walker_credit_ok;
  logic walker_credit_take;
  walker_event_t walker_event;
  logic walker_event_valid;
  op_t walker_op;
  logic walker_op_ready;
  logic walker_op_valid;
  logic walker_room_ok;
  logic [ENTRY_W-1:0] wb_push_entry;
  logic [SLOT_W-1:0] wb_push_slot;
  logic [31:0] wb_push_tags;
  logic wb_push_keep;
  logic wb_order_room;
  logic [SLOT_W-1:0] wb_read_done_slot;
  logic wb_read_done_keep;
  logic wb_push_valid;
  logic [2*CW_DATA_W-1:0] wb_read_data;
  logic wb_read_done;
  logic [ENTRY_W-1:0] wb_read_done_entry;
  logic wb_read_grant;
  logic [SLOT_W-1:0] wb_read_slot;
  logic wb_read_valid;

  // reset synchronizers
  ems_reset_sync u_mreset (
    .clk       (mclk),
    .rst_n     (mrst_n),
    .scan_mode (scan_mode),
    .reset     (mreset)
  );

  ems_reset_sync u_rreset (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .scan_mode (scan_mode),
    .reset     (rreset)
  );


  ems_ingress u_ingress (
    .clk                      (mclk),
    .reset                    (mreset),
    .mreq_valid               (mreq_valid),
    .mreq_ready               (mreq_ready),
    .mreq_data                (mreq_data),
    .mesh_op_valid            (mesh_op_valid),
    .mesh_op                  (mesh_op),
    .mesh_op_ready            (mesh_op_ready),
    .response_credit_ok       (response_credit_ok),
    .retry_room_ok            (retry_room_ok),
    .sweep_busy               (sweep_busy),
    .mesh_accept              (mesh_accept)
  );

  ems_tag_pipe #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_tag_pipe (
    .clk                      (mclk),
    .reset                    (mreset),
    .sweep_busy               (sweep_busy),
    .hop_limit                (hop_limit),
    .mesh_op_valid            (mesh_op_valid),
    .mesh_op                  (mesh_op),
    .mesh_op_ready            (mesh_op_ready),
    .redecide_valid           (redecide_valid),
    .redecide_op              (redecide_op),
    .redecide_entry           (redecide_entry),
    .redecide_ready           (redecide_ready),
    .walker_op_valid          (walker_op_valid),
    .walker_op                (walker_op),
    .walker_op_ready          (walker_op_ready),
    .walker_busy              (walker_busy),
    .retry_room_ok            (retry_room_ok),
    .mesh_event_ok            (mesh_event_ok),
    .mesh_wake_ok             (mesh_wake_ok),
    .mesh_event_take          (mesh_event_take),
    .mesh_wake_take           (mesh_wake_take),
    .claim_ok                 (claim_ok),
    .walker_claim_ok          (walker_claim_ok),
    .t0_may_claim             (t0_may_claim),
    .t1_may_claim             (t1_may_claim),
    .t2_may_claim             (t2_may_claim),
    .alloc_valid              (alloc_valid),
    .alloc_entry              (alloc_entry),
    .alloc_line               (alloc_line),
    .alloc_way                (alloc_way),
    .alloc_poison             (alloc_poison),
    .alloc_wait               (alloc_wait),
    .alloc_done               (alloc_done),
    .alloc_done_entry         (alloc_done_entry),
    .tc_read_valid            (tc_read_valid),
    .tc_read_set              (tc_read_set),
    .tc_line_tags             (tc_line_tags),
    .tc_word_tags             (tc_word_tags),
    .tc_linetag_write         (tc_linetag_write),
    .tc_linetag_way           (tc_linetag_way),
    .tc_linetag_set           (tc_linetag_set),
    .tc_linetag_data          (tc_linetag_data),
    .tc_wordtag_write         (tc_wordtag_write),
    .tc_wordtag_way           (tc_wordtag_way),
    .tc_wordtag_set           (tc_wordtag_set),
    .tc_wordtag_data          (tc_wordtag_data),
    .plru_set                 (plru_set),
    .plru_victim              (plru_victim),
    .plru_touch               (plru_touch),
    .plru_touch_set           (plru_touch_set),
    .plru_touch_way           (plru_touch_way),
    .pin_set                  (pin_set),
    .pin_ways                 (pin_ways),
    .early_line               (early_line),
    .early_hit                (early_hit),
    .lookup_hit               (lookup_hit),
    .lookup_valid             (lookup_valid),
    .lookup_line              (lookup_line),
    .lookup_word              (lookup_word),
    .tracker_hit              (tracker_hit),
    .tracker_hit_entry        (tracker_hit_entry),
    .tracker_tags             (tracker_tags),
    .tracker_word_tag         (tracker_word_tag),
    .tracker_tags_valid       (tracker_tags_valid),
    .tracker_evicting         (tracker_evicting),
    .tracker_write_pending    (tracker_write_pending),
    .tracker_fill_wait        (tracker_fill_wait),
    .tracker_redecide_pending (tracker_redecide_pending),
    .tracker_poison           (tracker_poison),
    .tracker_cached           (tracker_cached),
    .tracker_way              (tracker_way),
    .tracker_slot             (tracker_slot),
    .t2_tag_write             (t2_tag_write),
    .t2_tags                  (t2_tags),
    .t2_modify                (t2_modify),
    .t2_touch                 (t2_touch),
    .t2_redecide_pass         (t2_redecide_pass),
    .t2_park_redecide         (t2_park_redecide),
    .t2_claim                 (t2_claim),
    .t2_claim_tags            (t2_claim_tags),
    .t2_claim_tags_valid      (t2_claim_tags_valid),
    .t2_claim_scrub           (t2_claim_scrub),
    .t2_claim_reserved        (t2_claim_reserved),
    .t2_claim_cached          (t2_claim_cached),
    .t2_claim_way             (t2_claim_way),
    .claim_entry              (claim_entry),
    .claim_slot               (claim_slot),
    .pool_available           (pool_available),
    .pool_index               (pool_index),
    .pool_take                (pool_take),
    .entry_resident           (entry_resident),
    .entry_parked             (entry_parked),
    .t3_rsp_valid             (t3_rsp_valid),
    .t3_rsp                   (t3_rsp),
    .t3_dispatch_valid        (t3_dispatch_valid),
    .t3_dispatch              (t3_dispatch),
    .dispatch_ready           (dispatch_ready),
    .park_valid               (park_valid),
    .park_action              (park_action),
    .park_entry               (park_entry),
    .park_redecide            (park_redecide),
    .woken_park_release       (woken_park_release),
    .decide_event_release     (decide_event_release),
    .decide_wake_release      (decide_wake_release),
    .record_lost              (t3_record_lost),
    .scrub_taken              (scrub_taken),
    .scrub_refused            (scrub_refused)
  );

  ems_tag_cache u_tag_cache (
    .clk                      (mclk),
    .reset                    (mreset),
    .scan_en                  (scan_en),
    .sweep_busy               (sweep_busy),
    .read_valid               (tc_read_valid),
    .read_set                 (tc_read_set),
    .line_tags                (tc_line_tags),
    .word_tags                (tc_word_tags),
    .linetag_write            (tc_linetag_write),
    .linetag_way              (tc_linetag_way),
    .linetag_set              (tc_linetag_set),
    .linetag_data             (tc_linetag_data),
    .wordtag_write            (tc_wordtag_write),
    .wordtag_way              (tc_wordtag_way),
    .wordtag_set              (tc_wordtag_set),
    .wordtag_data             (tc_wordtag_data),
    .plru_set                 (plru_set),
    .plru_victim              (plru_victim),
    .plru_touch               (plru_touch),
    .plru_touch_set           (plru_touch_set),
    .plru_touch_way           (plru_touch_way)
  );

  ems_tracker #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_tracker (
    .clk                      (mclk),
    .reset                    (mreset),
    .t0_may_claim             (t0_may_claim),
    .t1_may_claim             (t1_may_claim),
    .t2_may_claim             (t2_may_claim),
    .claim_ok                 (claim_ok),
    .walker_claim_ok          (walker_claim_ok),
    .claim_entry              (claim_entry),
    .claim_slot               (claim_slot),
    .pin_set                  (pin_set),
    .pin_ways                 (pin_ways),
    .early_line               (early_line),
    .early_hit                (early_hit),
    .lookup_hit               (lookup_hit),
    .lookup_valid             (lookup_valid),
    .lookup_line              (lookup_line),
    .lookup_word              (lookup_word),
    .tracker_hit              (tracker_hit),
    .tracker_hit_entry        (tracker_hit_entry),
    .tracker_tags             (tracker_tags),
    .tracker_word_tag         (tracker_word_tag),
    .tracker_tags_valid       (tracker_tags_valid),
    .tracker_evicting         (tracker_evicting),
    .tracker_write_pending    (tracker_write_pending),
    .tracker_fill_wait        (tracker_fill_wait),
    .tracker_redecide_pending (tracker_redecide_pending),
    .tracker_poison           (tracker_poison),
    .tracker_cached           (tracker_cached),
    .tracker_way              (tracker_way),
    .tracker_slot             (tracker_slot),
    .t2_tag_write             (t2_tag_write),
    .t2_tags                  (t2_tags),
    .t2_modify                (t2_modify),
    .t2_touch                 (t2_touch),
    .t2_redecide_pass         (t2_redecide_pass),
    .t2_park_redecide         (t2_park_redecide),
    .t2_claim                 (t2_claim),
    .t2_claim_tags            (t2_claim_tags),
    .t2_claim_tags_valid      (t2_claim_tags_valid),
    .t2_claim_scrub           (t2_claim_scrub),
    .t2_claim_reserved        (t2_claim_reserved),
    .t2_claim_cached          (t2_claim_cached),
    .t2_claim_way             (t2_claim_way),
    .alloc_valid              (alloc_valid),
    .alloc_entry              (alloc_entry),
    .alloc_line               (alloc_line),
    .alloc_way                (alloc_way),
    .alloc_poison             (alloc_poison),
    .alloc_wait               (alloc_wait),
    .alloc_done               (alloc_done),
    .alloc_done_entry         (alloc_done_entry),
    .t3_dispatch_valid        (t3_dispatch_valid),
    .t3_dispatch              (t3_dispatch),
    .release_valid            (release_valid),
    .release_action           (release_action),
    .release_ready            (release_ready),
    .d2_done_valid            (d2_done_valid),
    .d2_done_entry            (d2_done_entry),
    .entry_resident           (entry_resident),
    .redecide_allowed         (redecide_allowed),
    .release_allowed          (release_allowed),
    .scrub_allowed            (scrub_allowed),
    .drain_allowed            (drain_allowed),
    .entry_parked             (entry_parked),
    .query_entry              (query_entry),
    .query_line               (query_line),
    .query_slot               (query_slot),
    .drain_redecide_valid     (drain_redecide_valid),
    .drain_entry              (drain_entry),
    .scrub_start_valid        (scrub_start_valid),
    .scrub_start_entry        (scrub_start_entry),
    .fill_lookup_entry        (fill_lookup_entry),
    .fill_slot                (fill_slot),
    .fill_line                (fill_line),
    .fill_done_valid          (fill_done_valid),
    .fill_done_entry          (fill_done_entry),
    .fill_done_tags           (fill_done_tags),
    .fill_done_poison         (fill_done_poison),
    .fill_done_scrub          (fill_done_scrub),
    .scrub_fill_valid         (scrub_fill_valid),
    .scrub_fill_entry         (scrub_fill_entry),
    .scrub_fill_ready         (scrub_fill_ready),
    .wb_push_valid            (wb_push_valid),
    .wb_push_entry            (wb_push_entry),
    .wb_push_slot             (wb_push_slot),
    .wb_push_tags             (wb_push_tags),
    .wb_push_keep             (wb_push_keep),
    .wb_order_room            (wb_order_room),
    .wb_read_done             (wb_read_done),
    .wb_read_done_entry       (wb_read_done_entry),
    .wb_read_done_slot        (wb_read_done_slot),
    .wb_read_done_keep        (wb_read_done_keep),
    .scmd_valid               (scmd_valid),
    .scmd_ready               (scmd_ready),
    .scmd_write               (scmd_write),
    .scmd_addr                (scmd_addr),
    .scmd_id                  (scmd_id),
    .entries_in_use           (entries_in_use)
  );

  ems_retry_queue #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_retry_queue (
    .clk                      (mclk),
    .reset                    (mreset),
    .scan_en                  (scan_en),
    .park_valid               (park_valid),
    .park_action              (park_action),
    .park_entry               (park_entry),
    .park_redecide            (park_redecide),
    .retry_room_ok            (retry_room_ok),
    .walker_room_ok           (walker_room_ok),
    .scrub_room_ok            (scrub_room_ok),
    .retry_credit_ok          (retry_credit_ok),
    .retry_credit_take        (retry_credit_take),
    .redecide_allowed         (redecide_allowed),
    .release_allowed          (release_allowed),
    .scrub_allowed            (scrub_allowed),
    .drain_allowed            (drain_allowed),
    .entry_parked             (entry_parked),
    .query_entry              (query_entry),
    .query_line               (query_line),
    .query_slot               (query_slot),
    .redecide_valid           (redecide_valid),
    .redecide_op              (redecide_op),
    .redecide_entry           (redecide_entry),
    .redecide_ready           (redecide_ready),
    .release_valid            (release_valid),
    .release_action           (release_action),
    .release_ready            (release_ready),
    .poison_rsp_valid         (poison_rsp_valid),
    .poison_rsp               (poison_rsp),
    .drain_redecide_valid     (drain_redecide_valid),
    .drain_entry              (drain_entry),
    .record_lost              (drain_record_lost),
    .append_drained           (append_drained),
    .append_record            (append_record),
    .drain_event_release      (drain_event_release),
    .drain_wake_release       (drain_wake_release),
    .scrub_start_valid        (scrub_start_valid),
    .scrub_start_entry        (scrub_start_entry)
  );

  ems_data_pipe u_data_pipe (
    .clk                      (mclk),
    .reset                    (mreset),
    .t3_dispatch_valid        (t3_dispatch_valid),
    .t3_dispatch              (t3_dispatch),
    .dispatch_ready           (dispatch_ready),
    .release_valid            (release_valid),
    .release_action           (release_action),
    .release_ready            (release_ready),
    .lb_read_valid            (lb_read_valid),
    .lb_read_slot             (lb_read_slot),
    .lb_read_cw               (lb_read_cw),
    .lb_read_write            (lb_read_write),
    .lb_read_bypass           (lb_read_bypass),
    .lb_read_grant            (lb_read_grant),
    .lb_read_data             (lb_read_data),
    .lb_write_valid           (lb_write_valid),
    .lb_write_slot            (lb_write_slot),
    .lb_write_cw              (lb_write_cw),
    .lb_write_data            (lb_write_data),
    .d2_rsp_valid             (d2_rsp_valid),
    .d2_rsp                   (d2_rsp),
    .walker_event_valid       (walker_event_valid),
    .walker_event             (walker_event),
    .credit_release           (credit_release),
    .d2_done_valid            (d2_done_valid),
    .d2_done_entry            (d2_done_entry)
  );

  ems_line_buffer u_line_buffer (
    .clk                      (mclk),
    .reset                    (mreset),
    .scan_en                  (scan_en),
    .lb_fill_valid            (lb_fill_valid),
    .lb_fill_slot             (lb_fill_slot),
    .lb_fill_data             (lb_fill_data),
    .lb_read_valid            (lb_read_valid),
    .lb_read_slot             (lb_read_slot),
    .lb_read_cw               (lb_read_cw),
    .lb_read_write            (lb_read_write),
    .lb_read_bypass           (lb_read_bypass),
    .lb_read_grant            (lb_read_grant),
    .lb_read_data             (lb_read_data),
    .lb_write_valid           (lb_write_valid),
    .lb_write_slot            (lb_write_slot),
    .lb_write_cw              (lb_write_cw),
    .lb_write_data            (lb_write_data),
    .wb_read_valid            (wb_read_valid),
    .wb_read_slot             (wb_read_slot),
    .wb_read_grant            (wb_read_grant),
    .wb_read_data             (wb_read_data)
  );

  ems_fill_path u_fill_path (
    .clk                      (mclk),
    .reset                    (mreset),
    .srb_valid                (srb_valid),
    .srb_id                   (srb_id),
    .srb_data                 (srb_data),
    .fill_lookup_entry        (fill_lookup_entry),
    .fill_slot                (fill_slot),
    .fill_line                (fill_line),
    .scrub_fill_valid         (scrub_fill_valid),
    .scrub_fill_entry         (scrub_fill_entry),
    .scrub_fill_ready         (scrub_fill_ready),
    .lb_fill_valid            (lb_fill_valid),
    .lb_fill_slot             (lb_fill_slot),
    .lb_fill_data             (lb_fill_data),
    .fill_done_valid          (fill_done_valid),
    .fill_done_entry          (fill_done_entry),
    .fill_done_line           (fill_done_line),
    .fill_done_tags           (fill_done_tags),
    .fill_done_poison         (fill_done_poison),
    .fill_done_scrub          (fill_done_scrub),
    .ecc_corrected            (ecc_corrected),
    .ecc_corrected_both       (ecc_corrected_both),
    .ecc_uncorrected          (ecc_uncorrected),
    .ecc_uncorrected_both     (ecc_uncorrected_both),
    .ecc_line                 (ecc_line)
  );

  ems_writeback_path #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_writeback_path (
    .clk                      (mclk),
    .reset                    (mreset),
    .wb_push_valid            (wb_push_valid),
    .wb_push_entry            (wb_push_entry),
    .wb_push_slot             (wb_push_slot),
    .wb_push_tags             (wb_push_tags),
    .wb_push_keep             (wb_push_keep),
    .wb_order_room            (wb_order_room),
    .wb_read_valid            (wb_read_valid),
    .wb_read_slot             (wb_read_slot),
    .wb_read_grant            (wb_read_grant),
    .wb_read_data             (wb_read_data),
    .wb_read_done             (wb_read_done),
    .wb_read_done_entry       (wb_read_done_entry),
    .wb_read_done_slot        (wb_read_done_slot),
    .wb_read_done_keep        (wb_read_done_keep),
    .swb_valid                (swb_valid),
    .swb_ready                (swb_ready),
    .swb_data                 (swb_data)
  );

  ems_chain_walker #(
    .EVENT_DEPTH (TRACKER_ENTRIES + 4)
  ) u_chain_walker (
    .clk                      (mclk),
    .reset                    (mreset),
    .walker_event_valid       (walker_event_valid),
    .walker_event             (walker_event),
    .record_lost              (t3_record_lost | drain_record_lost),
    .pool_base                (pool_base),
    .pool_size                (pool_size),
    .pool_base_write          (pool_base_write),
    .fill_done_valid          (fill_done_valid),
    .fill_done_line           (fill_done_line),
    .fill_done_poison         (fill_done_poison),
    .pool_take                (pool_take),
    .append_drained           (append_drained),
    .append_record            (append_record),
    .pool_available           (pool_available),
    .pool_index               (pool_index),
    .pool_free                (pool_free),
    .scrub_valid              (scrub_valid),
    .scrub_line               (scrub_line),
    .scrub_ready              (scrub_ready),
    .scrub_taken              (scrub_taken),
    .scrub_refused            (scrub_refused),
    .walker_op_valid          (walker_op_valid),
    .walker_op                (walker_op),
    .walker_op_ready          (walker_op_ready),
    .walker_credit_ok         (walker_credit_ok),
    .walker_credit_take       (walker_credit_take),
    .walker_room_ok           (walker_room_ok),
    .scrub_room_ok            (scrub_room_ok),
    .walker_busy              (walker_busy),
    .mesh_event_take          (mesh_event_take),
    .mesh_wake_take           (mesh_wake_take),
    .decide_event_release     (decide_event_release),
    .decide_wake_release      (decide_wake_release),
    .drain_event_release      (drain_event_release),
    .drain_wake_release       (drain_wake_release),
    .mesh_event_ok            (mesh_event_ok),
    .mesh_wake_ok             (mesh_wake_ok)
  );

  ems_response_queue u_response_queue (
    .clk                      (mclk),
    .reset                    (mreset),
    .t3_rsp_valid             (t3_rsp_valid),
    .t3_rsp                   (t3_rsp),
    .d2_rsp_valid             (d2_rsp_valid),
    .d2_rsp                   (d2_rsp),
    .aux_rsp_valid            (poison_rsp_valid),
    .aux_rsp                  (poison_rsp),
    .mesh_accept              (mesh_accept),
    .walker_credit_take       (walker_credit_take),
    .retry_credit_take        (retry_credit_take),
    .credit_release           (credit_release),
    .woken_park_release       (woken_park_release),
    .response_credit_ok       (response_credit_ok),
    .walker_credit_ok         (walker_credit_ok),
    .retry_credit_ok          (retry_credit_ok),
    .mrsp_valid               (mrsp_valid),
    .mrsp_ready               (mrsp_ready),
    .mrsp_data                (mrsp_data),
    .response_sent            (response_sent)
  );

  ems_registers u_registers (
    .mclk                     (mclk),
    .mreset                   (mreset),
    .rclk                     (rclk),
    .rreset                   (rreset),
    .reg_req                  (reg_req),
    .reg_ack                  (reg_ack),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_rdata                (reg_rdata),
    .hop_limit                (hop_limit),
    .pool_base                (pool_base),
    .pool_base_write          (pool_base_write),
    .pool_size                (pool_size),
    .scrub_valid              (scrub_valid),
    .scrub_line               (scrub_line),
    .scrub_ready              (scrub_ready),
    .ready_status             (~sweep_busy),
    .entries_in_use           (entries_in_use),
    .pool_free                (pool_free),
    .ecc_corrected            (ecc_corrected),
    .ecc_corrected_both       (ecc_corrected_both),
    .ecc_uncorrected          (ecc_uncorrected),
    .ecc_uncorrected_both     (ecc_uncorrected_both),
    .ecc_line                 (ecc_line),
    .response_sent            (response_sent)
  );


  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
