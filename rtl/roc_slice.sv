// ==========================================================================
// roc_slice.sv : one region ownership cache slice
// ==========================================================================

module roc_slice
  import roc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  // Scan ports are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    scan_out,
  input  logic                    bist_en,
  output logic                    bist_done,
  output logic [5:0]              bist_fail,
  input  logic                    idle_en,
  input  logic                    wake,
  output logic                    clock_stopped,
  output logic                    init_done,

  input  logic                    cmd0_valid,
  input  logic [CMD_W-1:0]        cmd0_data,
  input  logic                    cmd1_valid,
  input  logic [CMD_W-1:0]        cmd1_data,
  output logic [1:0]              cmd_credit,
  input  logic [1:0]              cpl0_valid,
  input  logic [2*SLICE_SLOT_W-1:0] cpl0_data,
  input  logic [1:0]              cpl1_valid,
  input  logic [2*SLICE_SLOT_W-1:0] cpl1_data,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [SLICE_RSP_W-1:0]  rsp_data,
  output logic                    snp_valid,
  input  logic                    snp_ready,
  output logic [SLICE_SNP_W-1:0]  snp_data,

  output logic                    hareq_valid,
  input  logic                    hareq_ready,
  output logic [HA_REQ_W-1:0]     hareq_data,
  output logic                    hasrsp_valid,
  input  logic                    hasrsp_ready,
  output logic [HA_SRSP_W-1:0]    hasrsp_data,
  input  logic                    harsp_valid,
  input  logic [HA_RSP_W-1:0]     harsp_data,
  input  logic                    hasnp_valid,
  output logic                    hasnp_ready,
  input  logic [HA_SNP_W-1:0]     hasnp_data,

  output logic [EVENT_W-1:0]      events
);

  // ------------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------------

  logic slice_clk;
  logic root_enable;
  logic busy;
  logic busy_next;
  logic unit_busy;

  // The core reset opens the gate through the busy register, which is set
  // while rst_n is low. Taken straight to the enable, rst_n would have to
  // cross the slice within its budget less the whole insertion delay.
  assign root_enable = busy || wake || bist_en || !idle_en;

  roc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (slice_clk)
  );

  // The busy and stopped flags run on the ungated clock, so a word that
  // arrives while the gate is closed still opens it for the next cycle.
  assign busy_next = wake
                     || cmd0_valid
                     || cmd1_valid
                     || cpl0_valid != 2'b00
                     || cpl1_valid != 2'b00
                     || harsp_valid
                     || hasnp_valid
                     || unit_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    clock_stopped <= !(root_enable || test_mode);
  end

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  assign scan_out = 1'b0;

  // ========================================================================
  // Units
  // ========================================================================

  // Arbiter selection
  logic                 select;
  logic                 select_command;
  logic                 select_replay;
  logic                 select_snoop;
  logic                 select_scan;
  logic                 select_presence;
  logic                 select_own;
  logic                 select_free;
  logic                 select_refused;
  logic                 select_reads_tag;
  logic                 select_probe;
  logic [LINE_W-1:0]    select_line;
  logic [1:0]           select_way;
  logic [1:0]           select_opcode;
  logic [REQ_TAG_W-1:0] select_tag;
  logic                 select_port;
  logic [2:0]           select_list;
  logic [5:0]           select_entry;
  logic [5:0]           select_link;
  logic                 select_deny;
  logic [1:0]           select_acquire;

  // Completions
  logic [3:0]                  done_valid;
  logic [3:0][6:0]             done_id;
  logic [3:0][OFFSET_W-1:0]    done_offset;
  logic [3:0]                  answer_valid;
  logic [1:0]                  done_error;
  logic [1:0]                  answer_error;
  logic                        harsp_error;

  // Pipeline state
  logic [1:0]          lookups_in_flight;
  logic [1:0]          queue_claims;
  logic                tag_port_taken;
  logic                probe_capture;
  logic [REGION_W-1:0] probe_region;
  logic [2:0]          probe_list;
  logic                scan_capture;
  logic                ahead_same_region;
  logic [2:0]          response_free;
  logic [2:0]          wq_free;

  // Tracker
  logic                       tracker_line_hit;
  logic [TRACKER_ENTRIES-1:0] tracker_region_hit;
  logic                       tracker_free_found;
  logic [5:0]                 tracker_free_entry;
  logic                       tracker_free_phase;
  logic                       tracker_allocate;
  logic [LINE_W-1:0]          decided_line;
  logic [TRACKER_ENTRIES-1:0] tracker_valid;

  // Pending list
  logic                 list_found;
  logic [2:0]           list_found_index;
  logic                 list_ready;
  logic                 list_can_create;
  logic                 list_can_append;
  logic [2:0]           list_new_index;
  logic                 list_create;
  logic                 list_append;
  logic                 list_block;
  logic                 list_remove;
  logic                 list_remove_retry;
  logic [REQ_TAG_W-1:0] list_tag;
  logic                 list_port;
  logic                 list_write;
  logic [5:0]           list_entry;
  logic [5:0]           list_link;
  logic                 list_release;
  logic [2:0]           list_release_index;
  logic                 list_release_deny;
  logic                 list_release_owned;
  logic [1:0]           list_release_way;
  logic                 list_stop;
  logic                 snoop_handover;
  logic                 snoop_unstop;
  logic                 list_stopped_valid;
  logic [2:0]           list_stopped;
  logic                 stop_reached;
  logic [3:0]           list_kept_ways;
  logic                 replay_request;
  logic [LINE_W-1:0]    replay_line;
  logic [REQ_TAG_W-1:0] replay_tag;
  logic                 replay_port;
  logic [1:0]           replay_opcode;
  logic [2:0]           replay_list;
  logic [5:0]           replay_entry;
  logic [5:0]           replay_link;
  logic                 replay_deny;
  logic                 replay_taken;
  logic                 pending_read;
  logic [5:0]           pending_read_address;
  logic                 pending_write;
  logic [5:0]           pending_write_address;
  logic [63:0]          pending_write_data;

  // Acquire table
  logic                acquire_match;
  logic [1:0]          acquire_match_index;
  logic                acquire_match_sent;
  logic [3:0]          acquire_held_ways;
  logic                acquire_free_found;
  logic [1:0]          acquire_free_index;
  logic [2:0]          acquire_end_list;
  logic                acquire_allocate;
  logic                acquire_victim;
  logic [1:0]          acquire_way;
  logic [2:0]          acquire_list;
  logic                acquire_end;
  logic [1:0]          acquire_index;
  logic                acquire_request;
  logic [REGION_W-1:0] acquire_region;
  logic                acquire_taken;
  logic                acquire_op_request;
  logic                acquire_op_own;
  logic [1:0]          acquire_op_index;
  logic [REGION_W-1:0] acquire_op_region;
  logic [1:0]          acquire_op_way;
  logic                acquire_op_taken;

  // Recall engine and snoops
  logic                    engine_busy;
  logic [REGION_W-1:0]     engine_region;
  logic [1:0]              engine_way;
  logic                    engine_list_valid;
  logic [2:0]              engine_list;
  logic                    victim_allowed;
  logic [3:0]              snoop_waits_on;
  logic [1:0]              snoop_queued;
  logic [REGION_W-1:0]     snoop_queued_region [2];
  logic                    recall_start;
  logic                    recall_victim;
  logic [REGION_W-1:0]     recall_region;
  logic [1:0]              recall_way;
  logic [1:0]              recall_acquire;
  logic                    recall_record_list;
  logic [2:0]              recall_list;
  logic                    recall_presence;
  logic [63:0]             recall_vector;
  logic                    recall_end;
  logic                    snoop_wait_engine;
  logic                    snoop_wait_acquire;
  logic                    snoop_answer;
  logic                    own_done;
  logic                    refused_done;
  logic                    step_request;
  logic                    step_scan;
  logic                    step_presence;
  logic                    step_free;
  logic [REGION_W-1:0]     step_region;
  logic [1:0]              step_way;
  logic                    step_taken;
  logic                    snoop_request;
  logic [REGION_W-1:0]     snoop_region;
  logic                    snoop_taken;
  logic                    release_request;
  logic [REGION_W-1:0]     release_region;
  logic [1:0]              release_acquire;
  logic                    release_taken;
  logic                    answer_request;
  logic                    answer_held;
  logic [HA_SNP_TAG_W-1:0] answer_tag;
  logic [REGION_W-1:0]     answer_region;
  logic                    answer_taken;

  // Presence write queue
  logic                    wq_bypass_hit;
  logic [63:0]             wq_bypass_vector;
  logic [3:0]              wq_drain_request;
  logic [3:0][SET_W-1:0]   wq_drain_set;
  logic [3:0][63:0]        wq_drain_vector;
  logic [SET_W-1:0]        wq_set;
  logic [1:0]              wq_way;
  logic                    wq_write;
  logic [63:0]             wq_vector;
  logic                    wq_drop;
  logic [SET_W-1:0]        wq_drop_set;
  logic [1:0]              wq_drop_way;
  logic [3:0]              wq_way_busy;
  logic [SET_W-1:0]        wq_next_set;
  logic [3:0]              wq_next_queued;
  logic [3:0]              wq_next_dirty;
  logic [3:0]              wq_next_kept;

  // Answers and events
  logic                   response_push;
  logic [SLICE_RSP_W-1:0] response_data;
  logic                   event_grant;
  logic                   event_retry;
  logic                   event_deny;
  logic                   event_error;
  logic [EVENT_W-1:0]     event_pulses;

  // SRAM ports
  logic             tag_enable;
  logic             tag_write;
  logic [SET_W-1:0] tag_address;
  logic [127:0]     tag_write_data;
  logic [127:0]     tag_read_data;
  logic [3:0]       presence_enable;
  logic [3:0]       presence_write;
  logic [3:0][SET_W-1:0] presence_address;
  logic [3:0][63:0] presence_write_data;
  logic [63:0]      presence_read_data [4];
  logic [63:0]      pending_read_data;

  // Unit busy flags
  logic input_busy;
  logic lookup_busy;
  logic pending_busy;
  logic acquire_busy;
  logic recall_busy;
  logic wq_busy;
  logic output_busy;

  // ------------------------------------------------------------------------
  // Input queues and arbiter
  // ------------------------------------------------------------------------

  roc_slice_input u_input (
    .clk                (slice_clk),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .cmd0_valid         (cmd0_valid),
    .cmd0_data          (cmd0_data),
    .cmd1_valid         (cmd1_valid),
    .cmd1_data          (cmd1_data),
    .cmd_credit         (cmd_credit),
    .cpl0_valid         (cpl0_valid),
    .cpl0_data          (cpl0_data),
    .cpl1_valid         (cpl1_valid),
    .cpl1_data          (cpl1_data),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .done_offset        (done_offset),
    .answer_valid       (answer_valid),
    .acquire_op_request (acquire_op_request),
    .acquire_op_own     (acquire_op_own),
    .acquire_op_index   (acquire_op_index),
    .acquire_op_region  (acquire_op_region),
    .acquire_op_way     (acquire_op_way),
    .acquire_op_taken   (acquire_op_taken),
    .step_request       (step_request),
    .step_scan          (step_scan),
    .step_presence      (step_presence),
    .step_free          (step_free),
    .step_region        (step_region),
    .step_way           (step_way),
    .step_taken         (step_taken),
    .snoop_request      (snoop_request),
    .snoop_region       (snoop_region),
    .snoop_taken        (snoop_taken),
    .replay_request     (replay_request),
    .replay_line        (replay_line),
    .replay_tag         (replay_tag),
    .replay_port        (replay_port),
    .replay_opcode      (replay_opcode),
    .replay_list        (replay_list),
    .replay_entry       (replay_entry),
    .replay_link        (replay_link),
    .replay_deny        (replay_deny),
    .replay_taken       (replay_taken),
    .lookups_in_flight  (lookups_in_flight),
    .queue_claims       (queue_claims),
    .tag_port_taken     (tag_port_taken),
    .response_free      (response_free),
    .wq_free            (wq_free),
    .select             (select),
    .select_command     (select_command),
    .select_replay      (select_replay),
    .select_snoop       (select_snoop),
    .select_scan        (select_scan),
    .select_presence    (select_presence),
    .select_own         (select_own),
    .select_free        (select_free),
    .select_refused     (select_refused),
    .select_reads_tag   (select_reads_tag),
    .select_probe       (select_probe),
    .select_line        (select_line),
    .select_way         (select_way),
    .select_opcode      (select_opcode),
    .select_tag         (select_tag),
    .select_port        (select_port),
    .select_list        (select_list),
    .select_entry       (select_entry),
    .select_link        (select_link),
    .select_deny        (select_deny),
    .select_acquire     (select_acquire),
    .busy               (input_busy)
  );

  // ------------------------------------------------------------------------
  // Lookup pipeline
  // ------------------------------------------------------------------------

  roc_lookup u_lookup (
    .clk                 (slice_clk),
    .rst_n               (rst_n),
    .bist_en             (bist_en),
    .init_done           (init_done),
    .select              (select),
    .select_command      (select_command),
    .select_replay       (select_replay),
    .select_snoop        (select_snoop),
    .select_scan         (select_scan),
    .select_presence     (select_presence),
    .select_own          (select_own),
    .select_free         (select_free),
    .select_refused      (select_refused),
    .select_reads_tag    (select_reads_tag),
    .select_line         (select_line),
    .select_way          (select_way),
    .select_opcode       (select_opcode),
    .select_tag          (select_tag),
    .select_port         (select_port),
    .select_list         (select_list),
    .select_entry        (select_entry),
    .select_link         (select_link),
    .select_deny         (select_deny),
    .select_acquire      (select_acquire),
    .lookups_in_flight   (lookups_in_flight),
    .queue_claims        (queue_claims),
    .tag_port_taken      (tag_port_taken),
    .probe_capture       (probe_capture),
    .probe_region        (probe_region),
    .probe_list          (probe_list),
    .scan_capture        (scan_capture),
    .ahead_same_region   (ahead_same_region),
    .tracker_line_hit    (tracker_line_hit),
    .tracker_free_found  (tracker_free_found),
    .tracker_free_entry  (tracker_free_entry),
    .tracker_free_phase  (tracker_free_phase),
    .tracker_allocate    (tracker_allocate),
    .decided_line        (decided_line),
    .list_found          (list_found),
    .list_found_index    (list_found_index),
    .list_ready          (list_ready),
    .list_can_create     (list_can_create),
    .list_can_append     (list_can_append),
    .list_new_index      (list_new_index),
    .list_stopped_valid  (list_stopped_valid),
    .list_stopped        (list_stopped),
    .list_create         (list_create),
    .list_append         (list_append),
    .list_block          (list_block),
    .list_remove         (list_remove),
    .list_tag            (list_tag),
    .list_port           (list_port),
    .list_write          (list_write),
    .list_entry          (list_entry),
    .list_link           (list_link),
    .list_release        (list_release),
    .list_release_index  (list_release_index),
    .list_release_deny   (list_release_deny),
    .list_release_owned  (list_release_owned),
    .list_release_way    (list_release_way),
    .list_remove_retry   (list_remove_retry),
    .list_kept_ways      (list_kept_ways),
    .list_stop           (list_stop),
    .snoop_handover      (snoop_handover),
    .snoop_unstop        (snoop_unstop),
    .acquire_match       (acquire_match),
    .acquire_match_sent  (acquire_match_sent),
    .acquire_held_ways   (acquire_held_ways),
    .acquire_free_found  (acquire_free_found),
    .acquire_free_index  (acquire_free_index),
    .acquire_end_list    (acquire_end_list),
    .acquire_allocate    (acquire_allocate),
    .acquire_victim      (acquire_victim),
    .acquire_way         (acquire_way),
    .acquire_list        (acquire_list),
    .acquire_end         (acquire_end),
    .acquire_index       (acquire_index),
    .engine_busy         (engine_busy),
    .engine_region       (engine_region),
    .engine_way          (engine_way),
    .engine_list_valid   (engine_list_valid),
    .engine_list         (engine_list),
    .victim_allowed      (victim_allowed),
    .snoop_waits_on      (snoop_waits_on),
    .recall_start        (recall_start),
    .recall_victim       (recall_victim),
    .recall_region       (recall_region),
    .recall_way          (recall_way),
    .recall_acquire      (recall_acquire),
    .recall_record_list  (recall_record_list),
    .recall_list         (recall_list),
    .recall_presence     (recall_presence),
    .recall_vector       (recall_vector),
    .recall_end          (recall_end),
    .snoop_wait_engine   (snoop_wait_engine),
    .snoop_wait_acquire  (snoop_wait_acquire),
    .snoop_answer        (snoop_answer),
    .own_done            (own_done),
    .refused_done        (refused_done),
    .wq_bypass_hit       (wq_bypass_hit),
    .wq_bypass_vector    (wq_bypass_vector),
    .wq_drain_request    (wq_drain_request),
    .wq_drain_set        (wq_drain_set),
    .wq_drain_vector     (wq_drain_vector),
    .wq_set              (wq_set),
    .wq_way              (wq_way),
    .wq_write            (wq_write),
    .wq_vector           (wq_vector),
    .wq_drop             (wq_drop),
    .wq_drop_set         (wq_drop_set),
    .wq_drop_way         (wq_drop_way),
    .wq_way_busy         (wq_way_busy),
    .wq_next_set         (wq_next_set),
    .wq_next_queued      (wq_next_queued),
    .wq_next_dirty       (wq_next_dirty),
    .wq_next_kept        (wq_next_kept),
    .response_push       (response_push),
    .response_data       (response_data),
    .event_grant         (event_grant),
    .event_retry         (event_retry),
    .event_deny          (event_deny),
    .event_error         (event_error),
    .busy                (lookup_busy),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .tag_address         (tag_address),
    .tag_write_data      (tag_write_data),
    .tag_read_data       (tag_read_data),
    .presence_enable     (presence_enable),
    .presence_write      (presence_write),
    .presence_address    (presence_address),
    .presence_write_data (presence_write_data),
    .presence_read_data  (presence_read_data)
  );

  // ------------------------------------------------------------------------
  // Tracker
  // ------------------------------------------------------------------------

  roc_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk           (slice_clk),
    .rst_n         (rst_n),
    .match_load    (select && select_probe),
    .match_line    (select_line),
    .match_capture (probe_capture),
    .line_hit      (tracker_line_hit),
    .region_hit    (tracker_region_hit),
    .free_found    (tracker_free_found),
    .free_entry    (tracker_free_entry),
    .free_phase    (tracker_free_phase),
    .allocate      (tracker_allocate),
    .allocate_line (decided_line),
    .entry_valid   (tracker_valid),
    .done_valid    (done_valid),
    .done_id       (done_id),
    .done_offset   (done_offset),
    .done_error    (done_error)
  );

  // ------------------------------------------------------------------------
  // Pending list
  // ------------------------------------------------------------------------

  roc_pending u_pending (
    .clk               (slice_clk),
    .rst_n             (rst_n),
    .probe_capture     (probe_capture),
    .probe_region      (probe_region),
    .ahead_same_region (ahead_same_region),
    .probe_list        (probe_list),
    .found             (list_found),
    .found_index       (list_found_index),
    .ready             (list_ready),
    .can_create        (list_can_create),
    .can_append        (list_can_append),
    .new_index         (list_new_index),
    .create            (list_create),
    .append            (list_append),
    .block             (list_block),
    .remove            (list_remove),
    .remove_retry      (list_remove_retry),
    .command_line      (decided_line),
    .command_tag       (list_tag),
    .command_port      (list_port),
    .command_write     (list_write),
    .remove_entry      (list_entry),
    .remove_link       (list_link),
    .release_list      (list_release),
    .release_index     (list_release_index),
    .release_deny      (list_release_deny),
    .release_owned     (list_release_owned),
    .release_way       (list_release_way),
    .stop              (list_stop),
    .snoop_handover    (snoop_handover),
    .snoop_unstop      (snoop_unstop),
    .stopped_valid     (list_stopped_valid),
    .stopped_list      (list_stopped),
    .stop_reached      (stop_reached),
    .kept_ways         (list_kept_ways),
    .replay_request    (replay_request),
    .replay_line       (replay_line),
    .replay_tag        (replay_tag),
    .replay_port       (replay_port),
    .replay_opcode     (replay_opcode),
    .replay_list       (replay_list),
    .replay_entry      (replay_entry),
    .replay_link       (replay_link),
    .replay_deny       (replay_deny),
    .replay_taken      (replay_taken),
    .read_enable       (pending_read),
    .read_address      (pending_read_address),
    .read_data         (pending_read_data),
    .write_enable      (pending_write),
    .write_address     (pending_write_address),
    .write_data        (pending_write_data),
    .busy              (pending_busy)
  );

  // ------------------------------------------------------------------------
  // Acquire table
  // ------------------------------------------------------------------------

  roc_acquire u_acquire (
    .clk                 (slice_clk),
    .rst_n               (rst_n),
    .harsp_valid         (harsp_valid),
    .harsp_data          (harsp_data),
    .harsp_error         (harsp_error),
    .probe_capture       (probe_capture),
    .probe_region        (probe_region),
    .ahead_same_region   (ahead_same_region),
    .decide_set          (decided_line[OFFSET_W +: SET_W]),
    .match               (acquire_match),
    .match_index         (acquire_match_index),
    .match_sent          (acquire_match_sent),
    .held_ways           (acquire_held_ways),
    .free_found          (acquire_free_found),
    .free_index          (acquire_free_index),
    .allocate            (acquire_allocate),
    .allocate_victim     (acquire_victim),
    .allocate_region     (decided_line[LINE_W-1:OFFSET_W]),
    .allocate_way        (acquire_way),
    .allocate_list       (acquire_list),
    .end_entry           (acquire_end),
    .end_index           (acquire_index),
    .end_list            (acquire_end_list),
    .snoop_queued        (snoop_queued),
    .snoop_queued_region (snoop_queued_region),
    .release_taken       (release_taken),
    .release_acquire     (release_acquire),
    .acquire_request     (acquire_request),
    .acquire_region      (acquire_region),
    .acquire_taken       (acquire_taken),
    .op_request          (acquire_op_request),
    .op_own              (acquire_op_own),
    .op_index            (acquire_op_index),
    .op_region           (acquire_op_region),
    .op_way              (acquire_op_way),
    .op_taken            (acquire_op_taken),
    .busy                (acquire_busy)
  );

  // ------------------------------------------------------------------------
  // Recall engine and snoop queue
  // ------------------------------------------------------------------------

  roc_recall #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_recall (
    .clk                  (slice_clk),
    .rst_n                (rst_n),
    .hasnp_valid          (hasnp_valid),
    .hasnp_ready          (hasnp_ready),
    .hasnp_data           (hasnp_data),
    .step_request         (step_request),
    .step_scan            (step_scan),
    .step_presence        (step_presence),
    .step_free            (step_free),
    .step_region          (step_region),
    .step_way             (step_way),
    .step_taken           (step_taken),
    .snoop_request        (snoop_request),
    .snoop_region         (snoop_region),
    .snoop_taken          (snoop_taken),
    .scan_capture         (scan_capture),
    .region_hit           (tracker_region_hit),
    .entry_valid          (tracker_valid),
    .start                (recall_start),
    .start_victim         (recall_victim),
    .start_region         (recall_region),
    .start_way            (recall_way),
    .start_acquire        (recall_acquire),
    .record_list          (recall_record_list),
    .record_index         (recall_list),
    .presence_done        (recall_presence),
    .presence_vector      (recall_vector),
    .end_recall           (recall_end),
    .snoop_wait_engine    (snoop_wait_engine),
    .snoop_wait_acquire   (snoop_wait_acquire),
    .snoop_acquire        (acquire_match_index),
    .snoop_answer         (snoop_answer),
    .own_done             (own_done),
    .refused_done         (refused_done),
    .done_acquire         (acquire_index),
    .stop_reached         (stop_reached),
    .engine_busy          (engine_busy),
    .engine_region        (engine_region),
    .engine_way           (engine_way),
    .engine_list_valid    (engine_list_valid),
    .engine_list          (engine_list),
    .victim_allowed       (victim_allowed),
    .snoop_waits_on       (snoop_waits_on),
    .queue_valid          (snoop_queued),
    .queue_region         (snoop_queued_region),
    .answer_valid         (answer_valid),
    .answer_serial        (done_id),
    .answer_offset        (done_offset),
    .answer_error         (answer_error),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp_data             (snp_data),
    .release_request      (release_request),
    .release_region       (release_region),
    .release_acquire      (release_acquire),
    .release_taken        (release_taken),
    .snoop_answer_request (answer_request),
    .snoop_answer_held    (answer_held),
    .snoop_answer_tag     (answer_tag),
    .snoop_answer_region  (answer_region),
    .snoop_answer_taken   (answer_taken),
    .busy                 (recall_busy)
  );

  // ------------------------------------------------------------------------
  // Presence write queue
  // ------------------------------------------------------------------------

  roc_presence_wq u_presence_wq (
    .clk              (slice_clk),
    .rst_n            (rst_n),
    .lookup_set       (wq_set),
    .lookup_way       (wq_way),
    .bypass_hit       (wq_bypass_hit),
    .bypass_vector    (wq_bypass_vector),
    .next_set         (wq_next_set),
    .next_queued      (wq_next_queued),
    .next_dirty       (wq_next_dirty),
    .next_kept        (wq_next_kept),
    .write            (wq_write),
    .write_vector     (wq_vector),
    .drop             (wq_drop),
    .drop_set         (wq_drop_set),
    .drop_way         (wq_drop_way),
    .way_busy         (wq_way_busy),
    .drain_request    (wq_drain_request),
    .drain_set        (wq_drain_set),
    .drain_vector     (wq_drain_vector),
    .free_count       (wq_free),
    .busy             (wq_busy)
  );

  // ------------------------------------------------------------------------
  // Outbound registers
  // ------------------------------------------------------------------------

  roc_slice_output u_output (
    .clk             (slice_clk),
    .rst_n           (rst_n),
    .response_push   (response_push),
    .response_data   (response_data),
    .response_free   (response_free),
    .release_request (release_request),
    .release_region  (release_region),
    .release_taken   (release_taken),
    .acquire_request (acquire_request),
    .acquire_region  (acquire_region),
    .acquire_taken   (acquire_taken),
    .answer_request  (answer_request),
    .answer_held     (answer_held),
    .answer_tag      (answer_tag),
    .answer_region   (answer_region),
    .answer_taken    (answer_taken),
    .event_pulses    (event_pulses),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .hareq_valid     (hareq_valid),
    .hareq_ready     (hareq_ready),
    .hareq_data      (hareq_data),
    .hasrsp_valid    (hasrsp_valid),
    .hasrsp_ready    (hasrsp_ready),
    .hasrsp_data     (hasrsp_data),
    .events          (events),
    .busy            (output_busy)
  );

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------

  // Errors of one cycle can come from both completion words, an acquire
  // response and a decision. They are kept in a count and leave one per
  // cycle, so each bad word is counted at least once.
  logic [3:0] error_backlog;
  logic [3:0] error_sources;
  logic [2:0] error_arrivals;
  logic       error_pulse;

  always_ff @(posedge slice_clk) begin
    if (!rst_n || error_sources != '0 || done_error != '0 || answer_error != '0 || harsp_error || event_error) begin
      if (!rst_n) begin
        error_sources <= '0;
      end else begin
        error_sources <= {event_error, harsp_error, done_error[1] || answer_error[1], done_error[0] || answer_error[0]};
      end
    end
  end

  assign error_arrivals = 3'(error_sources[0]) + 3'(error_sources[1]) + 3'(error_sources[2]) + 3'(error_sources[3]);
  assign error_pulse    = error_backlog != '0 || error_arrivals != '0;

  always_ff @(posedge slice_clk) begin
    if (!rst_n || error_pulse) begin
      if (!rst_n) begin
        error_backlog <= '0;
      end else begin
        error_backlog <= 5'(error_backlog) + 5'(error_arrivals) - 5'd1 > 5'd15 ? 4'd15 : error_backlog + 4'(error_arrivals) - 4'd1;
      end
    end
  end

  assign event_pulses[EV_GRANT]   = event_grant;
  assign event_pulses[EV_RETRY]   = event_retry;
  assign event_pulses[EV_DENY]    = event_deny;
  assign event_pulses[EV_ACQUIRE] = acquire_taken;
  assign event_pulses[EV_RECALL]  = recall_start;
  assign event_pulses[EV_ERROR]   = error_pulse;

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------

  logic       bist_array_enable;
  logic       bist_array_write;
  logic [7:0] bist_array_address;
  logic       bist_pending_read;
  logic       bist_pending_write;
  logic [5:0] bist_pending_address;
  logic       bist_pattern;
  logic       mbist_busy;

  roc_slice_mbist u_mbist (
    .clk                (slice_clk),
    .rst_n              (rst_n),
    .bist_en            (bist_en),
    .array_enable       (bist_array_enable),
    .array_write        (bist_array_write),
    .array_address      (bist_array_address),
    .pending_read       (bist_pending_read),
    .pending_write      (bist_pending_write),
    .pending_address    (bist_pending_address),
    .pattern            (bist_pattern),
    .tag_read_data      (tag_read_data),
    .presence_read_data (presence_read_data),
    .pending_read_data  (pending_read_data),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .busy               (mbist_busy)
  );

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------

  roc_sram_tag u_tag_array (
    .clk          (slice_clk),
    .bist_en      (bist_en),
    .enable       (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .bist_enable  (bist_array_enable),
    .bist_write   (bist_array_write),
    .bist_address (bist_array_address),
    .bist_data    (bist_pattern),
    .read_data    (tag_read_data)
  );

  for (genvar way = 0; way < 4; way++) begin : g_presence
    roc_sram_presence u_presence (
      .clk          (slice_clk),
      .bist_en      (bist_en),
      .enable       (presence_enable[way]),
      .write_enable (presence_write[way]),
      .address      (presence_address[way]),
      .write_data   (presence_write_data[way]),
      .bist_enable  (bist_array_enable),
      .bist_write   (bist_array_write),
      .bist_address (bist_array_address),
      .bist_data    (bist_pattern),
      .read_data    (presence_read_data[way])
    );
  end

  roc_sram_pending u_pending_array (
    .clk           (slice_clk),
    .bist_en       (bist_en),
    .read_enable   (pending_read),
    .read_address  (pending_read_address),
    .write_enable  (pending_write),
    .write_address (pending_write_address),
    .write_data    (pending_write_data),
    .bist_read     (bist_pending_read),
    .bist_write    (bist_pending_write),
    .bist_address  (bist_pending_address),
    .bist_data     (bist_pattern),
    .read_data     (pending_read_data)
  );

  // ------------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------------

  assign unit_busy = input_busy
                     || lookup_busy
                     || pending_busy
                     || acquire_busy
                     || recall_busy
                     || wq_busy
                     || output_busy
                     || mbist_busy
                     || error_sources != '0
                     || error_backlog != '0;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

`ifndef SYNTHESIS
  // No SRAM is enabled while the slice has nothing to do. Checked from the
  // first reset on, as in the lookup stage.
  logic checks_armed = 1'b0;
  always @(posedge slice_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && !bist_en) begin
      assert (unit_busy || !(tag_enable || presence_enable != 4'b0000 || pending_read || pending_write));
    end
  end
`endif

endmodule
