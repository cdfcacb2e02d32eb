// ==========================================================================
// roc_home_agent.sv : home-agent model with credits and another owner
// ==========================================================================

package roc_home_pkg;

  import roc_pkg::*;
  import roc_ref_pkg::*;

  class roc_home_message;
    logic [HA_SNP_W-1:0] data;
    longint              ready_at;
    bit                  check;      // a proper message, checked by the model when sent
  endclass

  class roc_home_agent;

    roc_ref_model model;

    // Settings
    int  request_credits = 8;
    int  response_credits = 4;
    int  response_min = 8;
    int  response_max = 30;
    int  credit_min = 1;
    int  credit_max = 4;
    int  other_owner_cycles = 30;
    bit  snoop_on_first_invalidate;
    logic [REGION_W-1:0] first_invalidate_region;
    int  srsp_delay;
    bit  hold_srsp_credits;

    // Outbound words and credits
    roc_home_message responses[$];
    roc_home_message snoops[$];
    roc_home_message late_answers[$];
    bit              snoop_after_response[longint];
    longint          request_credit_at[$];
    longint          response_credit_at[$];
    int              initial_request_credits;
    int              initial_response_credits;
    int              next_snoop_tag;
    longint          hold_response_until[longint];
    bit              snoop_ahead[longint];

    // Records
    int acquires_seen;
    int releases_seen;
    int held_answers;
    int unheld_answers;
    longint last_release_cycle;
    logic [REGION_W-1:0] last_release;
    longint last_acquire_cycle;
    logic [REGION_W-1:0] last_acquire;
    logic [REGION_W-1:0] requests_seen[$];
    bit              answered_tag[int];
    bit              answered_held[int];
    longint          answered_cycle[int];
    int              snoop_ahead_gap = 3;
    bit              hold_first_invalidate_snoop;

    function new(roc_ref_model model_handle);
      model = model_handle;
    endfunction

    function int between(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    // ----------------------------------------------------------------------
    // Activity
    // ----------------------------------------------------------------------

    function void went_inactive();
      responses.delete();
      snoops.delete();
      late_answers.delete();
      request_credit_at.delete();
      response_credit_at.delete();
      initial_request_credits = 0;
      initial_response_credits = 0;
      model.home_inactive();
    endfunction

    function void became_active(bit after_core_reset);
      if (after_core_reset)
        model.home_released_all();
      initial_request_credits = request_credits;
      initial_response_credits = response_credits;
    endfunction

    // ----------------------------------------------------------------------
    // Messages from tests
    // ----------------------------------------------------------------------

    // A snoop with after_response set waits until the region's acquire response has left.
    function int snoop(logic [REGION_W-1:0] region, int delay = 0, bit after_response = 0);
      roc_home_message message;
      roc_region state;
      int tag;
      state = model.region_state(region);
      if (state.snoop_pending)
        return -1;
      tag = next_snoop_tag;
      next_snoop_tag = (next_snoop_tag + 1) & 8'hFF;
      message = new();
      message.data = {tag[7:0], region};
      message.ready_at = after_response ? 64'h7FFF_FFFF_FFFF : model.cycle + delay;
      message.check = 1;
      if (after_response)
        snoop_after_response[longint'(region)] = 1;
      state.snoop_pending = 1;
      state.snoop_tag = tag;
      snoops.push_back(message);
      return tag;
    endfunction

    // Responses leave in the order of their ready times, not of their acquires.
    // A held snoop of the region leaves after delay cycles.
    function void release_snoop(logic [REGION_W-1:0] region, int delay);
      foreach (snoops[index])
        if (snoops[index].data[33:0] == region)
          snoops[index].ready_at = model.cycle + delay;
      snoop_after_response.delete(longint'(region));
    endfunction

    // A held acquire response of the region leaves after delay cycles.
    function void release_response(logic [REGION_W-1:0] region, int delay);
      foreach (responses[index])
        if (responses[index].data[33:0] == region) begin
          roc_home_message message;
          message = responses[index];
          responses.delete(index);
          raw_response(message.data[HA_RSP_W-1:0], delay);
          return;
        end
    endfunction

    function int snoop_tag_of(logic [REGION_W-1:0] region);
      foreach (snoops[index])
        if (snoops[index].data[33:0] == region)
          return int'(snoops[index].data[41:34]);
      return -1;
    endfunction

    function void raw_response(logic [HA_RSP_W-1:0] data, int delay = 0);
      roc_home_message message;
      int place;
      message = new();
      message.data = {6'b0, data};
      message.ready_at = model.cycle + delay;
      message.check = 1;
      place = responses.size();
      while (place > 0 && responses[place - 1].ready_at > message.ready_at)
        place--;
      responses.insert(place, message);
    endfunction

    function int outstanding_snoops();
      return snoops.size();
    endfunction

    function bit quiet();
      return responses.size() == 0 && snoops.size() == 0 && late_answers.size() == 0;
    endfunction

    // ----------------------------------------------------------------------
    // Words from the block
    // ----------------------------------------------------------------------

    function void request(logic [HA_REQ_W-1:0] data);
      logic [REGION_W-1:0] region;
      roc_region state;
      longint ready;
      int tag;

      region = data[33:0];
      state = model.region_state(region);
      // An acquire that answers an unanswered snoop lets the other owner in first.
      if (model.home_request(data))
        other_owner_takes(state);
      request_credit_at.push_back(model.cycle + between(credit_min, credit_max));
      requests_seen.push_back(region);
      if (data[35:34] == HA_RELEASE) begin
        releases_seen++;
        last_release = region;
        last_release_cycle = model.cycle;
        return;
      end
      if (data[35:34] != HA_ACQUIRE)
        return;
      acquires_seen++;
      last_acquire = region;
      last_acquire_cycle = model.cycle;

      // Another owner finishes first, and a test may hold the answer back.
      ready = model.cycle + between(response_min, response_max);
      if (state.other_until > ready)
        ready = state.other_until;
      if (hold_response_until.exists(longint'(region)) && hold_response_until[longint'(region)] > ready)
        ready = hold_response_until[longint'(region)];

      // The snoop that overtakes its acquire response.
      if (snoop_ahead.exists(longint'(region))) begin
        snoop_ahead.delete(longint'(region));
        tag = snoop(region, int'(ready - model.cycle));
        ready = ready + snoop_ahead_gap;
      end

      raw_response({state.refuse ? HA_REFUSED : HA_GRANTED, region}, int'(ready - model.cycle));
    endfunction

    // A word on ha_srsp, taken by the home agent after srsp_delay cycles.
    function void snoop_answer(logic [HA_SRSP_W-1:0] data);
      roc_home_message message;
      model.snoop_response_sent(data);
      response_credit_at.push_back(model.cycle + between(credit_min, credit_max));
      message = new();
      message.data = data[HA_SNP_W-1:0];
      message.check = data[42];
      message.ready_at = model.cycle + srsp_delay;
      late_answers.push_back(message);
      take_answers();
    endfunction

    function void take_answers();
      while (late_answers.size() > 0 && late_answers[0].ready_at <= model.cycle) begin
        roc_home_message message;
        message = late_answers.pop_front();
        snoop_response({message.check, message.data});
      end
    endfunction

    function void snoop_response(logic [HA_SRSP_W-1:0] data);
      roc_region state;
      bit ignored;
      answered_tag[int'(data[41:34])] = 1;
      answered_held[int'(data[41:34])] = data[42];
      if (data[42])
        held_answers++;
      else
        unheld_answers++;
      answered_cycle[int'(data[41:34])] = model.cycle;
      state = model.snoop_response(data, ignored);
      if (data[42] && !ignored)
        other_owner_takes(state);
    endfunction

    // Another owner takes the region for a while and writes some of its lines.
    function void other_owner_takes(roc_region state);
      state.other_until = model.cycle + other_owner_cycles;
      for (int offset = 0; offset < 64; offset += 9) begin
        roc_line line;
        line = model.line_state({state.region, offset[5:0]});
        line.mem_version++;
      end
    endfunction

    function void invalidate_seen(logic [LINE_W-1:0] line);
      roc_region state;
      if (!snoop_on_first_invalidate)
        return;
      state = model.region_state(region_of(line));
      if (!state.snoop_pending) begin
        snoop_on_first_invalidate = 0;
        first_invalidate_region = region_of(line);
        void'(snoop(region_of(line), 0, hold_first_invalidate_snoop));
      end
    endfunction

    // ----------------------------------------------------------------------
    // Words and credits to the block, one cycle
    // ----------------------------------------------------------------------

    function void drive(output bit response_valid, output logic [HA_RSP_W-1:0] response_data,
                        output bit snoop_valid, output logic [HA_SNP_W-1:0] snoop_data,
                        output bit request_credit, output bit response_credit);
      response_valid = 0;
      response_data = '0;
      snoop_valid = 0;
      snoop_data = '0;
      request_credit = 0;
      response_credit = 0;

      take_answers();
      if (responses.size() > 0 && responses[0].ready_at <= model.cycle && model.rsp_credits > 0) begin
        roc_home_message message;
        message = responses.pop_front();
        response_valid = 1;
        response_data = message.data[HA_RSP_W-1:0];
        void'(model.home_response(response_data));
        // A snoop held back for this response follows it in the next cycle.
        foreach (snoops[index])
          if (snoops[index].data[33:0] == response_data[33:0] && snoop_after_response.exists(longint'(response_data[33:0]))) begin
            snoops[index].ready_at = model.cycle + 1;
            snoop_after_response.delete(longint'(response_data[33:0]));
          end
      end

      if (model.snp_credits > 0) begin
        int chosen;
        chosen = -1;
        foreach (snoops[index])
          if (chosen < 0 && snoops[index].ready_at <= model.cycle)
            chosen = index;
        if (chosen >= 0) begin
          roc_home_message message;
          message = snoops[chosen];
          snoops.delete(chosen);
          snoop_valid = 1;
          snoop_data = message.data;
          model.home_snoop(int'(snoop_data[41:34]), snoop_data[33:0]);
        end
      end

      if (initial_request_credits > 0) begin
        initial_request_credits--;
        request_credit = 1;
      end else if (request_credit_at.size() > 0 && request_credit_at[0] <= model.cycle) begin
        void'(request_credit_at.pop_front());
        request_credit = 1;
      end
      if (request_credit)
        model.credit_given(0);

      if (initial_response_credits > 0) begin
        initial_response_credits--;
        response_credit = 1;
      end else if (!hold_srsp_credits && response_credit_at.size() > 0 && response_credit_at[0] <= model.cycle) begin
        void'(response_credit_at.pop_front());
        response_credit = 1;
      end
      if (response_credit)
        model.credit_given(1);
    endfunction

  endclass

endpackage
