// ==========================================================================
// roc_link_agent.sv : accelerator and link-layer model
// ==========================================================================

package roc_link_pkg;

  import roc_pkg::*;
  import roc_ref_pkg::*;

  // ========================================================================
  // Queued items
  // ========================================================================

  class roc_link_command;
    int                handle;
    int                port;
    logic [1:0]        opcode;
    logic [LINE_W-1:0] line;
    longint            ready_at;
    int                tag;
    int                retries;
    bit                resend;
    bit                hold_done;    // line done waits for release_line_done
  endclass

  class roc_completion;
    logic [1:0]        kind;
    logic [ID_W-1:0]   id;
    logic [OFFSET_W-1:0] offset;
    logic [LINE_W-1:0] line;
    longint            ready_at;
  endclass

  // ========================================================================
  // Agent
  // ========================================================================

  class roc_link_agent;

    roc_ref_model model;

    // Settings
    int line_done_min = 20;
    int line_done_max = 60;
    int invalidate_min = 4;
    int invalidate_max = 20;
    int retry_delay_min = 4;
    int retry_delay_max = 16;
    int snoop_ready_percent = 100;
    int flush_cycles = 40;

    // Commands waiting for a word, and those sent
    roc_link_command queue[2][$];
    roc_link_command by_tag[int];
    roc_link_command by_handle[int];
    int              next_handle;
    int              next_tag;

    // Completions waiting for a slot
    roc_completion   completions[$];

    // Words on the request ports
    bit                word_valid[2];
    logic [REQ_W-1:0]  word[2];
    roc_link_command   word_command[2];
    roc_completion     word_slot[2][2];

    // Results by handle
    int              status[int];
    longint          answered_at[int];
    longint          accepted_at[int];
    logic [ID_W-1:0] grant_id[int];
    roc_link_command held_done[int];

    // Snoop port and flush
    bit     hold_invalidates;
    roc_completion held_invalidates[$];
    bit     snoop_ready;
    bit     flush_done = 1;
    longint flush_at;
    longint flush_rose;
    bit     flushing;

    // Statistics
    longint window_start = -1;
    longint window_end = -1;
    int     window_lines;
    int     window_retries;
    int     sent;
    int     granted;
    int     retried;
    int     denied;
    int     snoops;

    function new(roc_ref_model model_handle);
      model = model_handle;
    endfunction

    function int between(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    // ----------------------------------------------------------------------
    // Commands and completions from tests
    // ----------------------------------------------------------------------

    function int send(int port, logic [1:0] opcode, logic [LINE_W-1:0] line, int delay = 0,
                      bit resend = 1, bit hold_done = 0);
      roc_link_command command;
      command = new();
      command.handle = next_handle++;
      command.port = port;
      command.opcode = opcode;
      command.line = line;
      command.ready_at = model.cycle + delay;
      command.resend = resend;
      command.hold_done = hold_done;
      command.tag = -1;
      by_handle[command.handle] = command;
      queue[port].push_back(command);
      return command.handle;
    endfunction

    function void complete(logic [1:0] kind, logic [ID_W-1:0] id, logic [OFFSET_W-1:0] offset, int delay = 0,
                           logic [LINE_W-1:0] line = '0);
      roc_completion completion;
      completion = new();
      completion.kind = kind;
      completion.id = id;
      completion.offset = offset;
      completion.line = line;
      completion.ready_at = model.cycle + delay;
      completions.push_back(completion);
    endfunction

    function void release_line_done(int handle, int delay = 0);
      roc_link_command command;
      if (!held_done.exists(handle))
        return;
      command = held_done[handle];
      held_done.delete(handle);
      complete(CPL_LINE_DONE, grant_id[handle], command.line[OFFSET_W-1:0], delay, command.line);
    endfunction

    function bit command_ready(int port);
      foreach (queue[port][index])
        if (queue[port][index].ready_at <= model.cycle)
          return 1;
      return 0;
    endfunction

    function bit answered(int handle);
      return status.exists(handle);
    endfunction

    function int pending_total();
      return queue[0].size() + queue[1].size() + completions.size() + held_invalidates.size() + held_done.num()
             + int'(word_valid[0]) + int'(word_valid[1]);
    endfunction

    function bit line_busy(logic [LINE_W-1:0] line);
      foreach (by_tag[tag])
        if (by_tag[tag].line == line)
          return 1;
      return 0;
    endfunction

    // ----------------------------------------------------------------------
    // Words
    // ----------------------------------------------------------------------

    function int new_tag();
      int tag;
      do begin
        tag = next_tag;
        next_tag = (next_tag + 1) & 16'hFFFF;
      end while (by_tag.exists(tag) || model.commands.exists(tag));
      return tag;
    endfunction

    function void build_word(int port, bit link_open);
      logic [SLOT_W-1:0] slots[2];
      logic [1:0] opcode;
      logic [REQ_TAG_W-1:0] tag;
      logic [LINE_W-1:0] line;
      int filled;
      int chosen;

      if (word_valid[port])
        return;

      word_command[port] = null;
      word_slot[port][0] = null;
      word_slot[port][1] = null;
      opcode = OP_NONE;
      tag = '0;
      line = '0;

      chosen = -1;
      foreach (queue[port][index])
        if (chosen < 0 && queue[port][index].ready_at <= model.cycle)
          chosen = index;
      if (chosen >= 0) begin
        word_command[port] = queue[port][chosen];
        queue[port].delete(chosen);
        word_command[port].tag = new_tag();
        opcode = word_command[port].opcode;
        tag = word_command[port].tag[REQ_TAG_W-1:0];
        line = word_command[port].line;
        by_tag[word_command[port].tag] = word_command[port];
      end

      // Completions are held back while the link is closed, so none crosses a reset.
      filled = 0;
      slots[0] = '0;
      slots[1] = '0;
      if (link_open) begin
        for (int index = 0; index < completions.size() && filled < 2; index++) begin
          if (completions[index].ready_at <= model.cycle) begin
            word_slot[port][filled] = completions[index];
            slots[filled] = completion_slot(completions[index].kind, completions[index].id, completions[index].offset);
            completions.delete(index);
            index--;
            filled++;
          end
        end
      end

      if (word_command[port] == null && filled == 0)
        return;
      word_valid[port] = 1;
      word[port] = request_word(opcode, tag, line, slots[1], slots[0]);
    endfunction

    function void word_taken(int port);
      if (word_command[port] != null) begin
        accepted_at[word_command[port].handle] = model.cycle;
        model.command_accepted(port, word_command[port].opcode, word_command[port].tag, word_command[port].line);
        sent++;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (word_slot[port][slot] != null) begin
          void'(model.completion_accepted(word_slot[port][slot].kind, word_slot[port][slot].id, word_slot[port][slot].offset));
        end
      end
      word_valid[port] = 0;
      word_command[port] = null;
    endfunction

    // ----------------------------------------------------------------------
    // Answers and snoops
    // ----------------------------------------------------------------------

    function void answer(int port, logic [GNT_SLOT_W-1:0] slot);
      int tag;
      int result;
      roc_link_command command;
      roc_line line_record;

      model.answer(port, slot);
      tag = int'(slot[27:12]);
      if (!by_tag.exists(tag))
        return;
      command = by_tag[tag];
      by_tag.delete(tag);
      result = int'(slot[11:10]);

      if (result == int'(STATUS_RETRY)) begin
        retried++;
        if (model.cycle >= window_start && model.cycle < window_end)
          window_retries++;
        command.retries++;
        if (command.resend) begin
          command.ready_at = model.cycle + between(retry_delay_min, retry_delay_max);
          queue[command.port].push_back(command);
          return;
        end
      end
      status[command.handle] = result;
      answered_at[command.handle] = model.cycle;
      if (result == int'(STATUS_GRANTED)) begin
        granted++;
        if (accepted_at[command.handle] >= window_start && accepted_at[command.handle] < window_end)
          window_lines++;
        grant_id[command.handle] = slot[9:0];
        if (command.hold_done)
          held_done[command.handle] = command;
        else
          complete(CPL_LINE_DONE, slot[9:0], command.line[OFFSET_W-1:0], between(line_done_min, line_done_max), command.line);
      end else if (result == int'(STATUS_DENIED)) begin
        denied++;
      end
    endfunction

    function void snoop(logic [ID_W-1:0] id, logic [LINE_W-1:0] line, int delay);
      roc_line state;
      roc_completion completion;
      model.snoop_sent(id, line);
      snoops++;
      state = model.line_state(line);
      if (hold_invalidates) begin
        completion = new();
        completion.kind = state.dirty ? CPL_BI_DIRTY : CPL_BI_CLEAN;
        completion.id = id;
        completion.offset = line[OFFSET_W-1:0];
        completion.line = line;
        held_invalidates.push_back(completion);
        return;
      end
      complete(state.dirty ? CPL_BI_DIRTY : CPL_BI_CLEAN, id, line[OFFSET_W-1:0], delay, line);
    endfunction

    // Answers of every line but one leave now, four to a cycle; the kept one follows after delay.
    function void release_invalidates_but(logic [OFFSET_W-1:0] kept, int delay);
      for (int index = 0; index < held_invalidates.size(); index++) begin
        if (held_invalidates[index].offset != kept) begin
          held_invalidates[index].ready_at = model.cycle;
          completions.push_back(held_invalidates[index]);
          held_invalidates.delete(index);
          index--;
        end
      end
      release_invalidates(delay);
    endfunction

    function void release_invalidates(int delay = 0);
      while (held_invalidates.size() > 0) begin
        roc_completion completion;
        completion = held_invalidates.pop_front();
        completion.ready_at = model.cycle + delay;
        completions.push_back(completion);
      end
    endfunction

    function void choose_snoop_ready();
      snoop_ready = ($urandom_range(99) < snoop_ready_percent);
    endfunction

    // ----------------------------------------------------------------------
    // Core reset seen at the link: drop and flush
    // ----------------------------------------------------------------------

    function void link_closed();
      if (flushing || !flush_done)
        return;
      flushing = 1;
      flush_done = 0;
      flush_at = model.cycle + flush_cycles;
      completions.delete();
      held_done.delete();
      held_invalidates.delete();
      foreach (by_tag[tag]) begin
        // Commands that were sent are lost with the reset; they are sent again.
        if (by_tag[tag].resend && !(word_valid[by_tag[tag].port] && word_command[by_tag[tag].port] == by_tag[tag])) begin
          by_tag[tag].ready_at = model.cycle;
          queue[by_tag[tag].port].push_back(by_tag[tag]);
        end
      end
      by_tag.delete();
      for (int port = 0; port < 2; port++) begin
        if (word_valid[port]) begin
          word_slot[port][0] = null;
          word_slot[port][1] = null;
          word[port][2*SLOT_W-1:0] = '0;
          if (word_command[port] == null)
            word_valid[port] = 0;
          else
            by_tag[word_command[port].tag] = word_command[port];
        end
      end
    endfunction

    function void flush_step();
      if (flushing && model.cycle >= flush_at) begin
        model.flush();
        flushing = 0;
        flush_done = 1;
        flush_rose = model.cycle;
      end
    endfunction

  endclass

endpackage
