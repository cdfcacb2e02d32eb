// ==========================================================================
// roc_traffic.sv : streaming workload over regions and slices
// ==========================================================================

package roc_traffic_pkg;

  import roc_pkg::*;
  import roc_ref_pkg::*;
  import roc_link_pkg::*;
  import roc_home_pkg::*;

  class roc_stream;
    int                  slice;
    logic [REGION_W-1:0] region;
    int                  offset;
    int                  remaining;
    bit                  victim_set;
  endclass

  class roc_traffic;

    roc_ref_model  model;
    roc_link_agent link;
    roc_home_agent home;

    // Settings
    bit enabled;
    int percent = 100;
    int streams_per_slice = 3;
    int new_region_percent = 30;
    int write_percent = 50;
    int victim_every;
    int snoop_every;

    // Streams and the regions they use
    roc_stream           streams[8][$];
    int                  turn[8];
    logic [REGION_W-1:0] known[8][$];
    logic [REGION_W-1:0] victim_regions[8][$];
    int                  victim_set[8];
    bit                  victim_busy[8];
    logic [REGION_W-1:0] victim_new[8];
    longint              next_victim[8];
    logic [REGION_W-1:0] snooped[8];
    bit                  snooped_valid[8];
    longint              next_snoop;
    int                  order[2][8];
    int                  position[2];
    int                  victims_started;
    int                  snoops_started;
    int                  regions_opened;

    function new(roc_ref_model model_handle, roc_link_agent link_handle, roc_home_agent home_handle);
      model = model_handle;
      link = link_handle;
      home = home_handle;
      for (int slice = 0; slice < 8; slice++)
        victim_set[slice] = 200 + slice;
      position[0] = 8;
      position[1] = 8;
    endfunction

    function void start();
      enabled = 1;
      for (int slice = 0; slice < 8; slice++) begin
        next_victim[slice] = model.cycle + victim_every + 150 * slice;
        for (int index = 0; index < streams_per_slice; index++) begin
          roc_stream stream;
          stream = new();
          stream.slice = slice;
          stream.remaining = 0;
          streams[slice].push_back(stream);
        end
      end
      next_snoop = model.cycle + snoop_every;
    endfunction

    // ----------------------------------------------------------------------
    // Choice of regions
    // ----------------------------------------------------------------------

    function bit in_use(int slice, logic [REGION_W-1:0] region);
      foreach (streams[slice][index])
        if (streams[slice][index].remaining > 0 && streams[slice][index].region == region)
          return 1;
      return 0;
    endfunction

    function int occupancy(int slice, int set);
      int count;
      count = 0;
      foreach (known[slice][index])
        if (int'(known[slice][index][SET_W-1:0]) == set && model.region_state(known[slice][index]).owner != HOME_OWNS)
          count++;
      return count;
    endfunction

    function logic [REGION_W-1:0] fresh_region(int slice, int set);
      logic [REGION_W-1:0] seed;
      seed = {$urandom(), $urandom()};
      return region_in(seed, slice, set);
    endfunction

    // One recall of the workload at a time, so the snoop port is never the bottleneck.
    function bit slice_quiet(int slice);
      for (int other = 0; other < 8; other++) begin
        if (snooped_valid[other] && model.region_state(snooped[other]).snoop_pending)
          return 0;
        if (victim_busy[other])
          return 0;
      end
      return 1;
    endfunction

    function void choose_region(roc_stream stream);
      int slice;
      int set;
      slice = stream.slice;
      stream.victim_set = 0;
      stream.offset = int'($urandom_range(63));
      stream.remaining = 64;

      // Fill the victim set, then replace one of its idle regions now and then.
      if (victim_every > 0 && !victim_busy[slice] && slice_quiet(slice)) begin
        bit victim_free;
        victim_free = 1;
        foreach (streams[slice][index])
          if (streams[slice][index] != stream && streams[slice][index].remaining > 0 && streams[slice][index].victim_set)
            victim_free = 0;
        if (victim_free && (victim_regions[slice].size() < 4 || model.cycle >= next_victim[slice])) begin
          stream.victim_set = 1;
          stream.region = fresh_region(slice, victim_set[slice]);
          victim_regions[slice].push_back(stream.region);
          if (victim_regions[slice].size() > 4) begin
            victim_busy[slice] = 1;
            victim_new[slice] = stream.region;
            next_victim[slice] = model.cycle + victim_every;
            victims_started++;
          end
          return;
        end
      end

      // An owned region that no stream is using
      if ($urandom_range(99) >= new_region_percent) begin
        int start;
        start = (known[slice].size() > 0) ? int'($urandom_range(known[slice].size() - 1)) : 0;
        for (int step = 0; step < known[slice].size(); step++) begin
          logic [REGION_W-1:0] region;
          roc_region state;
          region = known[slice][(start + step) % known[slice].size()];
          state = model.region_state(region);
          if (state.owner == BLOCK_OWNS && !state.recalling && !state.snoop_pending && !in_use(slice, region)) begin
            stream.region = region;
            return;
          end
        end
      end

      // A new region in a set with room, so no victim is needed
      do
        set = int'($urandom_range(199));
      while (occupancy(slice, set) > 1);
      stream.region = fresh_region(slice, set);
      known[slice].push_back(stream.region);
      regions_opened++;
    endfunction

    // ----------------------------------------------------------------------
    // One cycle
    // ----------------------------------------------------------------------

    function int next_slice(int port);
      if (position[port] >= 8) begin
        for (int index = 0; index < 8; index++)
          order[port][index] = index;
        for (int index = 7; index > 0; index--) begin
          int other;
          int swap;
          other = int'($urandom_range(index));
          swap = order[port][index];
          order[port][index] = order[port][other];
          order[port][other] = swap;
        end
        position[port] = 0;
      end
      return order[port][position[port]++];
    endfunction

    function bit next_line(int slice, output logic [LINE_W-1:0] line);
      for (int attempt = 0; attempt < streams[slice].size(); attempt++) begin
        roc_stream stream;
        stream = streams[slice][turn[slice]];
        turn[slice] = (turn[slice] + 1) % streams[slice].size();
        if (stream.remaining == 0)
          choose_region(stream);
        while (stream.remaining > 0) begin
          line = {stream.region, stream.offset[5:0]};
          stream.offset = (stream.offset + 1) % 64;
          stream.remaining--;
          if (!model.line_state(line).granted && !link.line_busy(line))
            return 1;
        end
      end
      return 0;
    endfunction

    function void step();
      if (!enabled)
        return;

      // Victim replacement ends when its acquire is seen
      for (int slice = 0; slice < 8; slice++)
        if (victim_busy[slice] && model.region_state(victim_new[slice]).owner != HOME_OWNS)
          victim_busy[slice] = 0;

      // Conflict snoops from the home agent
      if (snoop_every > 0 && model.cycle >= next_snoop) begin
        int slice;
        slice = int'($urandom_range(7));
        if (!victim_busy[slice] && slice_quiet(slice) && known[slice].size() > 0) begin
          for (int step = 0; step < known[slice].size(); step++) begin
            logic [REGION_W-1:0] region;
            roc_region state;
            region = known[slice][step];
            state = model.region_state(region);
            if (state.owner == BLOCK_OWNS && !state.recalling && !state.snoop_pending && (in_use(slice, region) || step == known[slice].size() - 1)) begin
              if (home.snoop(region) >= 0) begin
                snooped[slice] = region;
                snooped_valid[slice] = 1;
                snoops_started++;
              end
              break;
            end
          end
        end
        next_snoop = model.cycle + snoop_every;
      end

      for (int port = 0; port < 2; port++) begin
        logic [LINE_W-1:0] line;
        int slice;
        if (link.command_ready(port) || int'($urandom_range(99)) >= percent)
          continue;
        slice = next_slice(port);
        if (next_line(slice, line))
          void'(link.send(port, ($urandom_range(99) < write_percent) ? OP_WRITE : OP_READ, line));
      end
    endfunction

  endclass

endpackage
