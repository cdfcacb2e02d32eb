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

    // Outbound words and credits
    roc_home_message responses[$];
    roc_home_message snoops[$];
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
    int refusals_sent;
    int snoops_sent;
    int held_answers;
    int unheld_answers;
    longint last_release_cycle;
    logic [REGION_W-1:0] last_release;
    longint last_acquire_cycle;
    logic [REGION_W-1:0] last_acquire;
    logic [REGION_W-1:0] requests_seen[$];
    bit              answered_tag[int];
    bit              answered_held[int];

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

    function int snoop(logic [REGION_W-1:0] region, int delay = 0);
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
      message.ready_at = model.cycle + delay;
      message.check = 1;
      state.snoop_pending = 1;
      state.snoop_tag = tag;
      snoops.push_back(message);
      return tag;
    endfunction

    function void raw_response(logic [HA_RSP_W-1:0] data, int delay = 0);
      roc_home_message message;
      message = new();
      message.data = {6'b0, data};
      message.ready_at = model.cycle + delay;
      message.check = 1;
      responses.push_back(message);
    endfunction

    function int outstanding_snoops();
      return snoops.size();
    endfunction

    function bit quiet();
      return responses.size() == 0 && snoops.size() == 0;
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
      if (responses.size() > 0 && responses[$].ready_at > ready)
        ready = responses[$].ready_at;

      // The snoop that overtakes its acquire response.
      if (snoop_ahead.exists(longint'(region))) begin
        snoop_ahead.delete(longint'(region));
        tag = snoop(region, int'(ready - model.cycle));
        ready = ready + 3;
      end

      if (state.refuse)
        refusals_sent++;
      raw_response({state.refuse ? HA_REFUSED : HA_GRANTED, region}, int'(ready - model.cycle));
    endfunction

    function void snoop_response(logic [HA_SRSP_W-1:0] data);
      roc_region state;
      response_credit_at.push_back(model.cycle + between(credit_min, credit_max));
      answered_tag[int'(data[41:34])] = 1;
      answered_held[int'(data[41:34])] = data[42];
      if (data[42])
        held_answers++;
      else
        unheld_answers++;
      state = model.snoop_response(data);
      if (data[42])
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
        void'(snoop(region_of(line)));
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

      if (responses.size() > 0 && responses[0].ready_at <= model.cycle && model.rsp_credits > 0) begin
        roc_home_message message;
        message = responses.pop_front();
        response_valid = 1;
        response_data = message.data[HA_RSP_W-1:0];
        void'(model.home_response(response_data));
      end

      if (snoops.size() > 0 && snoops[0].ready_at <= model.cycle && model.snp_credits > 0) begin
        roc_home_message message;
        message = snoops.pop_front();
        snoop_valid = 1;
        snoop_data = message.data;
        snoops_sent++;
        model.home_snoop(int'(snoop_data[41:34]), snoop_data[33:0]);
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
      end else if (response_credit_at.size() > 0 && response_credit_at[0] <= model.cycle) begin
        void'(response_credit_at.pop_front());
        response_credit = 1;
      end
      if (response_credit)
        model.credit_given(1);
    endfunction

  endclass

endpackage
