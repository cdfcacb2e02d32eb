// ==========================================================================
// roc_cases.svh : protocol counterexamples as directed runs
// ==========================================================================

  // ========================================================================
  // Helpers
  // ========================================================================

  // Four owned regions in one set, each with the given lines granted and completed
  task automatic fill_set(input int slice, input int set, input int lines, output logic [REGION_W-1:0] regions[4]);
    int handle;
    for (int way = 0; way < 4; way++) begin
      regions[way] = fresh(slice, set);
      handle = link.send(way % 2, OP_WRITE, {regions[way], 6'd63}, way, 1);
    end
    wait_quiet(800, "fill set");
    for (int line = 0; line < lines; line++)
      for (int way = 0; way < 4; way++)
        handle = link.send((line + way) % 2, OP_WRITE, {regions[way], 6'(line)}, line * 4 + way, 0);
    wait_quiet(600, "fill set, lines");
  endtask

  function automatic int request_index(logic [REGION_W-1:0] region, int from);
    for (int index = from; index < home.requests_seen.size(); index++)
      if (home.requests_seen[index] == region)
        return index;
    return -1;
  endfunction

  // ========================================================================
  // Message cases
  // ========================================================================

  // 1.1 Victim with a line present and none in flight: release and the new acquire wait for the answer.
  task automatic case_victim_line_present();
    logic [REGION_W-1:0] regions[4];
    logic [REGION_W-1:0] newcomer;
    longint answered_at;
    int handle;
    int first;
    fill_set(3, 210, 1, regions);
    first = home.requests_seen.size();
    link.hold_invalidates = 1;
    newcomer = fresh(3, 210);
    handle = link.send(0, OP_WRITE, {newcomer, 6'd0}, 0, 0);
    while (link.held_invalidates.size() < 2)
      @(posedge clk);
    cycles(40);
    if (home.requests_seen.size() != first)
      fail("case 1.1: ha_req carried a release or acquire before the back-invalidate answers (4.3)");
    answered_at = model.cycle;
    link.hold_invalidates = 0;
    link.release_invalidates(0);
    wait_answer(handle, 600, "case 1.1");
    expect_status(handle, int'(STATUS_GRANTED), "case 1.1");
    if (home.last_release_cycle <= answered_at || request_index(newcomer, first) < 0)
      fail("case 1.1: the victim was not released after its answers, ahead of the new acquire (4.3)");
    wait_quiet(400, "case 1.1");
  endtask

  // 1.2 A victim recall waits for the line done of a held grant before its back-invalidate.
  task automatic case_victim_waits_line_done();
    logic [REGION_W-1:0] regions[4];
    int held[4];
    int handle;
    fill_set(4, 211, 0, regions);
    for (int way = 0; way < 4; way++)
      held[way] = link.send(way % 2, OP_WRITE, {regions[way], 6'd5}, way, 0, 1);
    cycles(40);
    handle = link.send(1, OP_WRITE, {fresh(4, 211), 6'd0}, 0, 1);
    cycles(50);
    for (int way = 0; way < 4; way++)
      link.release_line_done(held[way], 3 * way);
    wait_answer(handle, 800, "case 1.2");
    expect_status(handle, int'(STATUS_GRANTED), "case 1.2");
    wait_quiet(600, "case 1.2");
  endtask

  // 1.4 Snoop ahead of an acquire response held for 20 cycles, granting and refusing
  task automatic case_snoop_ahead_long();
    home.snoop_ahead_gap = 20;
    snoop_ahead_of_grant();
    snoop_ahead_of_refusal();
    home.snoop_ahead_gap = 3;
  endtask

  // 1.7 The home agent takes the acquire ahead of a late snoop answer and drops the answer.
  task automatic case_acquire_ahead_of_answer();
    logic [REGION_W-1:0] region;
    int first;
    int later;
    int tag;
    region = fresh(5, 212);
    own_region(0, region, "case 1.7");
    wait_quiet(200, "case 1.7, owned");
    home.srsp_delay = 20;
    tag = home.snoop(region);
    cycles(12);
    later = link.send(1, OP_WRITE, {region, 6'd1}, 0, 0);
    wait_answer(later, 600, "case 1.7");
    expect_status(later, int'(STATUS_GRANTED), "case 1.7");
    wait_quiet(400, "case 1.7, late answer");
    home.srsp_delay = 0;
    if (model.region_state(region).owner != BLOCK_OWNS || model.cycle < model.region_state(region).other_until)
      fail("case 1.7: the late snoop answer took the region from the block");
    first = home.acquires_seen;
    later = link.send(0, OP_READ, {region, 6'd2}, 0, 0);
    wait_answer(later, 200, "case 1.7, hit");
    expect_status(later, int'(STATUS_GRANTED), "case 1.7, hit");
    if (home.acquires_seen != first)
      fail("case 1.7: the region was acquired again after the late answer");
    wait_quiet(300, "case 1.7");
  endtask

  // 1.8 and 1.9 An old snoop of a victim, delivered after or before the acquire that ended it
  task automatic case_old_snoop(bit before_response);
    logic [REGION_W-1:0] regions[4];
    logic [REGION_W-1:0] victim;
    logic [REGION_W-1:0] newcomer;
    int handles[4];
    int old_tag;
    int new_tag;
    string what;
    what = before_response ? "case 1.9" : "case 1.8";
    fill_set(6, before_response ? 214 : 213, 1, regions);

    // The first back-invalidate names the victim, which home snoops at once and holds.
    home.snoop_on_first_invalidate = 1;
    home.hold_first_invalidate_snoop = 1;
    newcomer = fresh(6, before_response ? 214 : 213);
    model.region_state(newcomer).refuse = 1;
    handles[0] = link.send(0, OP_WRITE, {newcomer, 6'd0}, 0, 0);
    wait_answer(handles[0], 800, what);
    expect_status(handles[0], int'(STATUS_DENIED), what);
    victim = home.first_invalidate_region;
    old_tag = home.snoop_tag_of(victim);
    model.region_state(newcomer).refuse = 0;
    wait_quiet_except_snoops(400, what);

    // The victim is acquired again; its acquire ends the old snoop.
    if (before_response)
      home.hold_response_until[longint'(victim)] = model.cycle + 80;
    handles[1] = link.send(1, OP_WRITE, {victim, 6'd0}, 0, 0);
    if (before_response) begin
      while (home.last_acquire != victim)
        @(posedge clk);
      cycles(10);
      home.release_snoop(victim, 0);
      cycles(10);
      new_tag = home.snoop(victim);
    end
    wait_answer(handles[1], 800, what);
    expect_status(handles[1], int'(STATUS_GRANTED), what);
    wait_quiet(800, what);
    if (!home.answered_tag.exists(old_tag))
      fail($sformatf("%s: the old snoop was not answered", what));
    if (before_response && (!home.answered_tag.exists(new_tag) || home.answered_cycle[new_tag] < home.answered_cycle[old_tag]))
      fail($sformatf("%s: the second snoop was not answered after the old one", what));

    // The block may have given the region up on the old snoop, so a new command acquires or hits.
    handles[2] = link.send(0, OP_READ, {victim, 6'd1}, 0, 0);
    wait_answer(handles[2], 800, what);
    expect_status(handles[2], int'(STATUS_GRANTED), what);
    home.snoop_on_first_invalidate = 0;
    home.hold_first_invalidate_snoop = 0;
    wait_quiet(400, what);
  endtask

  task automatic wait_quiet_except_snoops(int limit, string what);
    longint start;
    start = model.cycle;
    while (model.cycle - start < limit &&
           (link.pending_total() != 0 || model.commands.num() != 0 || model.snoop_lines.num() != 0 ||
            model.granted_lines.num() != 0))
      @(posedge clk);
    cycles(20);
  endtask

  // ========================================================================
  // Pipeline cases
  // ========================================================================

  // 2.3 Two ways of one set hit back to back, then a stream into one of them, then both recalled
  task automatic case_presence_in_flight();
    logic [REGION_W-1:0] first;
    logic [REGION_W-1:0] second;
    int handle;
    int tags[2];
    first = fresh(1, 215);
    second = fresh(1, 215);
    own_region(0, first, "case 2.3");
    own_region(1, second, "case 2.3");
    wait_quiet(300, "case 2.3, owned");
    link.line_done_min = 2;
    link.line_done_max = 6;
    handle = link.send(0, OP_WRITE, {first, 6'd0}, 0, 0);
    handle = link.send(0, OP_WRITE, {second, 6'd0}, 1, 0);
    handle = link.send(0, OP_WRITE, {first, 6'd1}, 2, 0);
    for (int line = 2; line < 22; line++)
      handle = link.send(0, OP_WRITE, {first, 6'(line)}, line + 1, 1);
    wait_quiet(400, "case 2.3, lines");
    link.line_done_min = 20;
    link.line_done_max = 60;
    tags[0] = home.snoop(first);
    tags[1] = home.snoop(second);
    wait_quiet(800, "case 2.3, recalls");
  endtask

  // 2.4 Sixteen hits on one port to one slice leave one per cycle
  task automatic case_answers_every_cycle(int slice);
    logic [REGION_W-1:0] region;
    int handles[16];
    region = fresh(slice, 216);
    own_region(0, region, "case 2.4");
    wait_quiet(200, "case 2.4, owned");
    foreach (handles[index])
      handles[index] = link.send(0, OP_WRITE, {region, 6'(index)}, index, 0);
    foreach (handles[index]) begin
      wait_answer(handles[index], 200, "case 2.4");
      expect_status(handles[index], int'(STATUS_GRANTED), "case 2.4");
      if (index > 0 && link.answered_at[handles[index]] != link.answered_at[handles[index - 1]] + 1)
        fail($sformatf("case 2.4: answer %0d came %0d cycles after the one before, not 1 (11)", index,
                       link.answered_at[handles[index]] - link.answered_at[handles[index - 1]]));
    end
    wait_quiet(300, "case 2.4");
  endtask

  // 2.7 A snoop of the new region around the end of a victim recall
  task automatic case_snoop_at_victim_end();
    for (int offset = -4; offset <= 12; offset++) begin
      logic [REGION_W-1:0] regions[4];
      logic [REGION_W-1:0] newcomer;
      int handle;
      int tag;
      int first;
      longint acquired;
      fill_set(7, 220 + offset + 4, 1, regions);
      first = home.requests_seen.size();
      link.hold_invalidates = 1;
      newcomer = fresh(7, 220 + offset + 4);
      handle = link.send(0, OP_WRITE, {newcomer, 6'd0}, 0, 0);
      while (link.held_invalidates.size() < 2)
        @(posedge clk);
      cycles(10);
      home.response_min = 1;
      home.response_max = 2;
      home.other_owner_cycles = 0;
      link.hold_invalidates = 0;
      link.release_invalidates(0);
      tag = home.snoop(newcomer, 4 + offset);
      wait_answer(handle, 800, "case 2.7");
      wait_quiet(800, "case 2.7");
      home.response_min = 8;
      home.response_max = 30;
      home.other_owner_cycles = 30;
      acquired = (request_index(newcomer, first) >= 0) ? home.last_acquire_cycle : 0;
      if (home.answered_cycle.exists(tag) && home.last_acquire == newcomer &&
          home.answered_cycle[tag] > acquired && home.answered_cycle[tag] < model.region_state(newcomer).responded)
        fail($sformatf("case 2.7: the snoop of the new region was answered between its acquire and the response (9.7), offset %0d", offset));
    end
    home.credit_min = 1;
    home.credit_max = 4;
  endtask

  // ========================================================================
  // Snoop waiting for a replay in a full set
  // ========================================================================

  // Region Y of a full set is recalled by a snoop with commands parked behind it, and its freed way goes to
  // a new region X, which the home agent snoops ahead of its granting response. When the replay engine
  // turns from another list to Y's, X's snoop waits for X's replay and every replay of Y needs a victim.
  task automatic case_snoop_waits_for_replay(int slice);
    logic [REGION_W-1:0] owned[3];
    logic [REGION_W-1:0] long_list;
    logic [REGION_W-1:0] newcomer;
    logic [REGION_W-1:0] elsewhere;
    int long_handles[$];
    int handle;
    int open;
    longint start;
    longint last_long_grant;
    string what;
    what = "snoop waiting for a replay";

    // Three owned ways with a line each, and an owned region in another slice
    elsewhere = fresh((slice + 3) % 8, 93);
    own_region(0, elsewhere, what);
    for (int way = 0; way < 3; way++) begin
      owned[way] = fresh(slice, 93);
      handle = link.send(way % 2, OP_WRITE, {owned[way], 6'd63}, way, 1);
    end
    wait_quiet(800, what);
    fixed_latencies(6, 2, 1, 4);
    home.other_owner_cycles = 0;
    answer_limit = REPLAY_ANSWER_LIMIT;
    track_start();

    // A list of 24 behind the fourth way's acquisition keeps the replay engine busy later
    long_list = fresh(slice, 93);
    home.hold_response_until[longint'(long_list)] = model.cycle + 100;
    for (int line = 0; line < 24; line++)
      long_handles.push_back(track_send(line % 2, {long_list, 6'(line)}));

    // Y recalled with its answers held, and twelve commands parked behind the recall
    link.hold_invalidates = 1;
    track_snoop(home.snoop(owned[2]));
    start = model.cycle;
    while (link.held_invalidates.size() == 0 && model.cycle - start < 200)
      @(posedge clk);
    for (int line = 0; line < 12; line++)
      void'(track_send(line % 2, {owned[2], 6'(line)}));

    // Y's recall ends while the long list replays
    while (model.region_state(long_list).owner != BLOCK_OWNS && model.cycle - start < 400)
      @(posedge clk);
    link.hold_invalidates = 0;
    link.release_invalidates(0);
    while (!home.answered_tag.exists(tracked_tags[0]) && model.cycle - start < 600)
      @(posedge clk);

    // X takes Y's way and is snooped ahead of its response
    newcomer = fresh(slice, 93);
    home.snoop_ahead[longint'(newcomer)] = 1;
    for (int line = 0; line < 2; line++)
      void'(track_send(line % 2, {newcomer, 6'(line)}));
    while (model.region_state(newcomer).owner != ACQUIRING && model.cycle - start < 800)
      @(posedge clk);
    track_snoop(home.snoop_tag_of(newcomer));
    while (model.region_state(newcomer).owner != BLOCK_OWNS && model.cycle - start < 800)
      @(posedge clk);

    // More snoops queue behind X's, in this slice and in another
    cycles(10);
    track_snoop(home.snoop(owned[0]));
    track_snoop(home.snoop(owned[1]));
    track_snoop(home.snoop(elsewhere));
    do begin
      @(posedge clk);
      open = track_open(REPLAY_GRANT_LIMIT, REPLAY_SNOOP_LIMIT, what);
    end while (open != 0);
    track_finish(SET_STALL_LIMIT, what);
    usual_latencies();

    // X's response must have come while the long list still replayed, or the step proved nothing.
    last_long_grant = 0;
    foreach (long_handles[index])
      if (link.answered(long_handles[index]) && link.answered_at[long_handles[index]] > last_long_grant)
        last_long_grant = link.answered_at[long_handles[index]];
    if (!tracked_overdue && model.region_state(newcomer).responded >= last_long_grant)
      fail($sformatf("%s: X's acquire was answered at cycle %0d, after the long list's last grant at %0d, so no snoop waited during a replay",
                     what, model.region_state(newcomer).responded, last_long_grant));
    if (!tracked_overdue)
      wait_quiet(600, what);
  endtask

  // ========================================================================
  // Kept ways beside a held way in a full set
  // ========================================================================

  task automatic wait_owner(logic [REGION_W-1:0] region, owner_t owner, int limit, string what);
    longint start;
    start = model.cycle;
    while (model.region_state(region).owner != owner && model.cycle - start < limit)
      @(posedge clk);
    if (model.region_state(region).owner != owner)
      fail($sformatf("%s: region %h not %s within %0d cycles", what, region, owner.name(), limit));
  endtask

  function automatic int unanswered(int handles[$]);
    int count;
    count = 0;
    foreach (handles[index])
      if (!link.answered(handles[index]))
        count++;
    return count;
  endfunction

  // Way 0 of the set is held by an acquisition, and two regions granted after it wait behind a long
  // replay with their ways kept, the later one from the slice's sixth list in way 3. The fourth way
  // holds an older region, the only victim for the next miss. With kept_first set the first kept
  // region sits in way 1 and the victim in way 2, otherwise the other way round.
  task automatic case_kept_ways(int slice, bit kept_first);
    logic [REGION_W-1:0] held;
    logic [REGION_W-1:0] kept;
    logic [REGION_W-1:0] victim;
    logic [REGION_W-1:0] late;
    logic [REGION_W-1:0] newcomer;
    logic [REGION_W-1:0] long_list;
    logic [REGION_W-1:0] fillers[2];
    int kept_handles[$];
    int late_handles[$];
    int long_handles[$];
    int newcomer_handle;
    int base;
    int releases;
    int open;
    bit victim_released;
    longint far;
    string what;
    string first;
    first = kept_first ? "kept region" : "victim";
    what = $sformatf("kept ways, slice %0d, %s in way 1", slice, first);

    base = kept_first ? 60 : 64;
    held = fresh(slice, base);
    kept = fresh(slice, base);
    victim = fresh(slice, base);
    late = fresh(slice, base);
    newcomer = fresh(slice, base);
    long_list = fresh(slice, base + 1);
    fillers[0] = fresh(slice, base + 2);
    fillers[1] = fresh(slice, base + 3);
    fixed_latencies(5, 1, 1, 4);
    home.other_owner_cycles = 0;
    answer_limit = REPLAY_ANSWER_LIMIT;
    track_start();
    far = model.cycle + 100000;

    // Way 0 held by an acquisition
    home.hold_response_until[longint'(held)] = far;
    void'(track_send(0, {held, 6'd0}));
    wait_owner(held, ACQUIRING, 100, what);

    // Ways 1 and 2
    home.hold_response_until[longint'(kept)] = far;
    if (!kept_first)
      own_region(1, victim, what);
    for (int line = 0; line < 4; line++)
      kept_handles.push_back(track_send(line % 2, {kept, 6'(line)}));
    wait_owner(kept, ACQUIRING, 100, what);
    if (kept_first)
      own_region(1, victim, what);

    // Long list and first filler, granted just ahead of the kept region
    home.hold_response_until[longint'(long_list)] = far;
    home.hold_response_until[longint'(fillers[0])] = far;
    for (int line = 0; line < 36; line++)
      long_handles.push_back(track_send(line % 2, {long_list, 6'(line)}));
    void'(track_send(0, {fillers[0], 6'd0}));
    wait_owner(fillers[0], ACQUIRING, 100, what);
    while (!link.accepted_at.exists(long_handles[35]) && !tracked_overdue) begin
      @(posedge clk);
      void'(track_open(REPLAY_GRANT_LIMIT, 0, what));
    end
    home.release_response(long_list, 0);
    home.release_response(kept, 2);
    home.release_response(fillers[0], 4);
    wait_owner(fillers[0], BLOCK_OWNS, 40, what);

    // Second filler, then the region of the sixth list in way 3
    void'(track_send(0, {fillers[1], 6'd0}));
    wait_owner(fillers[1], ACQUIRING, 60, what);
    for (int line = 0; line < 2; line++)
      late_handles.push_back(track_send(line % 2, {late, 6'(line)}));
    wait_owner(late, BLOCK_OWNS, 60, what);
    cycles(10);

    // The miss that needs a victim
    releases = home.releases_seen;
    victim_released = 0;
    newcomer_handle = track_send(0, {newcomer, 6'd0});
    while (!link.accepted_at.exists(newcomer_handle) && !tracked_overdue) begin
      @(posedge clk);
      void'(track_open(REPLAY_GRANT_LIMIT, 0, what));
    end
    cycles(12);
    if (unanswered(kept_handles) != kept_handles.size() || unanswered(late_handles) != late_handles.size())
      fail($sformatf("%s: a kept region's commands were replayed before the new region's miss, so no way was kept at it", what));
    home.release_response(held, 0);

    // No kept region released before its parked commands are answered
    do begin
      @(posedge clk);
      if (home.releases_seen != releases) begin
        releases = home.releases_seen;
        if (home.last_release == victim)
          victim_released = 1;
        if (home.last_release == kept && unanswered(kept_handles) != 0)
          fail($sformatf("%s: region %h of way %0d released with %0d of its commands parked before its grant unanswered (9.3)",
                         what, kept, kept_first ? 1 : 2, unanswered(kept_handles)));
        if (home.last_release == late && unanswered(late_handles) != 0)
          fail($sformatf("%s: region %h of way 3 released with %0d of its commands parked before its grant unanswered (9.3)",
                         what, late, unanswered(late_handles)));
      end
      open = track_open(REPLAY_GRANT_LIMIT, 0, what);
    end while (open != 0);
    track_finish(SET_STALL_LIMIT, what);
    usual_latencies();

    // The only free way was the victim's, so the miss takes it at once.
    if (link.by_handle[newcomer_handle].retries != 0)
      fail($sformatf("%s: command for the new region answered retry %0d times while way %0d was free for it (9.3)",
                     what, link.by_handle[newcomer_handle].retries, kept_first ? 2 : 1));
    if (!victim_released)
      fail($sformatf("%s: the region in way %0d was not released for the new region (9.3)", what, kept_first ? 2 : 1));
    if (!tracked_overdue)
      wait_quiet(600, what);
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  task automatic run_cases();
    case_victim_line_present();
    case_victim_waits_line_done();
    case_snoop_ahead_long();
    case_acquire_ahead_of_answer();
    case_old_snoop(0);
    case_old_snoop(1);
    case_presence_in_flight();
    for (int slice = 0; slice < 8; slice++)
      case_answers_every_cycle(slice);
    case_snoop_at_victim_end();
    for (int slice = 0; slice < 8; slice++)
      case_snoop_waits_for_replay(slice);
    for (int slice = 0; slice < 8; slice++) begin
      case_kept_ways(slice, 1);
      case_kept_ways(slice, 0);
    end
    final_checks("cases");
  endtask
