// ==========================================================================
// roc_ref_pkg.sv : port-level reference model and scoreboard
// ==========================================================================

package roc_ref_pkg;

  import roc_pkg::*;

  // ========================================================================
  // Field helpers
  // ========================================================================

  function automatic logic [REGION_W-1:0] region_of(input logic [LINE_W-1:0] line);
    return line[LINE_W-1:OFFSET_W];
  endfunction

  function automatic logic [SLICE_W-1:0] slice_of_line(input logic [LINE_W-1:0] line);
    return slice_of(line[LINE_W-1:OFFSET_W]);
  endfunction

  function automatic logic [REQ_W-1:0] request_word(input logic [1:0] opcode,
                                                    input logic [REQ_TAG_W-1:0] tag,
                                                    input logic [LINE_W-1:0] line,
                                                    input logic [SLOT_W-1:0] slot1,
                                                    input logic [SLOT_W-1:0] slot0);
    return {opcode, tag, line, slot1, slot0};
  endfunction

  function automatic logic [SLOT_W-1:0] completion_slot(input logic [1:0] kind,
                                                        input logic [ID_W-1:0] id,
                                                        input logic [OFFSET_W-1:0] offset);
    return {1'b1, kind, id, offset};
  endfunction

  // Region with a chosen slice and set: only tag bits [32:30] are changed.
  function automatic logic [REGION_W-1:0] region_in(input logic [REGION_W-1:0] seed,
                                                    input int slice,
                                                    input int set);
    logic [REGION_W-1:0] region;
    region = seed;
    region[SET_W-1:0] = set[SET_W-1:0];
    region[32:30] = region[32:30] ^ slice_of(region) ^ slice[2:0];
    return region;
  endfunction

  // ========================================================================
  // Register map
  // ========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IDLE_EN    = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL0 = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL1 = 12'h014;
  localparam logic [11:0] REG_GRANTS     = 12'h020;
  localparam logic [11:0] REG_RETRIES    = 12'h024;
  localparam logic [11:0] REG_DENIALS    = 12'h028;
  localparam logic [11:0] REG_ACQUIRES   = 12'h02C;
  localparam logic [11:0] REG_RECALLS    = 12'h030;
  localparam logic [11:0] REG_ERRORS     = 12'h034;

  localparam logic [31:0] ID_VALUE       = 32'h524F_0100;
  localparam logic [31:0] IDLE_EN_RESET  = 32'h0000_00FF;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  localparam int HA_INBOUND_CREDITS = 4;
  localparam int HA_OUTBOUND_MAX    = 31;

  // ========================================================================
  // Records
  // ========================================================================

  class roc_command;
    int              port;
    int              tag;
    logic [1:0]      opcode;
    logic [LINE_W-1:0] line;
    longint          accepted;
    longint          serial_number;
    int              status;      // -1 until answered
    longint          answered;
    logic [ID_W-1:0] grant_id;
  endclass

  class roc_line;
    logic [LINE_W-1:0] line;
    bit              granted;     // grant outstanding until its line done is sent
    logic [ID_W-1:0] grant_id;
    longint          granted_at;
    bit              held;        // accelerator holds the line until a back-invalidate done
    bit              dirty;
    int              acc_version;
    int              mem_version;
    bit              snooped;     // back-invalidate outstanding
  endclass

  typedef enum int {
    HOME_OWNS,
    ACQUIRING,
    BLOCK_OWNS
  } owner_t;

  class roc_region;
    logic [REGION_W-1:0] region;
    owner_t          owner;
    longint          other_until;      // another agent holds the region until this cycle
    bit              refuse;           // home agent refuses every acquire
    int              refusals;
    bit              snoop_pending;
    int              snoop_tag;
    longint          snoop_sent;
    bit              snoop_before_rsp; // snoop reached the block ahead of a granting response
    longint          responded;        // cycle of the last acquire response
    bit              release_expected; // held = 0 answered while the release is on its way
    longint          release_deadline;
    bit              recalling;        // a back-invalidate of the region has been seen
    bit              silent;           // an ignored held = 1 answer may have ended the ownership
    int              recall_serial;
    int              held_lines;
  endclass

  // ========================================================================
  // Model
  // ========================================================================

  class roc_ref_model;

    longint cycle;
    int     error_count;
    int     max_errors = 5;
    bit     verbose;

    // Commands by tag, and per port and region in acceptance order
    roc_command commands[int];
    longint     order[longint][$];
    longint     next_serial_number;

    // Lines, regions, tracker entries, back-invalidates
    roc_line    lines[longint];
    roc_region  regions[longint];
    bit         entry_busy[int];
    int         entry_phase[int];
    logic [LINE_W-1:0] snoop_lines[int];
    logic [LINE_W-1:0] granted_lines[int];
    logic [ID_W-1:0]   last_snoop_id;
    logic [REGION_W-1:0] ended_snoops[int];
    bit                serial_seen[8];
    int                serial_last[8];
    int                serial_ended[8];
    int                recalls_ended[8];

    // Home-agent credits: block's outbound, home agent's inbound
    int req_credits;
    int srsp_credits;
    int rsp_credits;
    int snp_credits;
    int rsp_credit_returns;
    int snp_credit_returns;

    // Expected counters
    int grants;
    int retries;
    int denials;
    int acquires;
    int recalls;
    int errors;          // every protocol error
    int errors_least;    // cycles with a protocol error: ERRORS may count several in one cycle once
    longint error_cycle = -1;

    // Register contents kept by the AXI domain
    logic [7:0] idle_en = 8'hFF;
    logic [47:0] bist_fail_bits;
    bit          bist_done_seen;

    // Statistics
    longint completion_sum;
    longint completion_count;

    function new();
      cycle = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------

    function void fail(string text);
      $display("ERROR cycle %0d: %s", cycle, text);
      error_count++;
    endfunction

    function void protocol_error();
      errors++;
      if (error_cycle != cycle)
        errors_least++;
      error_cycle = cycle;
    endfunction

    function void note(string text);
      if (verbose)
        $display("NOTE  cycle %0d: %s", cycle, text);
    endfunction

    // ----------------------------------------------------------------------
    // Lookups
    // ----------------------------------------------------------------------

    function roc_line line_state(logic [LINE_W-1:0] line);
      longint key;
      key = longint'(line);
      if (!lines.exists(key)) begin
        lines[key] = new();
        lines[key].line = line;
      end
      return lines[key];
    endfunction

    function roc_region region_state(logic [REGION_W-1:0] region);
      longint key;
      key = longint'(region);
      if (!regions.exists(key)) begin
        regions[key] = new();
        regions[key].region = region;
        regions[key].owner = HOME_OWNS;
        regions[key].recall_serial = -1;
      end
      return regions[key];
    endfunction

    function longint order_key(int port, logic [REGION_W-1:0] region);
      return (longint'(port) << 40) | longint'(region);
    endfunction

    // ----------------------------------------------------------------------
    // Link requests and completions
    // ----------------------------------------------------------------------

    function void command_accepted(int port, logic [1:0] opcode, int tag, logic [LINE_W-1:0] line);
      roc_command command;
      if (opcode == OP_NONE)
        return;
      if (commands.exists(tag)) begin
        fail($sformatf("bench reused tag %h while it is outstanding", tag));
        return;
      end
      command = new();
      command.port = port;
      command.tag = tag;
      command.opcode = opcode;
      command.line = line;
      command.accepted = cycle;
      command.serial_number = next_serial_number++;
      command.status = -1;
      commands[tag] = command;
      if (opcode == 2'd3)
        protocol_error();
      if (opcode != 2'd3)
        order[order_key(port, region_of(line))].push_back(command.serial_number);
    endfunction

    // Classifies one completion as the block must, and applies it. Returns 1 if it is valid.
    function bit completion_accepted(logic [1:0] kind, logic [ID_W-1:0] id, logic [OFFSET_W-1:0] offset);
      if (kind == CPL_LINE_DONE)
        return line_done(id, offset);
      if (kind == CPL_BI_CLEAN || kind == CPL_BI_DIRTY)
        return invalidate_done(kind, id, offset);
      protocol_error();
      note($sformatf("reserved completion kind, id %h", id));
      return 0;
    endfunction

    function bit line_done(logic [ID_W-1:0] id, logic [OFFSET_W-1:0] offset);
      roc_line state;
      if (granted_lines.exists(int'(id))) begin
        state = line_state(granted_lines[int'(id)]);
        if (state.line[OFFSET_W-1:0] == offset) begin
          granted_lines.delete(int'(id));
          state.granted = 0;
          entry_busy[int'(id[8:0])] = 0;
          completion_sum += cycle - state.granted_at;
          completion_count++;
          return 1;
        end
      end
      protocol_error();
      note($sformatf("line done with grant id %h line %0d matches no outstanding grant", id, offset));
      return 0;
    endfunction

    function bit invalidate_done(logic [1:0] kind, logic [ID_W-1:0] id, logic [OFFSET_W-1:0] offset);
      int key;
      roc_line state;
      roc_region region;
      key = int'({id, offset});
      if (!snoop_lines.exists(key)) begin
        protocol_error();
        note($sformatf("back-invalidate done with snoop id %h line %0d matches no outstanding snoop", id, offset));
        return 0;
      end
      state = line_state(snoop_lines[key]);
      snoop_lines.delete(key);
      state.snooped = 0;
      if (kind == CPL_BI_DIRTY)
        state.mem_version = state.acc_version;
      if (state.held) begin
        region = region_state(region_of(state.line));
        region.held_lines--;
      end
      state.held = 0;
      state.dirty = 0;
      return 1;
    endfunction

    // ----------------------------------------------------------------------
    // Answers on the grant ports
    // ----------------------------------------------------------------------

    function void answer(int port, logic [GNT_SLOT_W-1:0] slot);
      int tag;
      int status;
      logic [ID_W-1:0] id;
      roc_command command;
      logic [REGION_W-1:0] region;
      longint key;

      tag = int'(slot[27:12]);
      status = int'(slot[11:10]);
      id = slot[9:0];

      if (!commands.exists(tag)) begin
        fail($sformatf("answer on grant port %0d with tag %h matches no outstanding command (3.2: exactly one answer)", port, tag));
        return;
      end
      command = commands[tag];
      if (command.port != port)
        fail($sformatf("tag %h answered on grant port %0d, sent on request port %0d (3.2)", tag, port, command.port));
      commands.delete(tag);
      command.status = status;
      command.answered = cycle;
      command.grant_id = id;
      region = region_of(command.line);

      // Order per port and region
      if (command.opcode != 2'd3) begin
        key = order_key(command.port, region);
        if (order.exists(key)) begin
          if (status != int'(STATUS_RETRY) && order[key].size() > 0 && order[key][0] != command.serial_number)
            fail($sformatf("tag %h on port %0d answered %0d ahead of an earlier command for region %h (9.2 order)",
                           tag, port, status, region));
          foreach (order[key][index]) begin
            if (order[key][index] == command.serial_number) begin
              order[key].delete(index);
              break;
            end
          end
        end
      end

      case (status)
        int'(STATUS_GRANTED): granted(command, id);
        int'(STATUS_RETRY): begin
          retries++;
          if (id != '0)
            fail($sformatf("retry for tag %h carries id %h, not zero (3.2)", tag, id));
        end
        int'(STATUS_DENIED): begin
          denials++;
          if (id != '0)
            fail($sformatf("denial for tag %h carries id %h, not zero (3.2)", tag, id));
          if (command.opcode != 2'd3 && region_state(region).refusals == 0)
            fail($sformatf("tag %h for region %h denied although the home agent never refused it (3.2)", tag, region));
        end
        default: fail($sformatf("tag %h answered with status 3 (3.2)", tag));
      endcase
    endfunction

    function void granted(roc_command command, logic [ID_W-1:0] id);
      roc_line state;
      roc_region region;
      int entry;

      grants++;
      state = line_state(command.line);
      region = region_state(region_of(command.line));
      entry = int'(id[8:0]);

      if (command.opcode == 2'd3)
        fail($sformatf("tag %h with the reserved opcode was granted (3.1)", command.tag));
      if (id[8:6] != slice_of_line(command.line))
        fail($sformatf("grant id %h of tag %h names slice %0d, line %h maps to slice %0d (3.1)",
                       id, command.tag, id[8:6], command.line, slice_of_line(command.line)));
      if (state.granted)
        fail($sformatf("line %h granted to tag %h while its grant %h is outstanding (9.1)",
                       command.line, command.tag, state.grant_id));
      if (region.owner != BLOCK_OWNS)
        fail($sformatf("line %h granted in region %h, which the home agent has not granted (9.2)",
                       command.line, region.region));
      else if (region.recalling)
        fail($sformatf("line %h granted in region %h while it is under recall (9.2)", command.line, region.region));
      else if (region.release_expected)
        fail($sformatf("line %h granted in region %h after the block answered held = 0 (9.8)", command.line, region.region));
      if (cycle < region.other_until)
        fail($sformatf("stale data: line %h granted while another owner holds region %h", command.line, region.region));
      if (state.snooped)
        fail($sformatf("line %h granted while its back-invalidate is outstanding (3.3)", command.line));
      if (entry_busy.exists(entry) && entry_busy[entry])
        fail($sformatf("grant id %h reuses a tracker entry whose line done was not sent (9.5)", id));
      if (entry_phase.exists(entry) && entry_phase[entry] == int'(id[9]))
        fail($sformatf("grant id %h does not toggle the phase of its entry (3.1)", id));

      entry_busy[entry] = 1;
      entry_phase[entry] = int'(id[9]);
      state.granted = 1;
      state.grant_id = id;
      granted_lines[int'(id)] = command.line;
      state.granted_at = cycle;
      if (!state.held)
        region.held_lines++;
      state.held = 1;
      if (command.opcode == OP_WRITE) begin
        state.dirty = 1;
        state.acc_version = state.mem_version + 1;
      end else if (!state.dirty) begin
        state.acc_version = state.mem_version;
      end

    endfunction

    // ----------------------------------------------------------------------
    // Back-invalidate snoops on lnk_snp
    // ----------------------------------------------------------------------

    function void snoop_sent(logic [ID_W-1:0] id, logic [LINE_W-1:0] line);
      roc_line state;
      roc_region region;
      int key;
      state = line_state(line);
      region = region_state(region_of(line));
      key = int'({id, line[OFFSET_W-1:0]});

      if (id[2:0] != slice_of_line(line))
        fail($sformatf("back-invalidate id %h names slice %0d, line %h maps to slice %0d (3.1)",
                       id, id[2:0], line, slice_of_line(line)));
      if (state.granted)
        fail($sformatf("back-invalidate for line %h while its grant %h is outstanding (3.3)", line, state.grant_id));
      else if (!state.held)
        fail($sformatf("back-invalidate for line %h, which the accelerator does not hold (3.3)", line));
      if (state.snooped)
        fail($sformatf("second back-invalidate for line %h before the first was answered", line));
      if (region.owner != BLOCK_OWNS || region.release_expected)
        fail($sformatf("back-invalidate for line %h in region %h, which the block does not own", line, region.region));
      if (region.recalling && region.recall_serial != int'(id[9:3]))
        fail($sformatf("back-invalidates of one recall of region %h carry serials %0d and %0d (3.1)",
                       region.region, region.recall_serial, id[9:3]));
      if (snoop_lines.exists(key))
        fail($sformatf("snoop id %h and line %0d are already outstanding", id, line[OFFSET_W-1:0]));

      // A new recall of a slice steps the serial by the recalls since its last one.
      if (!region.recalling) begin
        int slice;
        int step;
        slice = int'(id[2:0]);
        if (serial_seen[slice]) begin
          step = (int'(id[9:3]) - serial_last[slice] + 128) % 128;
          if (step < 1 || step > recalls_ended[slice] - serial_ended[slice] + 2)
            fail($sformatf("recall serial of slice %0d went from %0d to %0d after %0d recalls ended (3.1)",
                           slice, serial_last[slice], id[9:3], recalls_ended[slice] - serial_ended[slice]));
        end
        serial_seen[slice] = 1;
        serial_last[slice] = int'(id[9:3]);
        serial_ended[slice] = recalls_ended[slice];
      end
      region.recalling = 1;
      region.recall_serial = int'(id[9:3]);
      last_snoop_id = id;
      state.snooped = 1;
      snoop_lines[key] = line;
    endfunction

    // ----------------------------------------------------------------------
    // Home-agent channels
    // ----------------------------------------------------------------------

    // Checked when a region leaves the block: nothing of it may remain at the accelerator.
    function void region_leaves(roc_region region, string how);
      for (int offset = 0; offset < 64; offset++) begin
        longint key;
        key = longint'({region.region, offset[5:0]});
        if (lines.exists(key)) begin
          if (lines[key].granted)
            fail($sformatf("%s of region %h while line %h has an outstanding grant", how, region.region, lines[key].line));
          if (lines[key].held)
            fail($sformatf("stale data: %s of region %h while the accelerator holds line %h (version %0d, memory %0d)",
                           how, region.region, lines[key].line, lines[key].acc_version, lines[key].mem_version));
          if (lines[key].snooped)
            fail($sformatf("%s of region %h while the back-invalidate of line %h is unanswered", how, region.region, lines[key].line));
        end
      end
      region.recalling = 0;
      region.recall_serial = -1;
      recalls_ended[int'(slice_of(region.region))]++;
    endfunction

    // Returns 1 when an acquire ended an unanswered snoop of its region.
    function bit home_request(logic [HA_REQ_W-1:0] data);
      roc_region region;
      bit snoop_ended;
      snoop_ended = 0;
      region = region_state(data[33:0]);
      if (req_credits <= 0)
        fail($sformatf("ha_req word %h sent without a credit (4.1)", data));
      req_credits--;
      case (data[35:34])
        HA_ACQUIRE: begin
          acquires++;
          // An acquire of a region still recorded as the block's ends that ownership when a snoop
          // of it is unanswered, or when an answer that the home agent ignored may have ended it.
          if (region.owner == BLOCK_OWNS && !region.release_expected && (region.snoop_pending || region.silent))
            region_leaves(region, "acquire");
          else if (region.owner != HOME_OWNS && !region.release_expected)
            fail($sformatf("acquire of region %h, which the block already owns or is acquiring", region.region));
          if (region.release_expected)
            fail($sformatf("acquire of region %h ahead of the release that held = 0 promised (4.3)", region.region));
          region.silent = 0;
          if (region.held_lines != 0)
            fail($sformatf("acquire of region %h while the accelerator holds %0d of its lines (4.3)", region.region, region.held_lines));
          // The acquire answers an unanswered snoop of the region; its ha_srsp word is still to come.
          if (region.snoop_pending) begin
            ended_snoops[region.snoop_tag] = region.region;
            region.snoop_pending = 0;
            region.snoop_before_rsp = 0;
            snoop_ended = 1;
          end
          region.owner = ACQUIRING;
        end
        HA_RELEASE: begin
          recalls++;
          if (region.owner != BLOCK_OWNS)
            fail($sformatf("release of region %h, which the block does not own", region.region));
          region_leaves(region, "release");
          region.owner = HOME_OWNS;
          region.release_expected = 0;
        end
        default: fail($sformatf("ha_req word %h with op %0d (4.1)", data, data[35:34]));
      endcase
      return snoop_ended;
    endfunction

    // Returns 1 if the block must take the response, 0 if it must count it as an error.
    function bit home_response(logic [HA_RSP_W-1:0] data);
      roc_region region;
      region = region_state(data[33:0]);
      if (rsp_credits <= 0)
        fail("bench sent ha_rsp without a credit");
      rsp_credits--;
      if ((data[35:34] != HA_GRANTED && data[35:34] != HA_REFUSED) || region.owner != ACQUIRING) begin
        protocol_error();
        return 0;
      end
      region.responded = cycle;
      if (data[35:34] == HA_GRANTED) begin
        region.owner = BLOCK_OWNS;
      end else begin
        region.owner = HOME_OWNS;
        region.refusals++;
      end
      return 1;
    endfunction

    function void home_snoop(int tag, logic [REGION_W-1:0] region_address);
      roc_region region;
      region = region_state(region_address);
      if (snp_credits <= 0)
        fail("bench sent ha_snp without a credit");
      snp_credits--;
      if (ended_snoops.exists(tag) && ended_snoops[tag] == region_address)
        return;
      region.snoop_pending = 1;
      region.snoop_tag = tag;
      region.snoop_sent = cycle;
      region.snoop_before_rsp = (region.owner == ACQUIRING);
    endfunction

    function void snoop_response_sent(logic [HA_SRSP_W-1:0] data);
      if (srsp_credits <= 0)
        fail($sformatf("ha_srsp word %h sent without a credit (4.1)", data));
      srsp_credits--;
    endfunction

    // Returns the region record so the home agent can hand it to another owner.
    function roc_region snoop_response(logic [HA_SRSP_W-1:0] data, output bit ignored);
      roc_region region;
      bit held;
      region = region_state(data[33:0]);
      held = data[42];
      ignored = 0;
      // The home agent ignores the answer to a snoop that an acquire ended, but the model still checks it.
      if (ended_snoops.exists(int'(data[41:34])) && ended_snoops[int'(data[41:34])] == data[33:0]) begin
        ended_snoops.delete(int'(data[41:34]));
        ignored = 1;
        if (held) begin
          recalls++;
          if (region.owner == BLOCK_OWNS && region.recalling) begin
            region_leaves(region, "held = 1 answer");
            region.owner = HOME_OWNS;
          end else if (region.owner == BLOCK_OWNS) begin
            region.silent = 1;
          end
        end
        return region;
      end
      if (!region.snoop_pending || region.snoop_tag != int'(data[41:34])) begin
        fail($sformatf("snoop response %h matches no outstanding snoop (4.3: exactly once)", data));
        return region;
      end
      region.snoop_pending = 0;

      if (held) begin
        recalls++;
        if (region.owner != BLOCK_OWNS || region.release_expected)
          fail($sformatf("held = 1 for region %h, which the home agent has not granted to the block (4.3)", region.region));
        region_leaves(region, "held = 1 answer");
        region.owner = HOME_OWNS;
      end else begin
        if (region.snoop_before_rsp && region.owner == BLOCK_OWNS)
          fail($sformatf("held = 0 for region %h whose acquire was granted while its snoop waited (9.7)", region.region));
        else if (region.owner == BLOCK_OWNS) begin
          region.release_expected = 1;
          region.release_deadline = cycle + 2000;
        end
        if (region.owner == ACQUIRING)
          fail($sformatf("snoop for region %h answered while its acquire is unanswered (9.7)", region.region));
      end
      region.snoop_before_rsp = 0;
      return region;
    endfunction

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    function void credit_given(bit snoop_channel);
      if (snoop_channel)
        srsp_credits++;
      else
        req_credits++;
      if (req_credits > HA_OUTBOUND_MAX || srsp_credits > HA_OUTBOUND_MAX)
        fail("bench gave more than 31 outbound credits");
    endfunction

    function void credit_returned(bit snoop_channel);
      if (snoop_channel) begin
        snp_credits++;
        snp_credit_returns++;
        if (snp_credits > HA_INBOUND_CREDITS)
          fail($sformatf("ha_snp_credit returns a fifth credit (4.2)"));
      end else begin
        rsp_credits++;
        rsp_credit_returns++;
        if (rsp_credits > HA_INBOUND_CREDITS)
          fail($sformatf("ha_rsp_credit returns a fifth credit (4.2)"));
      end
    endfunction

    // The home agent drops every message and credit outstanding with the block.
    function void home_inactive();
      req_credits = 0;
      srsp_credits = 0;
      rsp_credits = 0;
      snp_credits = 0;
      foreach (regions[key]) begin
        if (regions[key].owner == ACQUIRING)
          regions[key].owner = HOME_OWNS;
        regions[key].snoop_pending = 0;
        regions[key].snoop_before_rsp = 0;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Resets and flush
    // ----------------------------------------------------------------------

    // lnk_active fell: the link layer drops every grant, snoop and completion outstanding with the block.
    function void link_dropped();
      commands.delete();
      order.delete();
      snoop_lines.delete();
      granted_lines.delete();
      ended_snoops.delete();
      entry_busy.delete();
      for (int slice = 0; slice < 8; slice++) begin
        serial_seen[slice] = 0;
        recalls_ended[slice] = 0;
      end
      entry_phase.delete();
      foreach (lines[key]) begin
        lines[key].granted = 0;
        lines[key].snooped = 0;
      end
      home_inactive();
    endfunction

    function void core_reset();
      link_dropped();
      grants = 0;
      retries = 0;
      denials = 0;
      acquires = 0;
      recalls = 0;
      errors = 0;
      errors_least = 0;
      bist_fail_bits = '0;
      bist_done_seen = 0;
    endfunction

    // The link layer writes back and invalidates every held line.
    function void flush();
      foreach (lines[key]) begin
        if (lines[key].held && lines[key].dirty)
          lines[key].mem_version = lines[key].acc_version;
        lines[key].held = 0;
        lines[key].dirty = 0;
      end
      foreach (regions[key])
        regions[key].held_lines = 0;
    endfunction

    // ha_active rose after a core reset: every region is released.
    function void home_released_all();
      foreach (regions[key]) begin
        regions[key].owner = HOME_OWNS;
        regions[key].snoop_pending = 0;
        regions[key].snoop_before_rsp = 0;
        regions[key].release_expected = 0;
        regions[key].recalling = 0;
        regions[key].recall_serial = -1;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Per-cycle checks
    // ----------------------------------------------------------------------

    function void check_cycle(int answer_limit);
      if (cycle % 64 == 0) begin
        foreach (regions[key]) begin
          if (regions[key].release_expected && cycle > regions[key].release_deadline) begin
            fail($sformatf("held = 0 for region %h but no release followed (9.8)", regions[key].region));
            regions[key].release_expected = 0;
          end
        end
        foreach (commands[tag]) begin
          if (cycle - commands[tag].accepted > answer_limit) begin
            fail($sformatf("tag %h (port %0d, line %h) unanswered after %0d cycles (3.2)",
                           tag, commands[tag].port, commands[tag].line, answer_limit));
            commands.delete(tag);
          end
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------

    function bit register_listed(logic [11:0] address);
      case ({address[11:2], 2'b00})
        REG_ID, REG_STATUS, REG_IDLE_EN, REG_BIST_FAIL0, REG_BIST_FAIL1,
        REG_GRANTS, REG_RETRIES, REG_DENIALS, REG_ACQUIRES, REG_RECALLS, REG_ERRORS: return 1;
        default: return 0;
      endcase
    endfunction

    // Value expected at a quiet moment of an active core domain. Bits of mask are compared.
    function void register_expected(logic [11:0] address, bit core_active_flag, bit home_active_flag,
                                    output logic [31:0] value, output logic [31:0] mask, output logic [1:0] resp);
      resp = register_listed(address) ? RESP_OKAY : RESP_SLVERR;
      mask = 32'hFFFF_FFFF;
      value = '0;
      case ({address[11:2], 2'b00})
        REG_ID:         value = ID_VALUE;
        REG_STATUS: begin
          value = {8'h00, 8'hFF, 8'h00, 4'b0000, bist_fail_bits != '0, bist_done_seen, home_active_flag, core_active_flag};
          mask = 32'hFFFF_00FF;
        end
        REG_IDLE_EN:    value = {24'h0, idle_en};
        REG_BIST_FAIL0: value = bist_fail_bits[31:0];
        REG_BIST_FAIL1: value = {16'h0, bist_fail_bits[47:32]};
        REG_GRANTS:     value = grants;
        REG_RETRIES:    value = retries;
        REG_DENIALS:    value = denials;
        REG_ACQUIRES:   value = acquires;
        REG_RECALLS:    value = recalls;
        REG_ERRORS:     value = errors;
        default:        value = '0;
      endcase
    endfunction

  endclass

endpackage
