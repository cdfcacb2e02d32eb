// ==========================================================================
// roc_tests.svh : runs of the roc_top testbench
// ==========================================================================

  function automatic logic [REGION_W-1:0] fresh(int slice, int set);
    return region_in({$urandom(), $urandom()}, slice, set);
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // ========================================================================
  // Workload, quarter load and idle
  // ========================================================================

  task automatic measure(int warmup, int window, string what);
    real start_ns;
    traffic.start();
    cycles(warmup);
    start_ns = now_ns();
    link.window_start = model.cycle;
    link.window_end = model.cycle + window;
    count_stalls = 1;
    cycles(window);
    count_stalls = 0;
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", now_ns());
    final_checks(what);
    $display("%s: %0d lines granted from the window, %0d retries, %0d stalled port cycles, %0d snoops, %0d victims, %0d regions",
             what, link.window_lines, link.window_retries, stall_cycles[0] + stall_cycles[1],
             traffic.snoops_started, traffic.victims_started, traffic.regions_opened);
  endtask

  task automatic run_workload();
    int window;
    real throughput;
    window = 3000;
    traffic.percent = 100;
    traffic.streams_per_slice = 3;
    traffic.snoop_every = 400;
    traffic.victim_every = 1500;
    link.line_done_min = 8;
    link.line_done_max = 32;
    measure(1200, window, "workload");
    throughput = link.window_lines * 64.0 / (window * period_ns);
    $display("FIGURE throughput_gbps %0.2f", throughput);
    $display("FIGURE workload_retries %0d", link.retried);
    $display("FIGURE line_completion_cycles %0.1f", real'(model.completion_sum) / model.completion_count);
    if (link.window_lines < 2 * window)
      fail($sformatf("workload: %0d lines of %0d granted from the window; both ports must take a word every cycle (11)",
                     link.window_lines, 2 * window));
    if (traffic.snoops_started == 0 || traffic.victims_started == 0)
      fail("workload: no snoop or no victim recall was mixed in");
  endtask

  task automatic run_quarter();
    traffic.percent = 25;
    traffic.streams_per_slice = 3;
    traffic.snoop_every = 600;
    traffic.victim_every = 2500;
    measure(800, 3000, "quarter");
  endtask

  task automatic run_idle();
    real start_ns;
    wait_idle_clocks(1000, "idle");
    start_ns = now_ns();
    cycles(3000);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", now_ns());
    wait_idle_clocks(100, "idle, at the end");
    final_checks("idle");

    // test_mode holds every clock gate open, the AXI divider's too. Gated
    // registers then load in every cycle, so nothing is read afterwards.
    test_mode = 1;
    cycles(4);
    begin
      int edges;
      edges = axil_edges;
      cycles(40);
      if (axil_edges - edges < 38)
        fail($sformatf("idle: axil_clk_out gave %0d edges in 40 cycles with test_mode high, not one per cycle (7)", axil_edges - edges));
    end
    check_read(REG_STATUS, 32'h0000_0000, 32'h0000_FF00, RESP_OKAY, "slice clocks with test_mode high");
  endtask

  // ========================================================================
  // Lookup rate of one slice
  // ========================================================================

  // 3,000 grants after 200 of warm-up within 3,002 cycles
  localparam int RATE_WARMUP = 200;
  localparam int RATE_WINDOW = 3000;
  localparam int RATE_SPAN   = 3002;

  // Order value -1 is a command for the held line, answered retry
  task automatic rate_stream(int slice, logic [REGION_W-1:0] regions[], int order[$],
                             logic [LINE_W-1:0] held_line, string what);
    int handles[$];
    longint times[$];
    longint span;
    int lines[];
    int count;

    lines = new[regions.size()];
    link.line_done_min = 10;
    link.line_done_max = 10;
    count = RATE_WARMUP + RATE_WINDOW + 8;
    for (int step = 0; step < count; step++) begin
      int pick;
      pick = order[step % order.size()];
      if (pick < 0) begin
        handles.push_back(link.send(step % 2, OP_WRITE, held_line, 0, 0));
      end else begin
        handles.push_back(link.send(step % 2, OP_WRITE, {regions[pick], 6'(lines[pick] % 64)}, 0, 0));
        lines[pick]++;
      end
    end
    for (int step = 0; step < count; step++) begin
      wait_answer(handles[step], 1200, what);
      if (order[step % order.size()] < 0)
        expect_status(handles[step], int'(STATUS_RETRY), what);
      else
        expect_status(handles[step], int'(STATUS_GRANTED), what);
      times.push_back(link.answered_at[handles[step]]);
    end
    link.line_done_min = 20;
    link.line_done_max = 60;

    // Rate over the window
    times.sort();
    span = times[RATE_WARMUP + RATE_WINDOW] - times[RATE_WARMUP];
    $display("lookup rate: slice %0d, %s: %0d answers in %0d cycles, %0.3f per cycle",
             slice, what, RATE_WINDOW, span, real'(RATE_WINDOW) / span);
    if (span > RATE_SPAN)
      fail($sformatf("lookup rate, %s: %0d answers of slice %0d took %0d cycles (%0.3f per cycle), over %0d; a slice does one lookup per cycle (11)",
                     what, RATE_WINDOW, slice, span, real'(RATE_WINDOW) / span, RATE_SPAN));
  endtask

  task automatic lookup_rate(int slice, logic [REGION_W-1:0] regions[], string what);
    int order[$];
    foreach (regions[index]) begin
      own_region(index % 2, regions[index], what);
      order.push_back(index);
    end
    wait_quiet(300, what);
    rate_stream(slice, regions, order, '0, what);
    wait_quiet(300, what);
  endtask

  // Retries of a held line among hits to owned regions
  task automatic retry_rate(int slice, logic [REGION_W-1:0] held, logic [REGION_W-1:0] regions[], int order[$],
                            string what);
    int held_handle;
    held_handle = link.send(0, OP_WRITE, {held, 6'd5}, 0, 1, 1);
    wait_answer(held_handle, 600, what);
    expect_status(held_handle, int'(STATUS_GRANTED), what);
    cycles(20);
    rate_stream(slice, regions, order, {held, 6'd5}, what);
    link.release_line_done(held_handle);
    wait_quiet(300, what);
  endtask

  // Sets 17 apart, so the first regions take the four ways in turn
  function automatic void first_of_sets(int slice, int first, ref logic [REGION_W-1:0] regions[]);
    foreach (regions[index])
      regions[index] = fresh(slice, first + 17 * index);
  endfunction

  // Sets 4 apart, so the first regions take one way
  function automatic void first_in_one_way(int slice, int first, ref logic [REGION_W-1:0] regions[]);
    foreach (regions[index])
      regions[index] = fresh(slice, first + 4 * index);
  endfunction

  // No set below was used before in the run, so every region is the first of
  // its set but the second one of set 63.
  task automatic lookup_rates(int slice);
    logic [REGION_W-1:0] one[1];
    logic [REGION_W-1:0] one_set[2];
    logic [REGION_W-1:0] regions[];
    logic [REGION_W-1:0] held;

    one[0] = fresh(slice, 60);
    lookup_rate(slice, one, "one region");

    regions = new[2];
    first_in_one_way(slice, 61, regions);
    lookup_rate(slice, regions, "two regions, first of two sets in way 1");

    foreach (one_set[index])
      one_set[index] = fresh(slice, 63);
    lookup_rate(slice, one_set, "two regions of one set");

    regions = new[3];
    first_in_one_way(slice, 64, regions);
    lookup_rate(slice, regions, "three regions, first of three sets in way 0");

    regions = new[4];
    first_in_one_way(slice, 66, regions);
    lookup_rate(slice, regions, "four regions, first of four sets in way 2");

    // Retries among the four rows of way 2, which the queue now holds. The
    // held line's row takes the lowest entry and loses it to the displaced
    // row at that row's first hit, so every retry misses the queue. Both
    // ports send one row in each pair but the retry's, so in either turn of
    // the ports the hit after a retry finds its row dirty and reads no SRAM.
    held = fresh(slice, 80);
    retry_rate(slice, held, regions, '{3, 3, -1, 3, 3, 3, 0, 0, 1, 1, 2, 2},
               "retries of a held line in way 0 among hits to four rows of way 2");

    regions = new[8];
    first_of_sets(slice, 67, regions);
    lookup_rate(slice, regions, "eight regions, first of eight sets");
  endtask

  // Rows of eight regions in six sets, in a pseudo-random order from a
  // 16-bit LFSR, fill the presence write queue with more rows than it holds,
  // six of them in way 0. The recall of each region must then back-invalidate
  // every line granted.
  task automatic queue_then_recall(int slice);
    logic [REGION_W-1:0] regions[8];
    int handles[80];
    int lines[8];
    logic [15:0] lfsr;
    int held;
    int invalidates;

    // Sets 100 and 104 take a second region in way 1
    foreach (regions[index]) begin
      regions[index] = fresh(slice, 100 + 4 * (index % 6));
      own_region(index % 2, regions[index], "queue then recall");
      lines[index] = 0;
    end
    wait_quiet(300, "queue then recall, owned");

    // Stream
    link.line_done_min = 10;
    link.line_done_max = 10;
    lfsr = 16'h7335;
    foreach (handles[step]) begin
      int pick;
      repeat (4)
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pick = int'(lfsr[7:0]) % 8;
      handles[step] = link.send(lfsr[9] ? 1 - step % 2 : step % 2, OP_WRITE,
                                {regions[pick], 6'(lines[pick])}, 0, 0);
      lines[pick]++;
    end
    foreach (handles[step]) begin
      wait_answer(handles[step], 1200, "queue then recall");
      expect_status(handles[step], int'(STATUS_GRANTED), "queue then recall");
    end
    link.line_done_min = 20;
    link.line_done_max = 60;
    wait_quiet(300, "queue then recall, stream");

    // Recall of every region
    held = 0;
    foreach (regions[index])
      held += model.region_state(regions[index]).held_lines;
    invalidates = invalidates_sent;
    foreach (regions[index])
      void'(home.snoop(regions[index]));
    wait_quiet(1500, "queue then recall, recall");
    if (invalidates_sent - invalidates != held)
      fail($sformatf("queue then recall: recalls of 8 regions of slice %0d sent %0d back-invalidates for %0d held lines (3.3)",
                     slice, invalidates_sent - invalidates, held));
  endtask

  // ========================================================================
  // Latency, with commands, completions and home-agent words to idle slices
  // ========================================================================

  task automatic run_latency();
    logic [REGION_W-1:0] regions[8];
    int handles[8];
    int largest;
    int handle;
    int latency;
    int tag;

    // Slow acquire responses reach slices that have stopped their clocks meanwhile.
    home.response_min = 150;
    home.response_max = 160;
    for (int slice = 0; slice < 8; slice++) begin
      regions[slice] = fresh(slice, 20 + slice);
      handles[slice] = link.send(slice % 2, OP_WRITE, {regions[slice], 6'd63}, 0, 0);
    end
    foreach (handles[slice]) begin
      wait_answer(handles[slice], 800, "latency, acquire");
      expect_status(handles[slice], int'(STATUS_GRANTED), "latency, acquire");
    end
    home.response_min = 8;
    home.response_max = 30;
    wait_quiet(400, "latency, warm");
    wait_idle_clocks(600, "latency, before the hits");

    // Single hits, each alone in the block; every second one after a long gap.
    largest = 0;
    for (int index = 0; index < 48; index++) begin
      int slice;
      int port;
      slice = index % 8;
      port = (index / 8) % 2;
      handle = link.send(port, (index % 3 == 0) ? OP_READ : OP_WRITE, {regions[slice], 6'(index / 8)}, 0, 0);
      wait_answer(handle, 100, "latency");
      expect_status(handle, int'(STATUS_GRANTED), "latency");
      latency = int'(link.answered_at[handle] - link.accepted_at[handle]);
      if (latency > largest)
        largest = latency;
      if (latency > 9)
        fail($sformatf("latency: owned-region hit on port %0d to slice %0d took %0d cycles, over 9 (11)", port, slice, latency));
      cycles((index % 2 == 0) ? 80 : 3);
    end
    $display("FIGURE hit_latency_cycles %0d", largest);

    // A line done alone to an idle slice: the line must be granted again afterwards.
    wait_quiet(200, "latency, hits");
    handle = link.send(0, OP_WRITE, {regions[2], 6'd40}, 0, 0, 1);
    wait_answer(handle, 100, "latency, held grant");
    cycles(150);
    link.release_line_done(handle);
    cycles(150);
    handle = link.send(1, OP_WRITE, {regions[2], 6'd40}, 0, 0);
    wait_answer(handle, 100, "latency, after a lone line done");
    expect_status(handle, int'(STATUS_GRANTED), "latency, after a lone line done");

    // A snoop alone to an idle slice
    wait_quiet(200, "latency, lone line done");
    cycles(150);
    tag = home.snoop(regions[5]);
    wait_quiet(600, "latency, lone snoop");
    if (!home.answered_tag.exists(tag) || home.answered_held[tag] != 1)
      fail("latency: snoop of an owned region in an idle slice was not answered held = 1");

    // Lookup rate of one slice
    lookup_rates(3);

    // Presence write queue full, then recalls
    queue_then_recall(0);
    final_checks("latency");
  endtask

  // ========================================================================
  // Core reset alone, in mid-traffic
  // ========================================================================

  // Core reset while every pending list is full and nothing else moves in the block
  task automatic reset_with_lists_full(int base_set);
    logic [REGION_W-1:0] regions[8][4];
    int handles[8][$];
    longint start;
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 4; index++) begin
        regions[slice][index] = fresh(slice, base_set + index);
        home.hold_response_until[longint'(regions[slice][index])] = model.cycle + 5000;
      end
    for (int step = 0; step < 72; step++)
      for (int slice = 0; slice < 8; slice++)
        handles[slice].push_back(link.send(slice % 2, OP_WRITE, {regions[slice][step % 4], 6'(step / 4)}, 0, 0));
    start = model.cycle;
    while (link.pending_total() != 0 && model.cycle - start < 1000)
      @(posedge clk);
    cycles(40);

    // Each slice must have answered retry, so its list was full.
    for (int slice = 0; slice < 8; slice++) begin
      bit retried;
      retried = 0;
      foreach (handles[slice][index])
        if (link.answered(handles[slice][index]) && link.status[handles[slice][index]] == int'(STATUS_RETRY))
          retried = 1;
      if (!retried)
        fail($sformatf("reset with lists full: slice %0d answered no retry before the reset", slice));
    end

    apply_core_reset(20);
    wait_active(700, "reset with lists full");
    if (lnk_active_rose - core_release_at < 256)
      fail("lnk_active rose before the tag arrays were written after the second core reset (3.4)");
  endtask

  task automatic run_core_reset();
    logic [LINE_W-1:0] granted_before[$];
    int edges;

    check_write(REG_IDLE_EN, 32'h0000_005A, 4'b0001, 0, RESP_OKAY, "core reset, IDLE_EN");
    model.idle_en = 8'h5A;
    pt_enable = 1;
    traffic.percent = 100;
    traffic.snoop_every = 200;
    traffic.start();
    cycles(1000);

    // Commands parked in every slice when the reset comes
    for (int slice = 0; slice < 8; slice++) begin
      logic [REGION_W-1:0] waiting;
      waiting = fresh(slice, 230);
      home.hold_response_until[longint'(waiting)] = model.cycle + 5000;
      for (int line = 0; line < 8; line++)
        void'(link.send(slice % 2, OP_WRITE, {waiting, 6'(line)}, line, 0));
    end
    cycles(60);

    // The link layer finishes its flush well after the tag arrays are written.
    link.flush_cycles = 420;
    granted_before.delete();
    foreach (model.granted_lines[id])
      if (granted_before.size() < 24)
        granted_before.push_back(model.granted_lines[id]);
    edges = axil_edges;
    fork
      apply_core_reset(60);
      begin
        cycles(20);
        check_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS during the core reset");
        check_read(REG_GRANTS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "GRANTS during the core reset");
      end
    join
    if (axil_edges - edges < 20)
      fail("axil_clk_out stopped during a core reset alone (8.1)");
    wait_active(700, "core reset");
    if (lnk_active_rose - core_release_at < 256)
      fail("lnk_active rose before the tag arrays were written after the core reset (3.4)");
    if (lnk_active_rose < link.flush_rose || lnk_active_rose > link.flush_rose + 4)
      fail($sformatf("lnk_active rose %0d cycles after lnk_flush_done, not within 4 (3.4)", lnk_active_rose - link.flush_rose));
    if (first_access_ports == 2'b00)
      fail("core reset: no request word was waiting when lnk_active rose");
    $display("core reset: lnk_active rose %0d cycles after the reset ended, words waiting on ports %b",
             lnk_active_rose - core_release_at, first_access_ports);

    // Lines granted and pending entries used when the reset came are free again.
    traffic.enabled = 0;
    wait_quiet(1500, "core reset, traffic");
    foreach (granted_before[index]) begin
      int handle;
      handle = link.send(index % 2, OP_WRITE, granted_before[index], index, 0);
      wait_answer(handle, 600, "core reset, line granted before the reset");
      expect_status(handle, int'(STATUS_GRANTED), "core reset, line granted before the reset");
    end
    pending_overflow(240);

    // A second reset with every pending list full, then the lists filled again
    link.flush_cycles = 40;
    reset_with_lists_full(250);
    pending_overflow(248);
    traffic.enabled = 1;
    cycles(800);
    pt_enable = 0;
    final_checks("core reset");
  endtask

  // ========================================================================
  // AXI reset alone, in mid-traffic, and both resets together
  // ========================================================================

  // A write and a read are answered and the master leaves both responses
  // waiting, with bready and rready low.
  task automatic responses_waiting(string what);
    int edge_count;
    @(negedge axil_clk_out);
    s_axil_awvalid = 1;
    s_axil_awaddr = REG_IDLE_EN;
    s_axil_wvalid = 1;
    s_axil_wdata = 32'h0000_0011;
    s_axil_wstrb = 4'b0001;
    s_axil_arvalid = 1;
    s_axil_araddr = REG_ID;
    edge_count = 0;
    while ((s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) && edge_count < 20) begin
      bit address_now;
      bit data_now;
      bit read_now;
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      read_now = s_axil_arvalid && s_axil_arready === 1'b1;
      @(negedge axil_clk_out);
      edge_count++;
      if (address_now)
        s_axil_awvalid = 0;
      if (data_now)
        s_axil_wvalid = 0;
      if (read_now)
        s_axil_arvalid = 0;
    end
    while ((s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) && edge_count < 20) begin
      @(negedge axil_clk_out);
      edge_count++;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1)
      fail($sformatf("%s: the write and the read were not both answered within 20 axil_clk edges", what));
  endtask

  task automatic run_axil_reset();
    int edge_count;
    bit taken;

    pt_enable = 1;
    traffic.percent = 40;
    traffic.snoop_every = 300;
    traffic.start();
    check_write(REG_IDLE_EN, 32'h0000_0033, 4'b0001, 1, RESP_OKAY, "AXI reset, IDLE_EN");
    model.idle_en = 8'h33;
    check_read(REG_IDLE_EN, 32'h33, 32'hFFFF_FFFF, RESP_OKAY, "AXI reset, IDLE_EN before");

    // Reset lands while a read address waits.
    @(negedge axil_clk_out);
    s_axil_arvalid = 1;
    s_axil_araddr = REG_ID;
    #(period_ns * 0.3);
    axil_rst_n = 0;
    axil_in_reset = 1;
    axil_reset_at = model.cycle;
    @(negedge axil_clk_out);
    s_axil_arvalid = 0;
    repeat (12) @(negedge axil_clk_out);

    // The first access is waiting when the reset ends.
    @(posedge clk);
    #(period_ns * 0.3);
    axil_rst_n = 1;
    axil_release_at = model.cycle;
    edge_count = 0;
    taken = 0;
    @(negedge axil_clk_out);
    axil_in_reset = 0;
    s_axil_arvalid = 1;
    s_axil_araddr = REG_IDLE_EN;
    s_axil_rready = 1;
    while (!taken && edge_count < 12) begin
      edge_count++;
      taken = (s_axil_arready === 1'b1);
      @(negedge axil_clk_out);
    end
    s_axil_arvalid = 0;
    while (s_axil_rvalid !== 1'b1 && edge_count < 20) begin
      edge_count++;
      @(negedge axil_clk_out);
    end
    if (!taken || s_axil_rvalid !== 1'b1)
      fail("AXI reset: the first read after the reset was not answered");
    else if (s_axil_rdata !== IDLE_EN_RESET || s_axil_rresp !== RESP_OKAY)
      fail($sformatf("AXI reset: IDLE_EN reads %h %b after the AXI reset, not its reset value (8.2)", s_axil_rdata, s_axil_rresp));
    @(negedge axil_clk_out);
    s_axil_rready = 0;
    model.idle_en = 8'hFF;
    $display("AXI reset: first read taken %0d axil_clk edges after the reset pin rose", edge_count);

    // Both resets together, released in one instant, with a write and a read response waiting
    check_write(REG_IDLE_EN, 32'h0000_0011, 4'b0001, 2, RESP_OKAY, "both resets, IDLE_EN");
    model.idle_en = 8'h11;
    cycles(300);
    responses_waiting("both resets");
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    axil_rst_n = 0;
    core_in_reset = 1;
    core_dropped = 0;
    axil_in_reset = 1;
    core_reset_at = model.cycle;
    axil_reset_at = model.cycle;
    core_release_at = 64'h7FFF_FFFF_FFFF;
    axil_valid_watch = 1;
    axil_valid_released = 0;
    axil_valid_failed = 0;
    cycles(6);
    axil_watch_stopped = 1;
    cycles(40);
    axil_watch_stopped = 0;
    #(period_ns * 0.3);
    rst_n = 1;
    axil_rst_n = 1;
    axil_valid_released = 1;
    axil_valid_failed = 0;
    core_release_at = model.cycle;
    axil_release_at = model.cycle;
    pt_quiet_until = model.cycle + 3;
    @(posedge clk);
    core_in_reset = 0;
    axil_in_reset = 0;
    model.idle_en = 8'hFF;
    check_read(REG_IDLE_EN, IDLE_EN_RESET, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN after both resets released together");
    wait_active(700, "both resets");
    cycles(800);
    pt_enable = 0;
    final_checks("AXI reset");
  endtask

  // ========================================================================
  // Registers
  // ========================================================================

  task automatic run_registers();
    logic [11:0] read_only[10];
    logic [11:0] unlisted[8];
    logic [31:0] value;
    logic [1:0] response;

    pt_enable = 1;
    check_registers("reset values");

    // Address bits [1:0] are ignored.
    check_read(12'h001, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID at 0x001");
    check_read(12'h003, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID at 0x003");
    check_read(12'h00A, IDLE_EN_RESET, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN at 0x00A");

    // Unlisted addresses
    unlisted = '{12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h400, 12'hFFC};
    foreach (unlisted[index]) begin
      check_read(unlisted[index], 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "unlisted read");
      check_write(unlisted[index], 32'hFFFF_FFFF, 4'hF, index % 3, RESP_SLVERR, "unlisted write");
    end

    // Read-only registers refuse writes and keep their values.
    read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL0, REG_BIST_FAIL1, REG_GRANTS, REG_RETRIES,
                  REG_DENIALS, REG_ACQUIRES, REG_RECALLS, REG_ERRORS};
    foreach (read_only[index])
      check_write(read_only[index], 32'h5555_AAAA, 4'hF, index % 3, RESP_SLVERR, "read-only write");
    check_registers("after writes to read-only registers");

    // IDLE_EN and its byte strobes
    check_write(REG_IDLE_EN, 32'hFFFF_FF00, 4'hF, 0, RESP_OKAY, "IDLE_EN all strobes");
    check_read(REG_IDLE_EN, 32'h0000_0000, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN upper bits");
    check_write(REG_IDLE_EN, 32'h0000_00A5, 4'b1110, 1, RESP_OKAY, "IDLE_EN without strobe 0");
    check_read(REG_IDLE_EN, 32'h0000_0000, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN without strobe 0");
    check_write(REG_IDLE_EN, 32'h0000_00A5, 4'b0001, 2, RESP_OKAY, "IDLE_EN strobe 0");
    check_read(REG_IDLE_EN, 32'h0000_00A5, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN strobe 0");
    check_write(REG_IDLE_EN, 32'h0000_005A, 4'b0000, 0, RESP_OKAY, "IDLE_EN no strobe");
    check_read(REG_IDLE_EN, 32'h0000_00A5, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_EN no strobe");
    model.idle_en = 8'hA5;

    // A read and a write at once
    fork
      check_write(REG_IDLE_EN, 32'h0000_0000, 4'b0001, 1, RESP_OKAY, "IDLE_EN beside a read");
      check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID beside a write");
    join
    model.idle_en = 8'h00;

    // With idle enables clear, no slice stops its clock.
    cycles(200);
    check_read(REG_STATUS, 32'h00FF_0003, 32'hFFFF_FFFF, RESP_OKAY, "STATUS with idle enables clear");
    check_write(REG_IDLE_EN, 32'h0000_00FF, 4'b0001, 0, RESP_OKAY, "IDLE_EN set");
    model.idle_en = 8'hFF;
    wait_idle_clocks(600, "registers");

    // Counters after traffic of every kind
    traffic.percent = 30;
    traffic.snoop_every = 200;
    traffic.victim_every = 600;
    traffic.start();
    begin
      logic [REGION_W-1:0] refused;
      int handle;
      refused = fresh(3, 250);
      model.region_state(refused).refuse = 1;
      handle = link.send(0, OP_READ, {refused, 6'd1}, 0, 0);
      handle = link.send(1, 2'd3, {refused, 6'd2}, 0, 0);
    end
    cycles(1500);
    traffic.enabled = 0;
    pt_enable = 0;
    final_checks("registers");
  endtask

  // ========================================================================
  // Message crossings, misses and recalls
  // ========================================================================

  // Snoop ahead of a granting acquire response: parked commands first, then the recall
  task automatic snoop_ahead_of_grant(int slice = 2);
    logic [REGION_W-1:0] region;
    int first;
    int second;
    int third;
    int acquires;
    int held;
    region = fresh(slice, 30);
    home.snoop_ahead[longint'(region)] = 1;
    acquires = home.acquires_seen;
    held = home.held_answers;
    first = link.send(0, OP_WRITE, {region, 6'd0}, 0, 0);
    second = link.send(1, OP_READ, {region, 6'd1}, 2, 0);
    wait_answer(first, 400, "snoop ahead of grant");
    wait_answer(second, 400, "snoop ahead of grant");
    expect_status(first, int'(STATUS_GRANTED), "snoop ahead of grant, parked");
    expect_status(second, int'(STATUS_GRANTED), "snoop ahead of grant, parked");
    if (home.held_answers != held || home.acquires_seen - acquires != 1)
      fail("snoop ahead of grant: the parked commands were not replayed before the recall (9.7)");

    // A command long after the response meets the recall and waits for a new acquisition.
    cycles(30);
    third = link.send(0, OP_WRITE, {region, 6'd2}, 0, 0);
    while (!link.answered(third) && home.held_answers == held && model.cycle - link.answered_at[second] < 800)
      @(posedge clk);
    if (link.answered(third) && home.held_answers == held)
      fail("snoop ahead of grant: a command after the response was answered before the recall ended (9.7)");
    wait_answer(third, 800, "snoop ahead of grant, later");
    expect_status(third, int'(STATUS_GRANTED), "snoop ahead of grant, later");
    if (home.held_answers - held != 1)
      fail("snoop ahead of grant: the snoop was not answered held = 1 (9.7)");
    if (home.acquires_seen - acquires != 2)
      fail($sformatf("snoop ahead of grant: %0d acquires, expected 2 (9.7)", home.acquires_seen - acquires));
    wait_quiet(600, "snoop ahead of grant");
  endtask

  // A region acquired again right after its own response, in each acquire entry of every slice
  task automatic reacquire_every_entry();
    for (int busy = 0; busy < 4; busy++) begin
      logic [REGION_W-1:0] regions[8];
      int first[8];
      int later[8];
      int again[8];
      int blockers[$];
      longint blocked_until;
      blocked_until = model.cycle + 900;
      for (int slice = 0; slice < 8; slice++)
        for (int index = 0; index < busy; index++) begin
          logic [REGION_W-1:0] blocker;
          blocker = fresh(slice, 100 + 4 * busy + index);
          home.hold_response_until[longint'(blocker)] = blocked_until;
          blockers.push_back(link.send(slice % 2, OP_WRITE, {blocker, 6'd0}, index, 0));
        end
      cycles(40);
      for (int slice = 0; slice < 8; slice++) begin
        regions[slice] = fresh(slice, 120 + busy);
        home.snoop_ahead[longint'(regions[slice])] = 1;
        first[slice] = link.send((slice + 1) % 2, OP_WRITE, {regions[slice], 6'd0}, slice, 0);
      end
      for (int slice = 0; slice < 8; slice++) begin
        wait_answer(first[slice], 400, "acquire again");
        expect_status(first[slice], int'(STATUS_GRANTED), "acquire again, parked");
      end
      cycles(30);

      // The second acquire's answer is held while another command for the region is looked
      // up, so the slice sees table activity with the old answer still the last one it took.
      for (int slice = 0; slice < 8; slice++) begin
        home.hold_response_until[longint'(regions[slice])] = model.cycle + 150;
        later[slice] = link.send(slice % 2, OP_WRITE, {regions[slice], 6'd1}, slice, 0);
        again[slice] = link.send((slice + 1) % 2, OP_WRITE, {regions[slice], 6'd2}, 60 + slice, 0);
      end
      for (int slice = 0; slice < 8; slice++) begin
        wait_answer(later[slice], 600, "acquire again, later");
        expect_status(later[slice], int'(STATUS_GRANTED), "acquire again, later");
        wait_answer(again[slice], 600, "acquire again, parked behind it");
        expect_status(again[slice], int'(STATUS_GRANTED), "acquire again, parked behind it");
      end
      foreach (blockers[index]) begin
        wait_answer(blockers[index], 1200, "acquire again, blockers");
        expect_status(blockers[index], int'(STATUS_GRANTED), "acquire again, blockers");
      end
      wait_quiet(600, "acquire again");
    end
  endtask

  // Snoop ahead of a refusing acquire response
  task automatic snoop_ahead_of_refusal(int slice = 6);
    logic [REGION_W-1:0] region;
    int handles[3];
    int unheld;
    region = fresh(slice, 31);
    model.region_state(region).refuse = 1;
    home.snoop_ahead[longint'(region)] = 1;
    unheld = home.unheld_answers;
    handles[0] = link.send(0, OP_WRITE, {region, 6'd0}, 0, 0);
    handles[1] = link.send(1, OP_READ, {region, 6'd1}, 1, 0);
    handles[2] = link.send(0, OP_WRITE, {region, 6'd2}, 3, 0);
    foreach (handles[index]) begin
      wait_answer(handles[index], 800, "snoop ahead of refusal");
      expect_status(handles[index], int'(STATUS_DENIED), "snoop ahead of refusal");
    end
    wait_quiet(400, "snoop ahead of refusal");
    if (home.unheld_answers - unheld != 1)
      fail("snoop ahead of refusal: the snoop was not answered held = 0 (9.7)");
    model.region_state(region).refuse = 0;
  endtask

  // Victim recall, with a snoop for the victim while its recall runs
  task automatic victim_and_release();
    logic [REGION_W-1:0] regions[5];
    int handle;
    int acquire_index;
    int releases;
    bit release_first;
    for (int index = 0; index < 4; index++) begin
      regions[index] = fresh(5, 40);
      own_region(index % 2, regions[index], "victim, fill");
      for (int offset = 0; offset < 6; offset++)
        handle = link.send(offset % 2, OP_WRITE, {regions[index], 6'(offset * 7)}, offset, 0);
    end
    wait_quiet(400, "victim, lines held");

    home.snoop_on_first_invalidate = 1;
    releases = home.releases_seen;
    regions[4] = fresh(5, 40);
    handle = link.send(0, OP_WRITE, {regions[4], 6'd3}, 0, 0);
    wait_answer(handle, 1200, "victim");
    expect_status(handle, int'(STATUS_GRANTED), "victim");
    if (home.releases_seen - releases != 1)
      fail("victim: no release for the victim region (4.3)");

    // The release reaches the home agent ahead of the new acquire.
    acquire_index = -1;
    release_first = 0;
    foreach (home.requests_seen[index]) begin
      if (home.requests_seen[index] == regions[4] && acquire_index < 0)
        acquire_index = index;
    end
    for (int index = 0; index < acquire_index; index++)
      for (int other = 0; other < 4; other++)
        if (home.requests_seen[index] == regions[other])
          release_first = 1;
    if (!release_first)
      fail("victim: the acquire of the new region did not follow the release of the victim (4.3)");
    wait_quiet(800, "victim");
    home.snoop_on_first_invalidate = 0;

    // The three regions left must still hit.
    for (int index = 0; index < 5; index++) begin
      if (model.region_state(regions[index]).owner == BLOCK_OWNS) begin
        int acquires;
        acquires = home.acquires_seen;
        handle = link.send(1, OP_READ, {regions[index], 6'd60}, 0, 0);
        wait_answer(handle, 300, "victim, survivors");
        expect_status(handle, int'(STATUS_GRANTED), "victim, survivors");
        if (home.acquires_seen != acquires)
          fail("victim: a region that stayed owned was acquired again");
      end
    end
    wait_quiet(400, "victim, survivors");
  endtask

  // Acquire refused: every parked command is denied.
  task automatic acquire_refused();
    logic [REGION_W-1:0] region;
    int handles[5];
    region = fresh(1, 32);
    model.region_state(region).refuse = 1;
    for (int index = 0; index < 4; index++)
      handles[index] = link.send(index % 2, OP_WRITE, {region, 6'(index)}, index, 0);
    foreach (handles[index]) begin
      if (index == 4)
        continue;
      wait_answer(handles[index], 600, "acquire refused");
      expect_status(handles[index], int'(STATUS_DENIED), "acquire refused");
    end
    handles[4] = link.send(0, OP_READ, {region, 6'd9}, 0, 0);
    wait_answer(handles[4], 600, "acquire refused, again");
    expect_status(handles[4], int'(STATUS_DENIED), "acquire refused, again");
    model.region_state(region).refuse = 0;
    wait_quiet(300, "acquire refused");
  endtask

  // Two misses to one set on both ports in consecutive cycles, into an empty and then a full set
  task automatic misses_one_set();
    logic [REGION_W-1:0] regions[8];
    int handles[8];
    int acquires;
    foreach (regions[index])
      regions[index] = fresh(1, 50);
    for (int index = 0; index < 4; index++)
      handles[index] = link.send(index % 2, OP_WRITE, {regions[index], 6'd0}, index / 2, 0);
    for (int index = 0; index < 4; index++) begin
      wait_answer(handles[index], 800, "misses to one set");
      expect_status(handles[index], int'(STATUS_GRANTED), "misses to one set");
    end
    wait_quiet(300, "misses to one set");

    // Full set: victims are recalled one at a time, the rest retry.
    for (int index = 4; index < 8; index++)
      handles[index] = link.send(index % 2, OP_WRITE, {regions[index], 6'd0}, (index - 4) / 2, 1);
    for (int index = 4; index < 8; index++) begin
      wait_answer(handles[index], 3000, "misses to a full set");
      expect_status(handles[index], int'(STATUS_GRANTED), "misses to a full set");
    end
    wait_quiet(800, "misses to a full set");

    // Every region the home agent holds as the block's must hit without a new acquire.
    acquires = home.acquires_seen;
    foreach (regions[index]) begin
      if (model.region_state(regions[index]).owner == BLOCK_OWNS) begin
        handles[index] = link.send(index % 2, OP_READ, {regions[index], 6'd1}, 0, 0);
        wait_answer(handles[index], 300, "misses to one set, hits");
        expect_status(handles[index], int'(STATUS_GRANTED), "misses to one set, hits");
      end
    end
    if (home.acquires_seen != acquires)
      fail("misses to one set: an owned region was acquired again, so two misses took one way (9.3)");
    wait_quiet(300, "misses to one set, hits");
  endtask

  // Seven regions take turns in the four ways of one set, each line done 5 cycles after its grant, each
  // back-invalidate answered after 1 cycle, each acquire granted after 10 and each retry sent again at once.
  task automatic regions_beyond_ways(int slice);
    logic [REGION_W-1:0] regions[7];
    int issued[2];
    int open;
    foreach (regions[index])
      regions[index] = fresh(slice, 90);
    fixed_latencies(5, 1, 0, 10);
    answer_limit = SET_ANSWER_LIMIT;
    track_start();

    // Port 0 takes R(k mod 7) and port 1 R(k + 3 mod 7), four lines each, at most 24 open
    issued = '{0, 0};
    open = 0;
    do begin
      for (int port = 0; port < 2; port++) begin
        int step;
        step = issued[port];
        if (issued[0] + issued[1] < 100 && open < 24 && !tracked_overdue && !link.command_ready(port)) begin
          void'(track_send(port, {regions[(step + 3 * port) % 7], 6'((step / 7) % 4)}));
          issued[port]++;
          open++;
        end
      end
      @(posedge clk);
      open = track_open(SET_GRANT_LIMIT, 0, "seven regions in one set");
    end while (open != 0 || (issued[0] + issued[1] < 100 && !tracked_overdue));
    track_finish(SET_STALL_LIMIT, "seven regions in one set");
    usual_latencies();
    if (!tracked_overdue)
      wait_quiet(600, "seven regions in one set");
  endtask

  // A later command for a parked line, timed around the end of the acquisition
  task automatic later_command_parked();
    for (int offset = -4; offset <= 10; offset++) begin
      logic [REGION_W-1:0] region;
      int first;
      int second;
      longint response_at;
      region = fresh(3, 40 + offset + 4);
      response_at = model.cycle + 60;
      home.hold_response_until[longint'(region)] = response_at;
      first = link.send(0, OP_WRITE, {region, 6'd5}, 0, 0);
      second = link.send(1, OP_WRITE, {region, 6'd5}, int'(response_at - model.cycle) + offset, 0);
      wait_answer(first, 400, "later command");
      wait_answer(second, 400, "later command");
      expect_status(first, int'(STATUS_GRANTED), "later command, first");
      if (link.status[second] == int'(STATUS_GRANTED) && link.answered_at[second] <= link.answered_at[first])
        fail($sformatf("later command: the later write to a parked line was granted first (9.2), offset %0d", offset));
      wait_quiet(300, "later command");
    end
  endtask

  // A stream into one region at one line per cycle, then a recall that must find every line
  task automatic stream_then_recall();
    logic [REGION_W-1:0] region;
    int handles[64];
    longint first_accept;
    longint last_answer;
    int tag;
    int invalidates;
    region = fresh(6, 70);
    own_region(0, region, "stream");
    wait_quiet(200, "stream, owned");
    link.line_done_min = 2;
    link.line_done_max = 6;
    for (int offset = 0; offset < 63; offset++)
      handles[offset] = link.send(offset % 2, offset % 3 == 0 ? OP_READ : OP_WRITE, {region, 6'(offset)}, offset, 0);
    first_accept = 64'h7FFF_FFFF_FFFF;
    last_answer = 0;
    for (int offset = 0; offset < 63; offset++) begin
      wait_answer(handles[offset], 300, "stream");
      expect_status(handles[offset], int'(STATUS_GRANTED), "stream");
      if (link.accepted_at[handles[offset]] < first_accept)
        first_accept = link.accepted_at[handles[offset]];
      if (link.answered_at[handles[offset]] > last_answer)
        last_answer = link.answered_at[handles[offset]];
    end
    if (last_answer - first_accept > 63 + 12)
      fail($sformatf("stream: 63 lines into one slice took %0d cycles; a slice looks up one command per cycle (11)",
                     last_answer - first_accept));
    link.line_done_min = 20;
    link.line_done_max = 60;
    wait_quiet(300, "stream, done");
    invalidates = invalidates_sent;
    tag = home.snoop(region);
    wait_quiet(800, "stream, recall");
    if (invalidates_sent - invalidates != 64)
      fail($sformatf("stream: the recall sent %0d back-invalidates for 64 held lines (3.3)", invalidates_sent - invalidates));
    if (!home.answered_held.exists(tag) || home.answered_held[tag] != 1)
      fail("stream: the recall did not answer held = 1");
  endtask

  // Delayed back-invalidate responses, a late one from the first recall, and a second recall in that way
  task automatic delayed_invalidates();
    logic [REGION_W-1:0] first_region;
    logic [REGION_W-1:0] second_region;
    logic [ID_W-1:0] old_id;
    int handle;
    int tag;
    first_region = fresh(4, 80);
    own_region(1, first_region, "delayed, first");
    for (int offset = 0; offset < 16; offset++)
      handle = link.send(offset % 2, OP_WRITE, {first_region, 6'(offset)}, offset, 0);
    wait_quiet(300, "delayed, first lines");
    link.invalidate_min = 150;
    link.invalidate_max = 200;
    tag = home.snoop(first_region);
    wait_quiet(1000, "delayed, first recall");
    old_id = model.last_snoop_id;
    link.invalidate_min = 4;
    link.invalidate_max = 20;

    second_region = fresh(4, 80);
    cycles(40);
    own_region(0, second_region, "delayed, second");
    for (int offset = 0; offset < 16; offset++)
      handle = link.send(offset % 2, OP_WRITE, {second_region, 6'(offset)}, offset, 0);
    wait_quiet(300, "delayed, second lines");

    // Back-invalidate dones of the second recall wait; a late one of the first arrives meanwhile.
    link.hold_invalidates = 1;
    tag = home.snoop(second_region);
    while (link.held_invalidates.size() == 0)
      @(posedge clk);
    link.complete(CPL_BI_DIRTY, old_id, 6'd3);
    link.complete(CPL_BI_CLEAN, old_id, 6'd4, 1);
    cycles(100);
    link.hold_invalidates = 0;
    link.release_invalidates(5);
    wait_quiet(800, "delayed, second recall");
  endtask

  // Commands timed around the end of a recall must never be granted from the stale tag.
  task automatic stale_tag();
    for (int offset = -3; offset <= 14; offset++) begin
      logic [REGION_W-1:0] region;
      int first;
      int second;
      int handle;
      region = fresh(7, 60 + offset + 3);
      own_region(0, region, "stale tag");
      handle = link.send(1, OP_WRITE, {region, 6'd1}, 0, 0);
      wait_quiet(200, "stale tag, lines");
      link.hold_invalidates = 1;
      void'(home.snoop(region));
      while (link.held_invalidates.size() < 2)
        @(posedge clk);
      cycles(10);
      link.hold_invalidates = 0;
      link.release_invalidates(0);
      first = link.send(0, OP_WRITE, {region, 6'd2}, 2 + offset, 0);
      second = link.send(1, OP_READ, {region, 6'd3}, 3 + offset, 0);
      wait_answer(first, 600, "stale tag");
      wait_answer(second, 600, "stale tag");
      expect_status(first, int'(STATUS_GRANTED), "stale tag");
      expect_status(second, int'(STATUS_GRANTED), "stale tag");
      wait_quiet(400, "stale tag");
    end
  endtask

  // A recall waits for the line done of a granted line before its back-invalidate.
  task automatic invalidate_after_line_done();
    logic [REGION_W-1:0] region;
    int held;
    int later;
    int tag;
    longint snoop_cycle;
    region = fresh(0, 100);
    own_region(0, region, "invalidate order");
    wait_quiet(200, "invalidate order, owned");
    held = link.send(0, OP_WRITE, {region, 6'd7}, 0, 0, 1);
    wait_answer(held, 100, "invalidate order, held");
    tag = home.snoop(region);
    snoop_cycle = model.cycle;
    cycles(30);
    later = link.send(1, OP_WRITE, {region, 6'd8}, 0, 0);
    cycles(60);
    if (home.answered_tag.exists(tag))
      fail("invalidate order: the recall ended while a line of the region was granted (3.3)");
    if (link.answered(later))
      fail("invalidate order: a command for a region under recall was answered before the recall ended (9.2)");
    link.release_line_done(held, 0);
    wait_answer(later, 800, "invalidate order, later");
    expect_status(later, int'(STATUS_GRANTED), "invalidate order, later");
    if (!home.answered_tag.exists(tag) || home.answered_held[tag] != 1)
      fail("invalidate order: the recall did not end with held = 1");
    wait_quiet(400, "invalidate order");
  endtask

  // Hits to way 2 of eight sets, one per cycle, then a recall of each that must find every line
  task automatic presence_queue();
    logic [REGION_W-1:0] regions[8];
    int handle;
    for (int index = 0; index < 8; index++) begin
      regions[index] = fresh(2, 126 + 4 * index);
      own_region(index % 2, regions[index], "presence queue");
    end
    wait_quiet(300, "presence queue, owned");
    link.line_done_min = 2;
    link.line_done_max = 8;
    for (int step = 0; step < 96; step++)
      handle = link.send(step % 2, OP_WRITE, {regions[step % 8], 6'(step / 8)}, step);
    wait_quiet(600, "presence queue, hits");
    link.line_done_min = 20;
    link.line_done_max = 60;
    foreach (regions[index]) begin
      int tag;
      tag = home.snoop(regions[index]);
      wait_quiet(600, "presence queue, recall");
      if (!home.answered_held.exists(tag) || home.answered_held[tag] != 1)
        fail("presence queue: a recall did not answer held = 1");
    end
  endtask

  // Every way of two sets in every slice, then a snoop of each region at once, with slow snoop-response credits
  task automatic recalls_every_way();
    logic [REGION_W-1:0] regions[8][8];
    int tags[$];
    int handle;
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 8; index++)
        regions[slice][index] = fresh(slice, 170 + index / 4);
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++)
        handle = link.send(slice % 2, OP_WRITE, {regions[slice][index], 6'd63}, slice, 1);
      wait_quiet(800, "every way, acquire");
    end
    for (int line = 0; line < 6; line++)
      for (int slice = 0; slice < 8; slice++)
        for (int index = 0; index < 8; index++)
          handle = link.send((slice + index) % 2, line % 2 ? OP_READ : OP_WRITE,
                             {regions[slice][index], 6'(index + 7 * line)}, 2 * line + index, 0);
    wait_quiet(1200, "every way, lines");

    // Slow snoop-response credits, late back-invalidate answers and a snoop port that is often not ready
    home.credit_min = 30;
    home.credit_max = 40;
    link.invalidate_min = 60;
    link.invalidate_max = 90;
    link.snoop_ready_percent = 40;
    for (int index = 0; index < 8; index++)
      for (int slice = 0; slice < 8; slice++)
        tags.push_back(home.snoop(regions[slice][index]));
    wait_quiet(8000, "every way, recalls");
    link.snoop_ready_percent = 100;
    link.invalidate_min = 4;
    link.invalidate_max = 20;
    foreach (tags[index])
      if (!home.answered_tag.exists(tags[index]) || home.answered_held[tags[index]] != 1)
        fail($sformatf("every way: snoop %0d was not answered held = 1", tags[index]));
    home.credit_min = 1;
    home.credit_max = 4;

    // The freed ways again with one new line each. A presence row left from the old region
    // would send back-invalidates for lines that the accelerator never held.
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        regions[slice][index] = fresh(slice, 170 + index / 4);
        handle = link.send(slice % 2, OP_WRITE, {regions[slice][index], 6'(50 + index)}, slice, 1);
      end
      wait_quiet(800, "every way again, acquire");
    end
    tags.delete();
    for (int index = 0; index < 8; index++)
      for (int slice = 0; slice < 8; slice++)
        tags.push_back(home.snoop(regions[slice][index]));
    wait_quiet(3000, "every way again, recalls");
    foreach (tags[index])
      if (!home.answered_tag.exists(tags[index]) || home.answered_held[tags[index]] != 1)
        fail($sformatf("every way again: snoop %0d was not answered held = 1", tags[index]));
  endtask

  // One lookup per cycle in two slices at once, hits spread over way 0 of eight sets, then recalls
  task automatic presence_every_slice();
    for (int pair = 0; pair < 4; pair++) begin
      logic [REGION_W-1:0] regions[2][8];
      int handle;
      int tags[$];
      for (int side = 0; side < 2; side++)
        for (int index = 0; index < 8; index++) begin
          regions[side][index] = fresh(pair + 4 * side, 180 + 4 * index);
          handle = link.send(side, OP_WRITE, {regions[side][index], 6'd63}, index, 1);
        end
      wait_quiet(1500, "presence, acquire");
      link.line_done_min = 2;
      link.line_done_max = 8;
      for (int step = 0; step < 96; step++)
        for (int side = 0; side < 2; side++)
          handle = link.send(side, OP_WRITE, {regions[side][step % 8], 6'(step / 8)}, step, 1);
      wait_quiet(800, "presence, hits");
      link.line_done_min = 20;
      link.line_done_max = 60;
      for (int side = 0; side < 2; side++)
        for (int index = 0; index < 8; index++)
          tags.push_back(home.snoop(regions[side][index]));
      wait_quiet(3000, "presence, recalls");
      foreach (tags[index])
        if (!home.answered_tag.exists(tags[index]) || home.answered_held[tags[index]] != 1)
          fail("presence: a recall did not answer held = 1");
    end
  endtask

  // Five full sets in two slices at once. For each way, a region of the fifth set is recalled,
  // then the same way of the other four sets takes one hit per cycle, and the slices must stop
  // their clocks. Then hits go to all ways in turn, and the recalls must find every line.
  task automatic presence_every_way();
    for (int pair = 0; pair < 4; pair++) begin
      logic [REGION_W-1:0] regions[2][5][4];
      int handle;
      int tags[$];

      // Regions in the order they fill each set. The sets are equal mod 4, so
      // region k of every set takes way k.
      for (int order = 0; order < 4; order++) begin
        for (int set = 0; set < 5; set++)
          for (int side = 0; side < 2; side++) begin
            regions[side][set][order] = fresh(pair + 4 * side, 236 + 4 * set);
            handle = link.send(side, OP_WRITE, {regions[side][set][order], 6'd63}, set, 1);
          end
        wait_quiet(1500, "presence every way, acquire");
      end

      // One way of four sets, one lookup per cycle, so queued writes of one way pile up
      link.line_done_min = 2;
      link.line_done_max = 8;
      for (int order = 0; order < 4; order++) begin
        for (int side = 0; side < 2; side++)
          tags.push_back(home.snoop(regions[side][4][order]));
        wait_quiet(1000, "presence every way, recall before the hits");
        for (int step = 0; step < 24; step++)
          for (int side = 0; side < 2; side++)
            handle = link.send(side, OP_WRITE, {regions[side][step % 4][order], 6'(6 * order + step / 4)}, step, 1);
        wait_quiet(600, "presence every way, one way");
        wait_idle_clocks(400, "presence every way, one way");
      end

      // Each lookup in another way than the one before, so a queued write meets a read of its way
      for (int step = 0; step < 64; step++)
        for (int side = 0; side < 2; side++)
          handle = link.send(side, OP_WRITE, {regions[side][(step / 4) % 4][step % 4], 6'(24 + step / 16)}, step, 1);
      wait_quiet(600, "presence every way, ways in turn");
      wait_idle_clocks(400, "presence every way, ways in turn");
      link.line_done_min = 20;
      link.line_done_max = 60;

      for (int side = 0; side < 2; side++)
        for (int set = 0; set < 4; set++)
          for (int order = 0; order < 4; order++)
            tags.push_back(home.snoop(regions[side][set][order]));
      wait_quiet(4000, "presence every way, recalls");
      foreach (tags[index])
        if (!home.answered_tag.exists(tags[index]) || home.answered_held[tags[index]] != 1)
          fail("presence every way: a recall did not answer held = 1");
    end
  endtask

  // Back-invalidate answers filling all four completion slots of a cycle while one line's answer waits
  task automatic answers_in_every_slot();
    for (int slice = 0; slice < 8; slice++) begin
      logic [REGION_W-1:0] region;
      int handle;
      region = fresh(slice, 175);
      own_region(slice % 2, region, "every slot");
      for (int line = 0; line < 9; line++)
        handle = link.send(line % 2, OP_WRITE, {region, 6'(line)}, line, 0);
      wait_quiet(300, "every slot, lines");
      link.hold_invalidates = 1;
      void'(home.snoop(region));
      while (link.held_invalidates.size() < 10)
        @(posedge clk);
      cycles(4);
      link.hold_invalidates = 0;
      link.release_invalidates_but(6'(slice % 8 + 1), 30);
      wait_quiet(400, "every slot, recall");
    end
  endtask

  // Snoop answers of every slice wait in the slice and in the home-agent port while ha_srsp has no credit
  task automatic answers_wait_for_credits();
    logic [REGION_W-1:0] regions[8][3];
    int tags[8][3];
    longint start;

    // The second snoop of each slice recalls an owned region, the others find no region.
    for (int slice = 0; slice < 8; slice++) begin
      for (int round = 0; round < 3; round++)
        regions[slice][round] = fresh(slice, 200 + round);
      own_region(slice % 2, regions[slice][1], "answers wait, owned");
    end
    wait_quiet(600, "answers wait, owned");

    // Spend every ha_srsp credit and return none.
    home.hold_srsp_credits = 1;
    for (int index = model.srsp_credits; index > 0; index--)
      void'(home.snoop(fresh(index % 8, 205)));
    start = model.cycle;
    while (model.srsp_credits != 0 && model.cycle - start < 300)
      @(posedge clk);
    if (model.srsp_credits != 0)
      fail($sformatf("answers wait: %0d ha_srsp credits left after the first snoops", model.srsp_credits));

    // Three answers per slice: one in the port, one in the slice and one at the head of its queue
    for (int round = 0; round < 3; round++)
      for (int slice = 0; slice < 8; slice++) begin
        tags[slice][round] = home.snoop(regions[slice][round]);
        home.answered_tag.delete(tags[slice][round]);
      end
    cycles(300);
    foreach (tags[slice, round])
      if (home.answered_tag.exists(tags[slice][round]))
        fail("answers wait: a snoop was answered while ha_srsp had no credit (4.1)");
    home.hold_srsp_credits = 0;
    wait_quiet(1500, "answers wait");

    foreach (tags[slice, round])
      if (!home.answered_tag.exists(tags[slice][round]) || home.answered_held[tags[slice][round]] != (round == 1))
        fail($sformatf("answers wait: snoop %0d of slice %0d was not answered held = %0d", round, slice, round == 1));
  endtask

  task automatic run_crossings();
    for (int slice = 0; slice < 8; slice++) begin
      home.snoop_ahead_gap = 3;
      snoop_ahead_of_grant(slice);
      snoop_ahead_of_refusal(slice);
      home.snoop_ahead_gap = 20;
      snoop_ahead_of_grant(slice);
      snoop_ahead_of_refusal(slice);
    end
    home.snoop_ahead_gap = 3;
    reacquire_every_entry();
    victim_and_release();
    acquire_refused();
    misses_one_set();
    for (int slice = 0; slice < 8; slice++)
      regions_beyond_ways(slice);
    later_command_parked();
    stream_then_recall();
    delayed_invalidates();
    stale_tag();
    invalidate_after_line_done();
    presence_queue();
    recalls_every_way();
    presence_every_slice();
    presence_every_way();
    answers_in_every_slot();
    answers_wait_for_credits();
    final_checks("crossings");
  endtask

  // ========================================================================
  // Gather: eight slices answering one grant port at once
  // ========================================================================

  task automatic replay_burst(bit refuse, string what);
    logic [REGION_W-1:0] regions[8];
    int handles[$];
    longint release_at;
    release_at = model.cycle + 120;
    for (int slice = 0; slice < 8; slice++) begin
      regions[slice] = fresh(slice, 120 + int'(refuse));
      home.hold_response_until[longint'(regions[slice])] = release_at;
      model.region_state(regions[slice]).refuse = refuse;
    end
    // Six commands per slice on port 0 and two on port 1 park behind the acquisitions.
    for (int index = 0; index < 48; index++)
      handles.push_back(link.send(0, OP_WRITE, {regions[index % 8], 6'(index / 8)}, index, 0));
    for (int index = 0; index < 16; index++)
      handles.push_back(link.send(1, OP_READ, {regions[index % 8], 6'(32 + index / 8)}, 2 * index, 0));
    foreach (handles[index]) begin
      wait_answer(handles[index], 1000, what);
      expect_status(handles[index], refuse ? int'(STATUS_DENIED) : int'(STATUS_GRANTED), what);
    end
    for (int slice = 0; slice < 8; slice++)
      model.region_state(regions[slice]).refuse = 0;
    wait_quiet(600, what);
  endtask

  // Four acquisitions in every slice at once, answered in reverse order, one of them refused
  task automatic acquisitions_every_entry();
    // Slow credit returns make the block wait for request credits.
    home.credit_min = 20;
    home.credit_max = 30;
    for (int round = 0; round < 4; round++) begin
      logic [REGION_W-1:0] regions[8][4];
      int handles[$];
      int expected[$];
      longint answer_at;
      answer_at = model.cycle + 90;
      for (int slice = 0; slice < 8; slice++) begin
        for (int index = 0; index < 4; index++) begin
          regions[slice][index] = fresh(slice, 150 + 4 * round + index);
          model.region_state(regions[slice][index]).refuse = (index == round);
          home.hold_response_until[longint'(regions[slice][index])] = answer_at + 12 * (3 - index) + slice;
        end
      end
      for (int index = 0; index < 4; index++) begin
        for (int slice = 0; slice < 8; slice++) begin
          handles.push_back(link.send((slice + index) % 2, OP_WRITE, {regions[slice][index], 6'd0}, 10 * index + slice / 2, 0));
          handles.push_back(link.send((slice + index + 1) % 2, OP_READ, {regions[slice][index], 6'd1}, 10 * index + slice / 2 + 1, 0));
          expected.push_back(index == round ? int'(STATUS_DENIED) : int'(STATUS_GRANTED));
          expected.push_back(index == round ? int'(STATUS_DENIED) : int'(STATUS_GRANTED));
        end
      end
      foreach (handles[index]) begin
        wait_answer(handles[index], 600, "every acquire entry");
        expect_status(handles[index], expected[index], "every acquire entry");
      end
      for (int slice = 0; slice < 8; slice++)
        for (int index = 0; index < 4; index++)
          model.region_state(regions[slice][index]).refuse = 0;
      wait_quiet(600, "every acquire entry");
    end
    home.credit_min = 1;
    home.credit_max = 4;
  endtask

  // Every tracker entry of every slice valid but one, then a line of the same region must still be granted
  task automatic tracker_every_entry();
    logic [REGION_W-1:0] regions[8];
    int held[8][$];
    int size;
    int handle;
    for (int slice = 0; slice < 8; slice++) begin
      regions[slice] = fresh(slice, 195);
      own_region(slice % 2, regions[slice], "tracker, owned");
    end
    wait_quiet(300, "tracker, owned");

    // The first retry of slice 0 gives the tracker size.
    size = 0;
    for (int offset = 0; offset < 60; offset++) begin
      handle = link.send(offset % 2, OP_WRITE, {regions[0], 6'(offset)}, 0, 0, 1);
      wait_answer(handle, 100, "tracker, fill");
      if (link.status[handle] != int'(STATUS_GRANTED))
        break;
      held[0].push_back(handle);
      size++;
    end
    $display("tracker: %0d entries", size);
    if (size < 24 || size > 48)
      fail($sformatf("tracker: %0d lines granted before the first retry, not 24 to 48 entries (9.4)", size));
    link.release_line_done(held[0].pop_front());
    cycles(20);

    // All other slices hold one entry less than full.
    for (int offset = 0; offset < size - 1; offset++)
      for (int slice = 1; slice < 8; slice++) begin
        handle = link.send(slice % 2, OP_WRITE, {regions[slice], 6'(offset)}, offset, 0, 1);
        held[slice].push_back(handle);
      end
    for (int slice = 1; slice < 8; slice++)
      foreach (held[slice][index]) begin
        wait_answer(held[slice][index], 400, "tracker, fill");
        expect_status(held[slice][index], int'(STATUS_GRANTED), "tracker, fill");
      end
    cycles(20);
    for (int slice = 0; slice < 8; slice++) begin
      handle = link.send(slice % 2, OP_READ, {regions[slice], 6'd61}, 0, 0, 1);
      wait_answer(handle, 100, "tracker, last entry");
      expect_status(handle, int'(STATUS_GRANTED), "tracker, last entry");
      held[slice].push_back(handle);
      handle = link.send(1 - slice % 2, OP_READ, {regions[slice], 6'd62}, 0, 0);
      wait_answer(handle, 100, "tracker, full");
      expect_status(handle, int'(STATUS_RETRY), "tracker, full");
    end
    for (int slice = 0; slice < 8; slice++)
      foreach (held[slice][index])
        link.release_line_done(held[slice][index], index % 7);
    wait_quiet(600, "tracker");
  endtask

  // More commands than the pending list holds, parked behind four slow acquisitions in every slice
  int pending_capacity = 0;

  task automatic pending_overflow(int base_set);
    logic [REGION_W-1:0] regions[8][4];
    logic [REGION_W-1:0] later[8][4];
    int handles[8][$];
    longint answer_at;
    answer_at = model.cycle + 500;
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 4; index++) begin
        regions[slice][index] = fresh(slice, base_set + index);
        home.hold_response_until[longint'(regions[slice][index])] = answer_at + 3 * index + slice;
      end
    for (int step = 0; step < 72; step++)
      for (int slice = 0; slice < 8; slice++)
        handles[slice].push_back(link.send(slice % 2, step % 3 ? OP_WRITE : OP_READ,
                                           {regions[slice][step % 4], 6'(step / 4)}, step * 4 + slice / 2, 0));
    // Four more regions per slice start acquisitions while the first lists replay.
    while (model.cycle < answer_at)
      @(posedge clk);
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 4; index++) begin
        later[slice][index] = fresh(slice, base_set + 4 + index);
        home.hold_response_until[longint'(later[slice][index])] = answer_at + 200 + 5 * index;
        for (int line = 0; line < 3; line++)
          handles[slice].push_back(link.send((slice + line) % 2, OP_WRITE, {later[slice][index], 6'(line)},
                                             3 * index + line + slice / 2, 1));
      end
    for (int slice = 0; slice < 8; slice++) begin
      int parked;
      bit retried;
      parked = 0;
      retried = 0;
      foreach (handles[slice][index]) begin
        wait_answer(handles[slice][index], 1500, "pending overflow");
        if (index >= 72) begin
          expect_status(handles[slice][index], int'(STATUS_GRANTED), "pending overflow, later lists");
        end else if (link.status[handles[slice][index]] == int'(STATUS_GRANTED)) begin
          parked++;
          if (retried)
            fail("pending overflow: a command after the first retry was parked while the list stayed full (9.4)");
        end else if (link.status[handles[slice][index]] == int'(STATUS_RETRY)) begin
          retried = 1;
          if (link.answered_at[handles[slice][index]] >= answer_at)
            fail("pending overflow: a retry came after the acquisitions ended");
        end else begin
          fail("pending overflow: a command was denied");
        end
      end
      if (!retried)
        fail("pending overflow: 72 commands parked in one slice without a retry (9.4)");
      // Identical slices park the same number.
      if (slice == 0 && pending_capacity == 0) begin
        pending_capacity = parked;
        $display("pending overflow: %0d commands parked in one slice", parked);
      end else if (parked != pending_capacity) begin
        fail($sformatf("pending overflow: slice %0d parked %0d commands, not %0d as before", slice, parked, pending_capacity));
      end
    end
    wait_quiet(800, "pending overflow");
  endtask

  // One list per slice of every length up to that capacity, each parked behind a held acquisition and
  // replayed in full, so every entry in turn ends a list. No command may be retried.
  task automatic pending_every_length(int base_set);
    link.line_done_min = 2;
    link.line_done_max = 8;
    for (int length = 1; length <= pending_capacity; length++) begin
      logic [REGION_W-1:0] regions[8];
      int handles[$];
      longint answer_at;
      answer_at = model.cycle + 4 * length + 40;
      for (int slice = 0; slice < 8; slice++) begin
        regions[slice] = fresh(slice, base_set + length % 16);
        home.hold_response_until[longint'(regions[slice])] = answer_at + slice;
        for (int step = 0; step < length; step++)
          handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice], 6'(step)}, 4 * step + slice / 2, 0));
      end
      foreach (handles[index]) begin
        wait_answer(handles[index], 1500, "pending every length");
        if (link.status[handles[index]] != int'(STATUS_GRANTED))
          fail($sformatf("pending every length: a command of a list of %0d was answered %0d, not granted (9.4)",
                         length, link.status[handles[index]]));
      end
    end
    link.line_done_min = 20;
    link.line_done_max = 60;
    wait_quiet(800, "pending every length");
  endtask

  // A full pending list in every slice that one replay half empties, then a new region's list and
  // more commands for the three regions still waiting; every command must be answered in order.
  task automatic pending_refill(int base_set);
    logic [REGION_W-1:0] regions[8][5];
    int handles[$];
    longint first_at;
    longint rest_at;
    first_at = model.cycle + 400;
    rest_at = first_at + 500;
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 5; index++) begin
        regions[slice][index] = fresh(slice, base_set + index);
        home.hold_response_until[longint'(regions[slice][index])] = (index == 0) ? first_at + slice : rest_at + 4 * index + slice;
      end
    for (int step = 0; step < 72; step++)
      for (int slice = 0; slice < 8; slice++)
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][step % 4], 6'(step / 4)}, step * 4 + slice / 2, 0));
    while (model.cycle < first_at + 200)
      @(posedge clk);
    for (int step = 0; step < 12; step++)
      for (int slice = 0; slice < 8; slice++) begin
        int index;
        index = (step < 3) ? 4 : 1 + step % 3;
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][index], 6'(32 + step)}, step * 4 + slice / 2, 0));
      end
    foreach (handles[index])
      wait_answer(handles[index], 2000, "pending refill");
    wait_quiet(800, "pending refill");
  endtask

  // One long list replaying in every slice while seven more regions park a command each,
  // so all eight lists of a slice are in use and replay one after another.
  task automatic pending_every_list(int base_set);
    logic [REGION_W-1:0] regions[8][8];
    int handles[$];
    longint answer_at;
    answer_at = model.cycle + 200;
    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < 8; index++)
        regions[slice][index] = fresh(slice, base_set + index);
    for (int slice = 0; slice < 8; slice++) begin
      home.hold_response_until[longint'(regions[slice][0])] = answer_at + slice;
      for (int step = 0; step < 40; step++)
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][0], 6'(step)}, 4 * step + slice / 2, 0));
    end
    while (model.cycle < answer_at + 12)
      @(posedge clk);
    for (int index = 1; index < 8; index++)
      for (int slice = 0; slice < 8; slice++)
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][index], 6'd0}, 4 * (index - 1) + slice / 2, 1));
    foreach (handles[index]) begin
      wait_answer(handles[index], 1500, "pending every list");
      expect_status(handles[index], int'(STATUS_GRANTED), "pending every list");
    end
    wait_quiet(800, "pending every list");
  endtask

  // Every slice's pending list filled by a long list with a short one in its middle, so that the
  // short list's replay frees a run of words below words that the long list keeps. Two new regions
  // then park in those words while the long list still waits. highest is the last word freed.
  task automatic pending_hole(int base_set, int highest);
    logic [REGION_W-1:0] regions[8][4];
    int short_handles[$];
    int handles[$];
    int long_first;
    int long_rest;
    longint start;

    // Regions: long, short, two new
    link.line_done_min = 2;
    link.line_done_max = 8;
    long_first = highest - 4;
    long_rest = 61 - highest;
    start = model.cycle;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 4; index++)
        regions[slice][index] = fresh(slice, base_set + index);
      home.hold_response_until[longint'(regions[slice][0])] = start + 700 + slice;
      home.hold_response_until[longint'(regions[slice][1])] = start + 330 + slice;
    end

    // Each slice takes one port, so its commands are looked up in the order sent.
    for (int step = 0; step < long_first; step++)
      for (int slice = 0; slice < 8; slice++)
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][0], 6'(step)}, 0, 0));
    for (int step = 0; step < 5; step++)
      for (int slice = 0; slice < 8; slice++)
        short_handles.push_back(link.send(slice % 2, OP_READ, {regions[slice][1], 6'(step)}, 0, 0));
    for (int step = 0; step < long_rest; step++)
      for (int slice = 0; slice < 8; slice++)
        handles.push_back(link.send(slice % 2, OP_READ, {regions[slice][0], 6'(long_first + step)}, 0, 0));

    // Short list replayed
    foreach (short_handles[index]) begin
      wait_answer(short_handles[index], 600, "pending hole, short list");
      expect_status(short_handles[index], int'(STATUS_GRANTED), "pending hole, short list");
    end
    if (model.cycle > start + 600)
      fail($sformatf("pending hole at %0d: the short list was answered %0d cycles after the start, too late to park ahead of the long list's answer",
                     highest, model.cycle - start));
    cycles(10);

    // Two new lists in the freed words
    for (int slice = 0; slice < 8; slice++) begin
      home.hold_response_until[longint'(regions[slice][2])] = model.cycle + 60 + slice;
      home.hold_response_until[longint'(regions[slice][3])] = model.cycle + 70 + slice;
    end
    for (int slice = 0; slice < 8; slice++)
      handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][2], 6'd7}, 0, 0));
    for (int step = 0; step < 2; step++)
      for (int slice = 0; slice < 8; slice++)
        handles.push_back(link.send(slice % 2, OP_WRITE, {regions[slice][3], 6'(9 + step)}, 0, 0));

    // Every list replayed in order
    foreach (handles[index]) begin
      wait_answer(handles[index], 1500, $sformatf("pending hole at %0d", highest));
      expect_status(handles[index], int'(STATUS_GRANTED), $sformatf("pending hole at %0d", highest));
    end
    link.line_done_min = 20;
    link.line_done_max = 60;
    wait_quiet(800, "pending hole");
  endtask

  // Input queues in turn beside a replay
  localparam int REPLAY_WAIT = 33;

  task automatic replay_beside_ports(int slice);
    string what;
    logic [REGION_W-1:0] parked;
    logic [REGION_W-1:0] owned;
    int replays[$];
    int hits[$];
    longint answer_at;
    longint first;
    longint last;
    longint hits_end[2];
    int taken[2];
    int longest[2];

    what = "replay beside ports";
    owned = fresh(slice, 181);
    own_region(0, owned, what);
    wait_quiet(300, what);
    link.line_done_min = 10;
    link.line_done_max = 10;

    // Forty commands parked behind an acquire held for 200 cycles
    parked = fresh(slice, 180);
    answer_at = model.cycle + 200;
    home.hold_response_until[longint'(parked)] = answer_at;
    for (int line = 0; line < 40; line++)
      replays.push_back(link.send(line % 2, OP_WRITE, {parked, 6'(line)}, 0, 0));

    // Hits on both ports from the acquire response on
    for (int step = 0; step < 96; step++)
      hits.push_back(link.send(step % 2, OP_WRITE, {owned, 6'(step % 64)}, int'(answer_at - model.cycle), 0));

    foreach (replays[index]) begin
      wait_answer(replays[index], 800, what);
      expect_status(replays[index], int'(STATUS_GRANTED), what);
    end
    foreach (hits[index]) begin
      wait_answer(hits[index], 800, what);
      expect_status(hits[index], int'(STATUS_GRANTED), what);
    end
    link.line_done_min = 20;
    link.line_done_max = 60;

    // Replay window
    first = link.answered_at[replays[0]];
    last = first;
    foreach (replays[index]) begin
      if (link.answered_at[replays[index]] < first)
        first = link.answered_at[replays[index]];
      if (link.answered_at[replays[index]] > last)
        last = link.answered_at[replays[index]];
    end

    // Hits answered in it, and waits that overlap it
    taken = '{0, 0};
    longest = '{0, 0};
    hits_end = '{0, 0};
    foreach (hits[index]) begin
      int port;
      longint answered;
      port = index % 2;
      answered = link.answered_at[hits[index]];
      if (answered > hits_end[port])
        hits_end[port] = answered;
      if (answered > first && answered < last)
        taken[port]++;
      if (answered > first && link.accepted_at[hits[index]] < last && answered - link.accepted_at[hits[index]] > longest[port])
        longest[port] = int'(answered - link.accepted_at[hits[index]]);
    end
    $display("%s: %0d replays in %0d cycles, hits of ports 0 and 1 %0d and %0d, longest waits %0d and %0d cycles",
             what, replays.size(), last - first + 1, taken[0], taken[1], longest[0], longest[1]);

    if (hits_end[0] <= last || hits_end[1] <= last)
      fail($sformatf("%s: the hits of a port ran out before the replay ended", what));
    if (taken[0] > taken[1] + 1 || taken[1] > taken[0] + 1)
      fail($sformatf("%s: ports 0 and 1 had %0d and %0d lookups during the replay; the input queues alternate when both wait (slice datasheet, 2.3)",
                     what, taken[0], taken[1]));
    for (int port = 0; port < 2; port++)
      if (longest[port] > REPLAY_WAIT)
        fail($sformatf("%s: a hit on port %0d waited %0d cycles for its answer during the replay, over %0d (slice datasheet, 2.3)",
                       what, port, longest[port], REPLAY_WAIT));
    wait_quiet(300, what);
  endtask

  task automatic run_gather();
    logic [REGION_W-1:0] regions[8];
    int handles[$];
    home.response_min = 2;
    home.response_max = 4;
    replay_burst(0, "replay burst");
    replay_burst(1, "denial burst");
    acquisitions_every_entry();
    tracker_every_entry();
    pending_overflow(140);
    pending_overflow(190);
    pending_every_length(60);
    pending_refill(100);
    pending_every_list(110);
    for (int highest = 6; highest <= 54; highest += 8)
      pending_hole(200 + highest / 2, highest);
    replay_beside_ports(5);

    // Hits from both ports to every slice while a replay burst drains
    for (int slice = 0; slice < 8; slice++) begin
      regions[slice] = fresh(slice, 130);
      own_region(slice % 2, regions[slice], "gather, owned");
    end
    wait_quiet(300, "gather, owned");
    fork
      replay_burst(0, "replay burst beside hits");
      begin
        cycles(115);
        for (int index = 0; index < 64; index++) begin
          handles.push_back(link.send(0, OP_WRITE, {regions[index % 8], 6'(index / 8)}, index / 2, 0));
          handles.push_back(link.send(1, OP_READ, {regions[(index + 4) % 8], 6'(8 + index / 8)}, index / 2, 0));
        end
        foreach (handles[index])
          wait_answer(handles[index], 800, "gather, hits");
      end
    join
    final_checks("gather");
  endtask

  // ========================================================================
  // Memory BIST
  // ========================================================================

  // March C- takes ten accesses per word, and the tag and presence arrays hold 256 words.
  localparam int MARCH_CYCLES = 10 * 256;

  // One BIST run; bist_done must rise no earlier than a full March C- allows and hold with bist_en.
  task automatic bist_once(bit expect_fail, logic [47:0] expect_bits, string what);
    longint start;
    bist_en = 1;
    start = model.cycle;
    cycles(12);
    if (lnk_active_seen || ha_active === 1'b1)
      fail($sformatf("%s: lnk_active and ha_active did not fall when bist_en rose (7)", what));
    while (bist_done !== 1'b1 && model.cycle - start < 40000)
      @(posedge clk);
    if (bist_done !== 1'b1)
      fail($sformatf("%s: bist_done did not rise", what));
    else if (model.cycle - start < MARCH_CYCLES)
      fail($sformatf("%s: bist_done rose %0d cycles after bist_en, before a March C- test of 256 words can end (7)",
                     what, model.cycle - start));
    else
      $display("%s: done after %0d cycles", what, model.cycle - start);
    if (bist_fail !== expect_fail)
      fail($sformatf("%s: bist_fail is %b, expected %b (7)", what, bist_fail, expect_fail));
    model.bist_done_seen = 1;
    model.bist_fail_bits = expect_bits;
    check_read(REG_STATUS, {28'h0, expect_fail, 3'b100}, 32'h0000_000F, RESP_OKAY, {what, ", STATUS"});
    check_read(REG_BIST_FAIL0, expect_bits[31:0], 32'hFFFF_FFFF, RESP_OKAY, {what, ", BIST_FAIL0"});
    check_read(REG_BIST_FAIL1, {16'h0, expect_bits[47:32]}, 32'hFFFF_FFFF, RESP_OKAY, {what, ", BIST_FAIL1"});
    cycles(20);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail)
      fail($sformatf("%s: bist_done or bist_fail changed while bist_en is high (7)", what));
    bist_en = 0;
    cycles(20);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b and bist_fail %b 20 cycles after bist_en fell, not 0 (7)", what, bist_done, bist_fail));
    model.bist_done_seen = 0;
  endtask

  task automatic run_bist();
    traffic.percent = 30;
    traffic.start();
    cycles(400);
    traffic.enabled = 0;
    wait_quiet(2000, "BIST, before");

    // The two runs are made first with idle gating off and then again with
    // it on, where each slice's root gate may close once bist_en falls
    // and a second run must still test every SRAM (interface specification,
    // section 7). The bist-rerun check makes the second pair alone.
    check_write(REG_IDLE_EN, 32'h0000_0000, 4'b0001, 0, RESP_OKAY, "BIST, IDLE_EN");
    model.idle_en = 8'h00;
    bist_twice();
    cycles(400);
    if (lnk_active_seen || ha_active === 1'b1)
      fail("BIST: the ports opened after a BIST run without a core reset (3.4)");
    check_write(REG_IDLE_EN, 32'h0000_00FF, 4'b0001, 0, RESP_OKAY, "BIST, IDLE_EN back");
    model.idle_en = 8'hFF;
    cycles(20);
    bist_twice("BIST, idle gating on");
    cycles(400);
    if (lnk_active_seen || ha_active === 1'b1)
      fail("BIST, idle gating on: the ports opened after a BIST run without a core reset (3.4)");

    // A core reset must follow before functional traffic.
    apply_core_reset(10);
    wait_active(700, "BIST, reset");
    traffic.start();
    cycles(600);
    final_checks("BIST");

    // test_mode holds every clock gate open, so no slice clock stops when
    // bist_en falls, and the second run must test again with IDLE_EN at its
    // reset value. No traffic follows, since gated registers of the top load
    // in every cycle while test_mode is high.
    test_mode = 1;
    cycles(4);
    bist_twice("BIST in test mode");

    // A core reset whose synchronized copy is low for one edge must reset
    // every slice, and in test mode no root gate may be closed at that edge.
    cycles(40);
    short_core_reset("short core reset in test mode");
  endtask

  // The bench's check of the reset outputs starts at the fifth edge, so it
  // misses a reset this short, and the partners are told here instead.
  task automatic short_core_reset(string what);
    logic [31:0] status;
    apply_core_reset(1);
    if (!core_dropped) begin
      core_dropped = 1;
      partners_drop(1);
    end
    cycles(60);
    read_register(REG_STATUS, status);
    if (status[23:16] != 8'h00)
      fail($sformatf("%s: STATUS reads %h 60 cycles after the reset, before the tag arrays can be written (8.1)",
                     what, status));
    wait_active(700, what);
    if (lnk_active_rose - core_release_at < 256)
      fail($sformatf("%s: lnk_active rose %0d cycles after the reset, before the tag arrays were written (3.4)",
                     what, lnk_active_rose - core_release_at));
  endtask

  // Outside the bench's runs: the same reset in functional operation, with every slice clock stopped
  task automatic run_short_reset();
    traffic.percent = 30;
    traffic.start();
    cycles(600);
    traffic.enabled = 0;
    wait_quiet(2000, "short core reset, before");
    wait_idle_clocks(1000, "short core reset, before");
    short_core_reset("short core reset");
    traffic.start();
    cycles(600);
    final_checks("short core reset");
  endtask

  // A stuck bit planted in the pending-list SRAM model of every slice (SRAM 6s + 5) must be
  // found, and a second run without a core reset must test every SRAM again and replace the results.
  task automatic bist_twice(string what = "BIST");
    logic [47:0] pending_srams;
    pending_srams = '0;
    for (int slice = 0; slice < 8; slice++)
      pending_srams[6 * slice + 5] = 1'b1;
    roc_sram_fault_pkg::pending_stuck = 1;
    bist_once(1, pending_srams, {what, " with a stuck bit"});
    roc_sram_fault_pkg::pending_stuck = 0;
    cycles(30);
    bist_once(0, '0, {what, " again"});
  endtask

  // Outside the bench's runs: the same two BIST runs with IDLE_EN at its reset value
  task automatic run_bist_rerun();
    wait_quiet(200, "BIST rerun, before");
    bist_twice();
  endtask

  // ========================================================================
  // Protocol errors and unexpected messages
  // ========================================================================

  // ERRORS must rise by exactly the given count over a step.
  task automatic expect_errors(logic [31:0] start_value, int count, string what);
    logic [31:0] end_value;
    read_register(REG_ERRORS, end_value);
    if (end_value - start_value != 32'(count))
      fail($sformatf("%s: ERRORS rose by %0d, expected %0d (9.9)", what, end_value - start_value, count));
    model.errors += count;
    model.errors_least += count;
  endtask

  // Tag parity errors, planted in way 3 of set 144 of every slice's tag array
  task automatic tag_parity_error();
    logic [REGION_W-1:0] owned[8];
    logic [REGION_W-1:0] parked[8];
    int handles[8];
    int first[8];
    int second[8];
    logic [31:0] errors;

    // A lookup in the failing set answers retry and counts one error in every slice.
    foreach (owned[slice]) begin
      owned[slice] = fresh(slice, 144);
      own_region(slice % 2, owned[slice], "parity, owned");
    end
    wait_quiet(300, "parity, owned");
    read_register(REG_ERRORS, errors);
    roc_sram_fault_pkg::tag_stuck = 1;
    foreach (owned[slice])
      handles[slice] = link.send((slice + 1) % 2, OP_WRITE, {owned[slice], 6'd20}, slice / 2, 0);
    foreach (owned[slice]) begin
      wait_answer(handles[slice], 200, "parity error");
      expect_status(handles[slice], int'(STATUS_RETRY), "parity error (9.9)");
    end
    roc_sram_fault_pkg::tag_stuck = 0;
    wait_quiet(300, "parity error");
    expect_errors(errors, 8, "parity error in every slice");

    // A command for a region with parked commands is parked behind them
    // (9.2) and answered at its replay, which reads a good set again. It is
    // never answered retry for the parity error, so ERRORS must not rise.
    read_register(REG_ERRORS, errors);
    foreach (parked[slice]) begin
      parked[slice] = fresh(slice, 144);
      home.hold_response_until[longint'(parked[slice])] = model.cycle + 160;
      first[slice] = link.send(slice % 2, OP_WRITE, {parked[slice], 6'd1}, slice / 2, 0);
    end
    cycles(50);
    roc_sram_fault_pkg::tag_stuck = 1;
    foreach (parked[slice])
      second[slice] = link.send((slice + 1) % 2, OP_READ, {parked[slice], 6'd2}, slice / 2, 0);
    cycles(50);
    roc_sram_fault_pkg::tag_stuck = 0;
    foreach (parked[slice]) begin
      wait_answer(first[slice], 400, "parity, parked");
      expect_status(first[slice], int'(STATUS_GRANTED), "parity, parked");
      wait_answer(second[slice], 400, "parity, parked behind");
      expect_status(second[slice], int'(STATUS_GRANTED), "parity, parked behind (9.2)");
    end
    wait_quiet(300, "parity, parked");
    expect_errors(errors, 0, "parity error behind parked commands");
  endtask

  task automatic run_errors();
    logic [REGION_W-1:0] region;
    logic [REGION_W-1:0] stranger;
    int handles[8];
    int acquires;

    region = fresh(4, 140);
    own_region(0, region, "errors");
    wait_quiet(200, "errors, owned");

    // Reserved opcode and reserved completion kind
    handles[0] = link.send(1, 2'd3, {region, 6'd4}, 0, 0);
    wait_answer(handles[0], 100, "reserved opcode");
    expect_status(handles[0], int'(STATUS_DENIED), "reserved opcode");
    link.complete(2'd3, 10'h155, 6'd4);

    // Stale and duplicate line dones; the outstanding grant must survive them.
    handles[1] = link.send(0, OP_WRITE, {region, 6'd10}, 0, 0);
    wait_answer(handles[1], 100, "errors, first grant");
    cycles(80);
    handles[2] = link.send(0, OP_WRITE, {region, 6'd11}, 0, 0, 1);
    wait_answer(handles[2], 100, "errors, held grant");
    link.complete(CPL_LINE_DONE, link.grant_id[handles[1]], 6'd10);
    link.complete(CPL_LINE_DONE, link.grant_id[handles[1]] ^ 10'h200, 6'd10, 1);
    link.complete(CPL_LINE_DONE, link.grant_id[handles[2]] ^ 10'h200, 6'd11, 2);
    link.complete(CPL_LINE_DONE, link.grant_id[handles[2]], 6'd12, 3);
    cycles(20);
    handles[3] = link.send(1, OP_WRITE, {region, 6'd11}, 0, 0);
    wait_answer(handles[3], 100, "errors, line still granted");
    expect_status(handles[3], int'(STATUS_RETRY), "errors, line still granted");
    link.release_line_done(handles[2]);
    wait_quiet(200, "errors, line dones");

    // Back-invalidate dones with a wrong serial, and for lines without a snoop, in every slice
    for (int slice = 0; slice < 8; slice++) begin
      logic [REGION_W-1:0] recalled;
      logic [ID_W-1:0] id;
      int handle;
      recalled = (slice == 4) ? region : fresh(slice, 142);
      if (slice != 4)
        own_region(slice % 2, recalled, "errors, recalled region");
      handle = link.send(0, OP_WRITE, {recalled, 6'd10}, 0, 0);
      wait_quiet(300, "errors, lines");
      link.hold_invalidates = 1;
      void'(home.snoop(recalled));
      while (link.held_invalidates.size() == 0)
        @(posedge clk);
      cycles(10);
      id = model.last_snoop_id;
      link.complete(CPL_BI_CLEAN, {id[9:3] + 7'd1, id[2:0]}, link.held_invalidates[0].offset);
      link.complete(CPL_BI_CLEAN, {id[9:3] + 7'd1, id[2:0]}, 6'd10, 2);
      link.complete(CPL_BI_CLEAN, id, 6'(1 + slice), 4);
      link.complete(CPL_BI_DIRTY, id, 6'd33, 6);
      cycles(60);
      link.hold_invalidates = 0;
      link.release_invalidates(0);
      wait_quiet(400, "errors, recall");
    end

    // Home-agent responses with op 0 or 3, and for a region nobody acquires
    stranger = fresh(5, 141);
    home.raw_response({2'd0, region});
    home.raw_response({2'd3, region}, 1);
    home.raw_response({HA_GRANTED, stranger}, 2);
    home.raw_response({HA_REFUSED, stranger}, 3);
    cycles(40);
    acquires = home.acquires_seen;
    handles[4] = link.send(0, OP_WRITE, {stranger, 6'd0}, 0, 0);
    wait_answer(handles[4], 400, "errors, stranger");
    expect_status(handles[4], int'(STATUS_GRANTED), "errors, stranger");
    if (home.acquires_seen == acquires)
      fail("errors: a region was granted from an unrequested acquire response (4.1)");

    tag_parity_error();

    // Traffic goes on correctly beside all of it, with back-pressure on the snoop port.
    link.snoop_ready_percent = 60;
    traffic.percent = 30;
    traffic.snoop_every = 250;
    traffic.start();
    cycles(800);
    final_checks("errors");
  endtask
