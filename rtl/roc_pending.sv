// ==========================================================================
// roc_pending.sv : parked commands linked per region, and their replay
// ==========================================================================

module roc_pending
  import roc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  probe_capture,
  input  logic [REGION_W-1:0]   probe_region,
  input  logic                  ahead_same_region,

  input  logic [2:0]            probe_list,
  output logic                  found,
  output logic [2:0]            found_index,
  output logic                  ready,
  output logic                  can_create,
  output logic                  can_append,
  output logic [2:0]            new_index,

  input  logic                  create,
  input  logic                  append,
  input  logic                  block,
  input  logic                  remove,
  input  logic                  remove_retry,
  input  logic [LINE_W-1:0]     command_line,
  input  logic [REQ_TAG_W-1:0]  command_tag,
  input  logic                  command_port,
  input  logic                  command_write,
  input  logic [5:0]            remove_entry,
  input  logic [5:0]            remove_link,
  input  logic                  release_list,
  input  logic [2:0]            release_index,
  input  logic                  release_deny,
  input  logic                  release_owned,
  input  logic [1:0]            release_way,
  input  logic                  stop,
  input  logic                  snoop_handover,
  input  logic                  snoop_unstop,
  output logic                  stopped_valid,
  output logic [2:0]            stopped_list,
  output logic                  stop_reached,
  output logic [3:0]            kept_ways,

  output logic                  replay_request,
  output logic [LINE_W-1:0]     replay_line,
  output logic [REQ_TAG_W-1:0]  replay_tag,
  output logic                  replay_port,
  output logic [1:0]            replay_opcode,
  output logic [2:0]            replay_list,
  output logic [5:0]            replay_entry,
  output logic [5:0]            replay_link,
  output logic                  replay_deny,
  input  logic                  replay_taken,

  output logic                  read_enable,
  output logic [5:0]            read_address,
  input  logic [63:0]           read_data,
  output logic                  write_enable,
  output logic [5:0]            write_address,
  output logic [63:0]           write_data,

  output logic                  busy
);

  localparam int LISTS = 8;

  // Entry: [63] write, [62:47] tag, [46:7] line, [6] port, [5:0] link.
  // Every list ends in an empty entry that the next append fills, so an
  // append is a single write and never rewrites the previous link.

  // ------------------------------------------------------------------------
  // Free entries
  // ------------------------------------------------------------------------

  // The lowest and the highest free entry are found in groups of eight, so
  // neither search is a chain across all 64 entries.
  logic [63:0] entry_free;
  logic [6:0]  free_count;
  logic [5:0]  first_free;
  logic [5:0]  last_free;

  always_comb begin
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group_last [8];
    logic [2:0] low_group;
    logic [2:0] high_group;

    for (int group = 0; group < 8; group++) begin
      group_any[group]   = entry_free[8*group +: 8] != 8'd0;
      group_first[group] = '0;
      group_last[group]  = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (entry_free[8*group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (entry_free[8*group + bit_index]) begin
          group_last[group] = 3'(bit_index);
        end
      end
    end

    low_group  = '0;
    high_group = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        low_group = 3'(group);
      end
    end
    for (int group = 0; group < 8; group++) begin
      if (group_any[group]) begin
        high_group = 3'(group);
      end
    end

    first_free = {low_group, group_first[low_group]};
    last_free  = {high_group, group_last[high_group]};
  end

  // ------------------------------------------------------------------------
  // List table
  // ------------------------------------------------------------------------

  logic [LISTS-1:0]    list_valid;
  logic [LISTS-1:0]    list_ready;
  logic [LISTS-1:0]    list_deny;
  logic [REGION_W-1:0] list_region [LISTS];
  logic [5:0]          list_head [LISTS];
  logic [5:0]          list_tail [LISTS];
  logic                probe_ready;
  logic [2:0]          replay_slot;

  logic        slot_free;
  logic [2:0]  free_slot;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int list = LISTS - 1; list >= 0; list--) begin
      if (!list_valid[list]) begin
        slot_free = 1'b1;
        free_slot = 3'(list);
      end
    end
  end

  assign new_index  = free_slot;
  assign can_create = slot_free && free_count >= 7'd2;
  assign can_append = free_count != 7'd0;


  // ------------------------------------------------------------------------
  // Region match
  // ------------------------------------------------------------------------

  // Registered with the lookup, then corrected for a list that the
  // decision one stage ahead created in the same region.
  logic [LISTS-1:0] probe_match;
  logic [LISTS-1:0] decide_match;
  logic             last_created;
  logic [2:0]       last_slot;

  always_ff @(posedge clk) begin
    if (probe_capture) begin
      for (int list = 0; list < LISTS; list++) begin
        probe_match[list] <= list_valid[list] && list_region[list] == probe_region;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || create || last_created) begin
      if (!rst_n) begin
        last_created <= 1'b0;
      end else begin
        last_created <= create;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      last_slot <= free_slot;
    end
  end

  always_comb begin
    decide_match = probe_match & list_valid;
    if (ahead_same_region && last_created) begin
      decide_match[last_slot] = 1'b1;
    end
  end

  always_comb begin
    found_index = '0;
    for (int list = LISTS - 1; list >= 0; list--) begin
      if (decide_match[list]) begin
        found_index = 3'(list);
      end
    end
  end

  assign found = decide_match != '0;

  // ------------------------------------------------------------------------
  // Stop point for a waiting snoop
  // ------------------------------------------------------------------------

  // After a granted acquire whose region a snoop waits for, only the
  // commands parked before the response are replayed. The list then stops
  // and is handed to the snoop's recall, or released if it needs none.
  logic       stop_armed;
  logic [2:0] stop_list;
  logic [5:0] stop_entry;
  logic       removed_to_stop;
  logic       at_stop;
  logic       emptied;

  assign at_stop         = stop_armed && replay_slot == stop_list && remove_link == stop_entry;
  assign emptied         = remove && remove_link == list_tail[replay_slot];
  assign removed_to_stop = remove && at_stop;
  // The waiting snoop moves on one cycle after its list stops
  always_ff @(posedge clk) begin
    if (!rst_n || removed_to_stop || stop_reached) begin
      if (!rst_n) begin
        stop_reached <= 1'b0;
      end else begin
        stop_reached <= removed_to_stop;
      end
    end
  end
  assign stopped_list    = stop_list;

  always_ff @(posedge clk) begin
    if (!rst_n || stop || removed_to_stop || snoop_handover || snoop_unstop) begin
      if (!rst_n) begin
        stop_armed    <= 1'b0;
        stopped_valid <= 1'b0;
      end else begin
        stop_armed    <= stop;
        stopped_valid <= removed_to_stop && !emptied;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      stop_list  <= release_index;
      stop_entry <= list_tail[release_index];
    end
  end

  // ------------------------------------------------------------------------
  // Ways kept from the victim choice
  // ------------------------------------------------------------------------

  // A way owned by a granted acquire is kept until the commands parked up
  // to its tag write have been answered. Without this a miss in the same
  // set can recall the way before any of those commands is granted, and a
  // crowded set then never makes progress.
  logic [LISTS-1:0] keep_valid;
  logic [1:0]       keep_way [LISTS];
  logic [5:0]       keep_last [LISTS];
  logic             keep_reached;

  always_comb begin
    kept_ways = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (list_valid[list] && keep_valid[list] && list_region[list][SET_W-1:0] == probe_region[SET_W-1:0]) begin
        kept_ways[keep_way[list]] = 1'b1;
      end
    end
  end

  assign keep_reached = remove && remove_link == keep_last[replay_slot];

  // ------------------------------------------------------------------------
  // List updates
  // ------------------------------------------------------------------------

  logic [LISTS-1:0] created;
  logic [LISTS-1:0] appended;
  logic [LISTS-1:0] removed;
  logic [LISTS-1:0] freed;
  logic [LISTS-1:0] blocked;
  logic [LISTS-1:0] released;
  logic [LISTS-1:0] unstopped;
  logic [LISTS-1:0] owned;
  logic [LISTS-1:0] unkept;

  assign created   = create ? LISTS'(1) << free_slot : '0;
  assign appended  = append ? LISTS'(1) << found_index : '0;
  assign removed   = remove ? LISTS'(1) << replay_slot : '0;
  assign freed     = emptied ? removed : '0;
  assign blocked   = block || removed_to_stop ? LISTS'(1) << replay_slot : '0;
  assign released  = release_list ? LISTS'(1) << release_index : '0;
  assign unstopped = snoop_unstop && stopped_valid ? LISTS'(1) << stop_list : '0;
  assign owned     = release_owned ? released : '0;
  assign unkept    = created | blocked | freed | (keep_reached ? removed : '0) | (snoop_handover ? decide_match : '0);

  // A replayed command's list is looked up with the lookup, together with
  // the stop that the decision one stage ahead makes at the same edge.
  always_ff @(posedge clk) begin
    if (probe_capture) begin
      probe_ready <= list_valid[probe_list] && list_ready[probe_list] && !blocked[probe_list];
      replay_slot <= probe_list;
    end
  end

  assign ready = probe_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || create || emptied) begin
      if (!rst_n) begin
        list_valid <= '0;
      end else begin
        list_valid <= (list_valid & ~freed) | created;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((created | blocked | released | unstopped) != '0) begin
      list_ready <= (list_ready & ~created & ~blocked) | released | unstopped;
    end
  end

  always_ff @(posedge clk) begin
    if (create || (release_list && release_deny)) begin
      list_deny <= (list_deny & ~created) | (release_deny ? released : '0);
    end
  end

  always_ff @(posedge clk) begin
    if ((owned | unkept) != '0) begin
      keep_valid <= (keep_valid & ~unkept) | owned;
    end
  end

  for (genvar list = 0; list < LISTS; list++) begin : g_list
    always_ff @(posedge clk) begin
      if (created[list]) begin
        list_region[list] <= command_line[LINE_W-1:OFFSET_W];
      end
    end

    always_ff @(posedge clk) begin
      if (owned[list]) begin
        keep_way[list]  <= release_way;
        keep_last[list] <= list_tail[list];
      end
    end

    always_ff @(posedge clk) begin
      if (created[list]) begin
        list_head[list] <= first_free;
      end else if (removed[list]) begin
        list_head[list] <= remove_link;
      end
    end

    always_ff @(posedge clk) begin
      if (created[list]) begin
        list_tail[list] <= last_free;
      end else if (appended[list]) begin
        list_tail[list] <= first_free;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry allocation
  // ------------------------------------------------------------------------

  logic [63:0] entry_taken;
  logic [63:0] entry_returned;

  always_comb begin
    entry_taken    = '0;
    entry_returned = '0;
    if (create) begin
      entry_taken[first_free] = 1'b1;
      entry_taken[last_free]  = 1'b1;
    end
    if (append) begin
      entry_taken[first_free] = 1'b1;
    end
    if (remove) begin
      entry_returned[remove_entry] = 1'b1;
    end
    if (emptied) begin
      entry_returned[remove_link] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || create || append || remove) begin
      if (!rst_n) begin
        entry_free <= '1;
      end else begin
        entry_free <= (entry_free & ~entry_taken) | entry_returned;
      end
    end
  end

  // One decision per cycle creates, appends or removes, so the next count is
  // picked from values formed ahead of the decision.
  logic [6:0] count_after;

  always_comb begin
    count_after = free_count + 7'd1;
    if (create) begin
      count_after = free_count - 7'd2;
    end else if (append) begin
      count_after = free_count - 7'd1;
    end else if (emptied) begin
      count_after = free_count + 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || create || append || remove) begin
      if (!rst_n) begin
        free_count <= 7'd64;
      end else begin
        free_count <= count_after;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register file write
  // ------------------------------------------------------------------------

  // The write leaves from a register one edge after the decision. A replay
  // read never meets it, since the entry it fills was the list's empty end.
  logic        write_valid;
  logic [5:0]  write_slot;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n || create || append || write_valid) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= create || append;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create || append) begin
      write_slot <= create ? first_free : list_tail[found_index];
      write_word <= {command_write, command_tag, command_line, command_port, create ? last_free : first_free};
    end
  end

  assign write_enable  = write_valid;
  assign write_address = write_slot;
  assign write_data    = write_word;

  // ------------------------------------------------------------------------
  // Replay
  // ------------------------------------------------------------------------

  // One list is replayed at a time, one entry every two cycles. An entry
  // leaves its list only when its replay is answered, so a replay that
  // parks again keeps its place at the head.
  logic       replay_active;
  logic [2:0] replay_current;
  logic [5:0] replay_pointer;
  logic       reading;
  logic       candidate_valid;
  logic       current_open;
  logic       pick_found;
  logic [2:0] pick_list;
  logic       read_more;
  logic       leave;
  logic [1:0] replays_in_flight;

  // Lists are taken in turn, from the one after the list last replayed.
  // The engine leaves a list after a replay answered retry, because that
  // replay can wait for a victim that only another list's replay frees.
  always_comb begin
    logic [LISTS-1:0] waiting;
    logic             later_found;
    logic [2:0]       later_list;

    waiting     = list_valid & list_ready;
    pick_found  = 1'b0;
    pick_list   = '0;
    later_found = 1'b0;
    later_list  = '0;
    for (int list = LISTS - 1; list >= 0; list--) begin
      if (waiting[list]) begin
        pick_found = 1'b1;
        pick_list  = 3'(list);
      end
      if (waiting[list] && 3'(list) > replay_current) begin
        later_found = 1'b1;
        later_list  = 3'(list);
      end
    end
    if (later_found) begin
      pick_list = later_list;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || remove_retry || leave) begin
      if (!rst_n) begin
        leave <= 1'b0;
      end else begin
        leave <= remove_retry;
      end
    end
  end

  // A list is taken only with no replay in the pipeline, so its head
  // already counts every entry that has been answered.
  always_ff @(posedge clk) begin
    if (!rst_n || replay_taken || replays_in_flight != '0) begin
      if (!rst_n) begin
        replays_in_flight <= '0;
      end else begin
        replays_in_flight <= {replays_in_flight[0], replay_taken};
      end
    end
  end

  assign current_open = replay_active && list_valid[replay_current] && list_ready[replay_current];

  assign read_more = current_open
                     && !reading
                     && (!candidate_valid || replay_taken)
                     && replay_pointer != list_tail[replay_current]
                     && !(stop_armed && stop_list == replay_current && replay_pointer == stop_entry)
                     && !(write_valid && write_slot == replay_pointer);

  logic take_list;

  assign take_list = !replay_active && pick_found && replays_in_flight == '0;

  // A leave takes effect at the next edge, so an entry already offered can
  // still be taken in that cycle, in its list's order.
  always_ff @(posedge clk) begin
    if (!rst_n || (replay_active && (!current_open || leave)) || take_list) begin
      if (!rst_n) begin
        replay_active <= 1'b0;
      end else begin
        replay_active <= take_list;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_list) begin
      replay_current <= pick_list;
    end
  end

  always_ff @(posedge clk) begin
    if (take_list) begin
      replay_pointer <= list_head[pick_list];
    end else if (reading && current_open) begin
      replay_pointer <= read_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_more || reading) begin
      if (!rst_n) begin
        reading <= 1'b0;
      end else begin
        reading <= read_more;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reading || replay_taken || (candidate_valid && !current_open)) begin
      if (!rst_n) begin
        candidate_valid <= 1'b0;
      end else begin
        candidate_valid <= reading && current_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading && current_open) begin
      replay_opcode <= read_data[63] ? OP_WRITE : OP_READ;
      replay_tag    <= read_data[62:47];
      replay_line   <= read_data[46:7];
      replay_port   <= read_data[6];
      replay_link   <= read_data[5:0];
      replay_entry  <= replay_pointer;
      replay_list   <= replay_current;
      replay_deny   <= list_deny[replay_current];
    end
  end

  assign replay_request = candidate_valid && current_open;
  assign read_enable    = read_more;
  assign read_address   = replay_pointer;

  assign busy = write_valid || replay_active || pick_found || candidate_valid || reading;

endmodule
