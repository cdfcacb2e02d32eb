// ==========================================================================
// roc_lookup.sv : tag and presence lookup with the edge-5 decision
// ==========================================================================

module roc_lookup
  import roc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_en,
  output logic                      init_done,

  // Selection for edge 3
  input  logic                      select,
  input  logic                      select_command,
  input  logic                      select_replay,
  input  logic                      select_snoop,
  input  logic                      select_scan,
  input  logic                      select_presence,
  input  logic                      select_own,
  input  logic                      select_free,
  input  logic                      select_refused,
  input  logic                      select_reads_tag,
  input  logic [LINE_W-1:0]         select_line,
  input  logic [1:0]                select_way,
  input  logic [1:0]                select_opcode,
  input  logic [REQ_TAG_W-1:0]      select_tag,
  input  logic                      select_port,
  input  logic [2:0]                select_list,
  input  logic [5:0]                select_entry,
  input  logic [5:0]                select_link,
  input  logic                      select_deny,
  input  logic [1:0]                select_acquire,

  output logic [1:0]                lookups_in_flight,
  output logic [1:0]                queue_claims,
  output logic                      tag_port_taken,
  output logic                      probe_capture,
  output logic [REGION_W-1:0]       probe_region,
  output logic [2:0]                probe_list,
  output logic                      scan_capture,
  output logic                      ahead_same_region,

  // Tracker
  input  logic                      tracker_line_hit,
  input  logic                      tracker_free_found,
  input  logic [5:0]                tracker_free_entry,
  input  logic                      tracker_free_phase,
  output logic                      tracker_allocate,
  output logic [LINE_W-1:0]         decided_line,

  // Pending list
  input  logic                      list_found,
  input  logic [2:0]                list_found_index,
  input  logic                      list_ready,
  input  logic                      list_can_create,
  input  logic                      list_can_append,
  input  logic [2:0]                list_new_index,
  input  logic                      list_stopped_valid,
  input  logic [2:0]                list_stopped,
  output logic                      list_create,
  output logic                      list_append,
  output logic                      list_block,
  output logic                      list_remove,
  output logic [REQ_TAG_W-1:0]      list_tag,
  output logic                      list_port,
  output logic                      list_write,
  output logic [5:0]                list_entry,
  output logic [5:0]                list_link,
  output logic                      list_release,
  output logic [2:0]                list_release_index,
  output logic                      list_release_deny,
  output logic                      list_release_owned,
  output logic [1:0]                list_release_way,
  output logic                      list_remove_retry,
  input  logic [3:0]                list_kept_ways,
  output logic                      list_stop,
  output logic                      snoop_handover,
  output logic                      snoop_unstop,

  // Acquire table
  input  logic                      acquire_match,
  input  logic                      acquire_match_sent,
  input  logic [3:0]                acquire_held_ways,
  input  logic                      acquire_free_found,
  input  logic [1:0]                acquire_free_index,
  input  logic [2:0]                acquire_end_list,
  output logic                      acquire_allocate,
  output logic                      acquire_victim,
  output logic [1:0]                acquire_way,
  output logic [2:0]                acquire_list,
  output logic                      acquire_end,
  output logic [1:0]                acquire_index,

  // Recall engine and snoop queue
  input  logic                      engine_busy,
  input  logic [REGION_W-1:0]       engine_region,
  input  logic [1:0]                engine_way,
  input  logic                      engine_list_valid,
  input  logic [2:0]                engine_list,
  input  logic                      victim_allowed,
  input  logic [3:0]                snoop_waits_on,
  output logic                      recall_start,
  output logic                      recall_victim,
  output logic [REGION_W-1:0]       recall_region,
  output logic [1:0]                recall_way,
  output logic [1:0]                recall_acquire,
  output logic                      recall_record_list,
  output logic [2:0]                recall_list,
  output logic                      recall_presence,
  output logic [63:0]               recall_vector,
  output logic                      recall_end,
  output logic                      snoop_wait_engine,
  output logic                      snoop_wait_acquire,
  output logic                      snoop_answer,
  output logic                      own_done,
  output logic                      refused_done,

  // Presence write queue
  input  logic                      wq_bypass_hit,
  input  logic [63:0]               wq_bypass_vector,
  input  logic [3:0]                wq_drain_request,
  input  logic [3:0][SET_W-1:0]     wq_drain_set,
  input  logic [3:0][63:0]          wq_drain_vector,
  output logic [SET_W-1:0]          wq_set,
  output logic [1:0]                wq_way,
  output logic                      wq_write,
  output logic [63:0]               wq_vector,
  output logic                      wq_drop,
  output logic [SET_W-1:0]          wq_drop_set,
  output logic [1:0]                wq_drop_way,
  output logic [3:0]                wq_way_busy,
  output logic [SET_W-1:0]          wq_next_set,
  input  logic [3:0]                wq_next_queued,
  input  logic [3:0]                wq_next_dirty,
  input  logic [3:0]                wq_next_kept,

  // Answer and events
  output logic                      response_push,
  output logic [SLICE_RSP_W-1:0]    response_data,
  output logic                      event_grant,
  output logic                      event_retry,
  output logic                      event_deny,
  output logic                      event_error,
  output logic                      busy,

  // SRAM ports
  output logic                      tag_enable,
  output logic                      tag_write,
  output logic [SET_W-1:0]          tag_address,
  output logic [127:0]              tag_write_data,
  input  logic [127:0]              tag_read_data,
  output logic [3:0]                presence_enable,
  output logic [3:0]                presence_write,
  output logic [3:0][SET_W-1:0]     presence_address,
  output logic [3:0][63:0]          presence_write_data,
  input  logic [63:0]               presence_read_data [4]
);

  // ========================================================================
  // Initialization
  // ========================================================================

  // Every tag set is written invalid and every presence row zero, one set
  // per cycle, before any lookup is selected.
  logic [SET_W-1:0] init_set;
  logic             init_running;

  assign init_running = !init_done;

  always_ff @(posedge clk) begin
    if (!rst_n || init_running) begin
      if (!rst_n) begin
        init_set  <= '0;
        init_done <= 1'b0;
      end else begin
        init_set  <= init_set + 1'b1;
        init_done <= init_set == '1;
      end
    end
  end

  // ========================================================================
  // Edge 3: selected lookup
  // ========================================================================

  logic                 s1_valid;
  logic                 s1_command;
  logic                 s1_replay;
  logic                 s1_snoop;
  logic                 s1_scan;
  logic                 s1_presence;
  logic                 s1_own;
  logic                 s1_free;
  logic                 s1_refused;
  logic                 s1_reads_tag;
  logic [LINE_W-1:0]    s1_line;
  logic [1:0]           s1_way;
  logic [1:0]           s1_opcode;
  logic [REQ_TAG_W-1:0] s1_tag;
  logic                 s1_port;
  logic [2:0]           s1_list;
  logic [5:0]           s1_entry;
  logic [5:0]           s1_link;
  logic                 s1_deny;
  logic [1:0]           s1_acquire;

  always_ff @(posedge clk) begin
    if (!rst_n || select || s1_valid) begin
      if (!rst_n) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      s1_command   <= select_command;
      s1_replay    <= select_replay;
      s1_snoop     <= select_snoop;
      s1_scan      <= select_scan;
      s1_presence  <= select_presence;
      s1_own       <= select_own;
      s1_free      <= select_free;
      s1_refused   <= select_refused;
      s1_reads_tag <= select_reads_tag;
      s1_line      <= select_line;
      s1_way       <= select_way;
      s1_opcode    <= select_opcode;
      s1_tag       <= select_tag;
      s1_port      <= select_port;
      s1_list      <= select_list;
      s1_entry     <= select_entry;
      s1_link      <= select_link;
      s1_deny      <= select_deny;
      s1_acquire   <= select_acquire;
    end
  end

  logic             s1_lookup;
  logic             s1_tag_write;
  logic [SET_W-1:0] s1_set;

  assign s1_lookup    = s1_valid && (s1_command || s1_replay);
  assign s1_tag_write = s1_valid && (s1_own || s1_free);
  assign s1_set       = s1_line[OFFSET_W +: SET_W];

  assign tag_port_taken = s1_tag_write;
  assign probe_capture  = s1_valid;
  assign probe_region   = s1_line[LINE_W-1:OFFSET_W];
  assign probe_list     = s1_list;
  assign scan_capture   = s1_valid && s1_scan;

  // ------------------------------------------------------------------------
  // Tag SRAM
  // ------------------------------------------------------------------------

  // A way update is a read at edge 3 and a write of the merged set at
  // edge 4, because the macro has no write mask. The arbiter keeps every
  // other tag access off edge 4.
  logic [31:0] tag_word [4];
  logic [31:0] new_word;

  for (genvar way = 0; way < 4; way++) begin : g_tag_word
    assign tag_word[way] = tag_read_data[32*way +: 32];
  end

  assign new_word = s1_own ? {4'b0000, ^{1'b1, s1_line[LINE_W-1:14]}, 1'b1, s1_line[LINE_W-1:14]} : 32'd0;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_write_data[32*way +: 32] = init_running ? 32'd0 : (2'(way) == s1_way ? new_word : tag_word[way]);
    end
  end

  assign tag_enable  = init_running || s1_tag_write || (select && select_reads_tag);
  assign tag_write   = init_running || s1_tag_write;
  assign tag_address = init_running ? init_set : (s1_tag_write ? s1_set : select_line[OFFSET_W +: SET_W]);

  // ========================================================================
  // Edge 4: tag compare and presence read
  // ========================================================================

  logic [3:0] way_owned;
  logic [3:0] way_parity_ok;
  logic [3:0] way_match;
  logic       hit;
  logic [1:0] hit_way;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_owned[way]     = tag_word[way][26];
    assign way_parity_ok[way] = !(^tag_word[way][27:0]);
    assign way_match[way]     = way_owned[way]
                                && way_parity_ok[way]
                                && tag_word[way][STORED_TAG_W-1:0] == s1_line[LINE_W-1:14];
  end

  assign hit     = way_match != 4'b0000;
  assign hit_way = {way_match[3] || way_match[2], way_match[3] || way_match[1]};

  // ------------------------------------------------------------------------
  // Presence SRAMs
  // ------------------------------------------------------------------------

  // Only the hit way is read, and not even that when the queue holds the
  // row until the decision. A clean entry can give way to a new row at the
  // edge that ends stage 1, so it is used only when the lookup being
  // decided brings no new row. A freed way's row is zeroed in the slot of
  // its tag write, and its queued row is dropped.
  logic       s2_takes_row;
  logic       s2_may_fill;
  logic [3:0] queued_row;
  logic [3:0] presence_read;
  logic [3:0] presence_zero;
  logic [3:0] presence_drain;

  for (genvar way = 0; way < 4; way++) begin : g_presence
    assign queued_row[way]     = wq_next_queued[way] && (wq_next_dirty[way] || !s2_may_fill);
    assign presence_read[way]  = (s1_lookup && s1_reads_tag && way_match[way] && !queued_row[way])
                                 || (s1_valid && s1_presence && s1_way == 2'(way));
    assign presence_zero[way]  = s1_valid && s1_free && s1_way == 2'(way);
    assign wq_way_busy[way]    = presence_read[way] || presence_zero[way] || init_running;
    assign presence_drain[way] = wq_drain_request[way] && !wq_way_busy[way];

    assign presence_enable[way]     = presence_read[way] || presence_zero[way] || presence_drain[way] || init_running;
    assign presence_write[way]      = presence_zero[way] || presence_drain[way] || init_running;
    assign presence_address[way]    = init_running ? init_set
                                      : (presence_read[way] || presence_zero[way]) ? s1_set
                                      : wq_drain_set[way];
    assign presence_write_data[way] = presence_drain[way] ? wq_drain_vector[way] : 64'd0;
  end

  assign wq_drop     = s1_valid && s1_free;
  assign wq_drop_set = s1_set;
  assign wq_drop_way = s1_way;

  // ------------------------------------------------------------------------
  // Stage 2 registers
  // ------------------------------------------------------------------------

  logic                   s2_valid;
  logic                   s2_command;
  logic                   s2_replay;
  logic                   s2_snoop;
  logic                   s2_presence;
  logic                   s2_own;
  logic                   s2_free;
  logic                   s2_refused;
  logic [LINE_W-1:0]      s2_line;
  logic [1:0]             s2_way;
  logic [1:0]             s2_opcode;
  logic [REQ_TAG_W-1:0]   s2_tag;
  logic                   s2_port;
  logic [2:0]             s2_list;
  logic [5:0]             s2_entry;
  logic [5:0]             s2_link;
  logic                   s2_deny;
  logic [1:0]             s2_acquire;
  logic                   s2_hit;
  logic [1:0]             s2_hit_way;
  logic                   s2_parity_error;
  logic                   s2_queued;
  logic [3:0]             s2_owned;
  logic [STORED_TAG_W-1:0] s2_stored [4];
  logic                   s2_same_line_ahead;
  logic                   s2_same_region_ahead;

  logic ahead_region_equal;
  logic ahead_line_equal;

  // The lookup one stage ahead is decided at the edge this one is
  // registered, so the tracker and tables it changes are not yet in this
  // lookup's registered matches.
  assign ahead_region_equal = s2_line[LINE_W-1:OFFSET_W] == s1_line[LINE_W-1:OFFSET_W];
  assign ahead_line_equal   = ahead_region_equal && s2_line[OFFSET_W-1:0] == s1_line[OFFSET_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || s1_valid || s2_valid) begin
      if (!rst_n) begin
        s2_valid <= 1'b0;
      end else begin
        s2_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_command           <= s1_command;
      s2_replay            <= s1_replay;
      s2_snoop             <= s1_snoop;
      s2_presence          <= s1_presence;
      s2_own               <= s1_own;
      s2_free              <= s1_free;
      s2_refused           <= s1_refused;
      s2_line              <= s1_line;
      s2_way               <= s1_way;
      s2_opcode            <= s1_opcode;
      s2_tag               <= s1_tag;
      s2_port              <= s1_port;
      s2_list              <= s1_list;
      s2_entry             <= s1_entry;
      s2_link              <= s1_link;
      s2_deny              <= s1_deny;
      s2_acquire           <= s1_acquire;
      s2_same_line_ahead   <= s2_valid && ahead_line_equal;
      s2_same_region_ahead <= s2_valid && ahead_region_equal;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_reads_tag) begin
      s2_hit          <= hit;
      s2_hit_way      <= hit_way;
      s2_parity_error <= way_parity_ok != 4'b1111;
      s2_queued       <= wq_next_kept[hit_way];
      s2_takes_row    <= s1_lookup && queued_row[hit_way];
    end
  end

  // Victim candidates are kept only for lookups that can miss
  always_ff @(posedge clk) begin
    if (s1_lookup && s1_reads_tag) begin
      s2_owned <= way_owned;
      for (int way = 0; way < 4; way++) begin
        s2_stored[way] <= tag_word[way][STORED_TAG_W-1:0];
      end
    end
  end

  assign lookups_in_flight = 2'(s1_lookup) + 2'(s2_valid && (s2_command || s2_replay));

  // A decided lookup whose row was dirty in the queue at edge 4 and did not
  // drain there claims no free entry, because its grant merges into it.
  assign wq_next_set  = s1_set;
  assign s2_may_fill  = s2_valid && (s2_command || s2_replay) && !s2_takes_row;
  assign queue_claims = 2'(s1_lookup) + 2'(s2_valid && (s2_command || s2_replay) && !s2_queued);

  // ========================================================================
  // Edge 5: decision
  // ========================================================================

  logic [REGION_W-1:0] s2_region;
  logic [SET_W-1:0]    s2_set;
  logic [OFFSET_W-1:0] s2_offset;
  logic                s2_lookup;

  assign s2_region = s2_line[LINE_W-1:OFFSET_W];
  assign s2_set    = s2_line[OFFSET_W +: SET_W];
  assign s2_offset = s2_line[OFFSET_W-1:0];
  assign s2_lookup = s2_valid && (s2_command || s2_replay);

  assign ahead_same_region = s2_same_region_ahead;

  // ------------------------------------------------------------------------
  // Presence vector with queue bypass
  // ------------------------------------------------------------------------

  // Every grant writes the queue, even when its bit is already set, so the
  // write does not wait for the bit to be picked out of the vector.
  logic [1:0]  read_way;
  logic [63:0] presence_vector;

  assign read_way        = s2_presence ? s2_way : s2_hit_way;
  assign presence_vector = wq_bypass_hit ? wq_bypass_vector : presence_read_data[read_way];

  assign wq_set    = s2_set;
  assign wq_way    = read_way;
  assign wq_vector = presence_vector | (64'd1 << s2_offset);

  // ------------------------------------------------------------------------
  // Region checks
  // ------------------------------------------------------------------------

  logic       last_granted;
  logic       recall_block;
  logic       tracker_busy;
  logic [3:0] held_ways;
  logic [3:0] invalid_ways;
  logic [3:0] owned_ways;
  logic       victim_invalid;
  logic       victim_owned;
  logic [1:0] victim_way;

  assign recall_block = engine_busy && engine_region == s2_region;
  assign tracker_busy = tracker_line_hit || (s2_same_line_ahead && last_granted);

  // Victim choice: an invalid way first, then an owned one, never a way
  // that an acquisition or the recall engine holds, nor one still kept for
  // the commands parked before its tag write. These ways are registered
  // with the lookup, with a recall that the decision one stage ahead
  // starts in the same set. A tag write of an acquire is never one stage
  // ahead of a lookup that reads the tag, so its kept way needs no bypass.
  // The search starts at way (set mod 4), so that the first regions of
  // neighbouring sets use different presence SRAMs.
  logic [3:0] probe_held_ways;

  for (genvar way = 0; way < 4; way++) begin : g_held
    assign probe_held_ways[way] = (engine_busy && engine_region[SET_W-1:0] == s1_set && engine_way == 2'(way))
                                  || (recall_start && recall_region[SET_W-1:0] == s1_set && recall_way == 2'(way))
                                  || list_kept_ways[way];
  end

  always_ff @(posedge clk) begin
    if (s1_lookup) begin
      held_ways <= probe_held_ways;
    end
  end

  assign invalid_ways   = ~s2_owned & ~acquire_held_ways & ~held_ways;
  assign owned_ways     = s2_owned & ~acquire_held_ways & ~held_ways;
  assign victim_invalid = invalid_ways != 4'b0000;
  assign victim_owned   = owned_ways != 4'b0000;

  always_comb begin
    logic [3:0] candidates;
    candidates = victim_invalid ? invalid_ways : owned_ways;
    victim_way = s2_set[1:0];
    for (int step = 3; step >= 0; step--) begin
      if (candidates[2'(s2_set[1:0] + 2'(step))]) begin
        victim_way = 2'(s2_set[1:0] + 2'(step));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Command and replay
  // ------------------------------------------------------------------------

  logic       respond;
  logic [1:0] status;
  logic       grant;
  logic       decide_error;
  logic       park_new;
  logic       park_append;
  logic       park_again;
  logic       allocate;
  logic       allocate_victim;
  logic       park_on_recall;
  logic [2:0] list_index;

  always_comb begin
    respond         = 1'b0;
    status          = STATUS_RETRY;
    grant           = 1'b0;
    decide_error    = 1'b0;
    park_new        = 1'b0;
    park_append     = 1'b0;
    park_again      = 1'b0;
    allocate        = 1'b0;
    allocate_victim = 1'b0;
    park_on_recall  = 1'b0;

    if (s2_lookup) begin
      if (s2_command && s2_opcode == 2'd3) begin
        respond      = 1'b1;
        status       = STATUS_DENIED;
        decide_error = 1'b1;
      end else if (s2_replay && s2_deny) begin
        respond = 1'b1;
        status  = STATUS_DENIED;
      end else if (s2_command && list_found) begin
        park_append = list_can_append;
        respond     = !list_can_append;
      end else if (s2_replay && !list_ready) begin
        park_again = 1'b1;
      end else if (recall_block) begin
        park_on_recall = s2_replay || list_can_create;
        park_again     = s2_replay;
        park_new       = s2_command && list_can_create;
        respond        = s2_command && !list_can_create;
      end else if (s2_parity_error) begin
        respond      = 1'b1;
        decide_error = 1'b1;
      end else if (s2_hit) begin
        grant   = !tracker_busy && tracker_free_found;
        respond = 1'b1;
        status  = grant ? STATUS_GRANTED : STATUS_RETRY;
      end else if (acquire_free_found && (s2_replay || list_can_create)
                   && (victim_invalid || (victim_owned && victim_allowed))) begin
        allocate        = 1'b1;
        allocate_victim = !victim_invalid;
        park_new        = s2_command;
        park_again      = s2_replay;
      end else begin
        respond = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Snoop
  // ------------------------------------------------------------------------

  // A snoop of an acquisition waits for its response once the acquire is
  // on its way, and is answered not held while the acquire still waits
  // behind its victim. A snoop of an owned region needs the idle engine.
  logic snoop_start;

  always_comb begin
    snoop_start        = 1'b0;
    snoop_wait_engine  = 1'b0;
    snoop_wait_acquire = 1'b0;
    snoop_answer       = 1'b0;
    if (s2_valid && s2_snoop) begin
      if (acquire_match) begin
        snoop_wait_acquire = acquire_match_sent;
        snoop_answer       = !acquire_match_sent;
      end else if (engine_busy && (recall_block || s2_hit)) begin
        snoop_wait_engine = 1'b1;
      end else if (s2_hit) begin
        snoop_start = 1'b1;
      end else begin
        snoop_answer = 1'b1;
      end
    end
  end

  assign snoop_handover = snoop_start;
  assign snoop_unstop   = snoop_answer;

  // ------------------------------------------------------------------------
  // Actions
  // ------------------------------------------------------------------------

  logic own_decided;
  logic refused_decided;
  logic free_decided;

  assign own_decided     = s2_valid && s2_own;
  assign refused_decided = s2_valid && s2_refused;
  assign free_decided    = s2_valid && s2_free;

  assign tracker_allocate = grant;
  assign decided_line     = s2_line;

  assign wq_write = grant;

  assign list_create       = park_new;
  assign list_append       = park_append;
  assign list_block        = park_again;
  assign list_remove       = s2_replay && respond;
  assign list_remove_retry = s2_replay && respond && status == STATUS_RETRY;
  assign list_index        = s2_replay ? s2_list : (park_append ? list_found_index : list_new_index);
  assign list_tag          = s2_tag;
  assign list_port         = s2_port;
  assign list_write        = s2_opcode == OP_WRITE;
  assign list_entry        = s2_entry;
  assign list_link         = s2_link;

  always_comb begin
    list_release       = 1'b0;
    list_release_index = acquire_end_list;
    list_release_deny  = 1'b0;
    list_release_owned = 1'b0;
    list_stop          = 1'b0;
    if (own_decided) begin
      list_release       = 1'b1;
      list_release_owned = 1'b1;
      list_stop          = snoop_waits_on[s2_acquire];
    end else if (refused_decided) begin
      list_release      = 1'b1;
      list_release_deny = 1'b1;
    end else if (free_decided) begin
      list_release       = engine_list_valid;
      list_release_index = engine_list;
    end
  end

  assign list_release_way = s2_way;

  assign acquire_allocate = allocate;
  assign acquire_victim   = allocate_victim;
  assign acquire_way      = victim_way;
  assign acquire_list     = list_index;
  assign acquire_end      = own_decided || refused_decided;
  assign acquire_index    = s2_acquire;

  assign recall_start       = (allocate && allocate_victim) || snoop_start;
  assign recall_victim      = !s2_snoop;
  assign recall_region      = s2_snoop ? s2_region : {s2_stored[victim_way], s2_set};
  assign recall_way         = s2_snoop ? s2_hit_way : victim_way;
  assign recall_acquire     = acquire_free_index;
  // A snoop whose list stopped for it hands that list to its recall
  assign recall_record_list = park_on_recall || (snoop_start && list_stopped_valid);
  assign recall_list        = snoop_start ? list_stopped : list_index;
  assign recall_presence    = s2_valid && s2_presence;
  assign recall_vector      = presence_vector;
  assign recall_end         = free_decided;
  assign own_done           = own_decided;
  assign refused_done       = refused_decided;

  // ------------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------------

  assign response_push = respond;
  assign response_data = {s2_port, s2_tag, status, grant ? {tracker_free_phase, tracker_free_entry} : 7'd0};

  assign event_grant = grant;
  assign event_retry = respond && status == STATUS_RETRY;
  assign event_deny  = respond && status == STATUS_DENIED;
  assign event_error = decide_error || (s2_valid && s2_snoop && s2_parity_error);

  always_ff @(posedge clk) begin
    if (!rst_n || grant || last_granted) begin
      if (!rst_n) begin
        last_granted <= 1'b0;
      end else begin
        last_granted <= grant;
      end
    end
  end

  assign busy = init_running || s1_valid || s2_valid;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checked from the first reset on: before it the registers hold their
  // power-up values, and in the top the slice's reset comes from registers
  // of the top, which read high until their first clock edge
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && !bist_en) begin
      assert ($onehot0(presence_read));
    end
  end
`endif

endmodule
