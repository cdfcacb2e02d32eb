// ==========================================================================
// roc_slice_input.sv : input queues, completion registers and arbiter
// ==========================================================================

module roc_slice_input
  import roc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_done,

  input  logic                       cmd0_valid,
  input  logic [CMD_W-1:0]           cmd0_data,
  input  logic                       cmd1_valid,
  input  logic [CMD_W-1:0]           cmd1_data,
  output logic [1:0]                 cmd_credit,
  input  logic [1:0]                 cpl0_valid,
  input  logic [2*SLICE_SLOT_W-1:0]  cpl0_data,
  input  logic [1:0]                 cpl1_valid,
  input  logic [2*SLICE_SLOT_W-1:0]  cpl1_data,

  output logic [3:0]                 done_valid,
  output logic [3:0][6:0]            done_id,
  output logic [3:0][OFFSET_W-1:0]   done_offset,
  output logic [3:0]                 answer_valid,

  input  logic                       acquire_op_request,
  input  logic                       acquire_op_own,
  input  logic [1:0]                 acquire_op_index,
  input  logic [REGION_W-1:0]        acquire_op_region,
  input  logic [1:0]                 acquire_op_way,
  output logic                       acquire_op_taken,
  input  logic                       step_request,
  input  logic                       step_scan,
  input  logic                       step_presence,
  input  logic                       step_free,
  input  logic [REGION_W-1:0]        step_region,
  input  logic [1:0]                 step_way,
  output logic                       step_taken,
  input  logic                       snoop_request,
  input  logic [REGION_W-1:0]        snoop_region,
  output logic                       snoop_taken,
  input  logic                       replay_request,
  input  logic [LINE_W-1:0]          replay_line,
  input  logic [REQ_TAG_W-1:0]       replay_tag,
  input  logic                       replay_port,
  input  logic [1:0]                 replay_opcode,
  input  logic [2:0]                 replay_list,
  input  logic [5:0]                 replay_entry,
  input  logic [5:0]                 replay_link,
  input  logic                       replay_deny,
  output logic                       replay_taken,

  input  logic [1:0]                 lookups_in_flight,
  input  logic [1:0]                 queue_claims,
  input  logic                       tag_port_taken,
  input  logic [2:0]                 response_free,
  input  logic [2:0]                 wq_free,

  output logic                       select,
  output logic                       select_command,
  output logic                       select_replay,
  output logic                       select_snoop,
  output logic                       select_scan,
  output logic                       select_presence,
  output logic                       select_own,
  output logic                       select_free,
  output logic                       select_refused,
  output logic                       select_reads_tag,
  output logic                       select_probe,
  output logic [LINE_W-1:0]          select_line,
  output logic [1:0]                 select_way,
  output logic [1:0]                 select_opcode,
  output logic [REQ_TAG_W-1:0]       select_tag,
  output logic                       select_port,
  output logic [2:0]                 select_list,
  output logic [5:0]                 select_entry,
  output logic [5:0]                 select_link,
  output logic                       select_deny,
  output logic [1:0]                 select_acquire,

  output logic                       busy
);

  // ========================================================================
  // Command queues
  // ========================================================================

  localparam int QUEUE_DEPTH = 4;

  logic [1:0]            arrive;
  logic [1:0][CMD_W-1:0] arrive_data;
  logic [1:0]            queue_pop;
  logic [1:0]            queue_ready;
  logic [1:0][CMD_W-1:0] queue_head;

  assign arrive      = {cmd1_valid, cmd0_valid};
  assign arrive_data = {cmd1_data, cmd0_data};

  for (genvar port = 0; port < 2; port++) begin : g_queue
    logic [CMD_W-1:0] entry [QUEUE_DEPTH];
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;

    // The top sends a command only against a credit, so a queue is never
    // written while full.
    always_ff @(posedge clk) begin
      if (!rst_n || arrive[port]) begin
        if (!rst_n) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || queue_pop[port]) begin
        if (!rst_n) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || arrive[port] != queue_pop[port]) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= arrive[port] ? count + 3'd1 : count - 3'd1;
        end
      end
    end

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
      always_ff @(posedge clk) begin
        if (arrive[port] && write_pointer == 2'(slot)) begin
          entry[slot] <= arrive_data[port];
        end
      end
    end

    assign queue_ready[port] = count != 3'd0;
    assign queue_head[port]  = entry[read_pointer];

    // A credit leaves from a register at the edge the entry is freed
    always_ff @(posedge clk) begin
      if (!rst_n || queue_pop[port] || cmd_credit[port]) begin
        if (!rst_n) begin
          cmd_credit[port] <= 1'b0;
        end else begin
          cmd_credit[port] <= queue_pop[port];
        end
      end
    end
  end

  // ========================================================================
  // Completions
  // ========================================================================

  logic [3:0]                    slot_valid;
  logic [3:0][SLICE_SLOT_W-1:0]  slot_data;
  logic [3:0]                    slot_arrive;

  // Slots 0 and 1 come from request port 0, slots 2 and 3 from port 1. The
  // top drops slots of the reserved kind, so any other kind is a
  // back-invalidate answer.
  assign slot_arrive = {cpl1_valid, cpl0_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || slot_arrive != '0 || slot_valid != '0) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= slot_arrive;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [1:0] kind;

    logic [SLICE_SLOT_W-1:0] arriving;

    if (slot < 2) begin : g_port0
      assign arriving = cpl0_data[SLICE_SLOT_W*slot +: SLICE_SLOT_W];
    end else begin : g_port1
      assign arriving = cpl1_data[SLICE_SLOT_W*(slot-2) +: SLICE_SLOT_W];
    end

    always_ff @(posedge clk) begin
      if (slot_arrive[slot]) begin
        slot_data[slot] <= arriving;
      end
    end

    assign kind               = slot_data[slot][14:13];
    assign done_valid[slot]   = slot_valid[slot] && kind == CPL_LINE_DONE;
    assign answer_valid[slot] = slot_valid[slot] && kind != CPL_LINE_DONE;
    assign done_id[slot]      = slot_data[slot][12:6];
    assign done_offset[slot]  = slot_data[slot][5:0];
  end

  // ========================================================================
  // Arbiter
  // ========================================================================

  // Order: acquire-response tag writes, recall steps, the waiting snoop,
  // replays, then the two queues in turn. A lookup that can answer starts
  // only with a response entry and a presence queue entry beyond those that
  // the lookups already in flight may take.
  logic       tag_free;
  logic       lookup_room;
  logic       take_acquire;
  logic       take_step;
  logic       take_snoop;
  logic       take_replay;
  logic [1:0] port_want;
  logic [1:0] take_port;
  logic       favour;

  assign tag_free    = !tag_port_taken;
  assign lookup_room = response_free > 3'(lookups_in_flight) && wq_free > 3'(queue_claims);

  for (genvar port = 0; port < 2; port++) begin : g_want
    assign port_want[port] = queue_ready[port]
                             && lookup_room
                             && (tag_free || queue_head[port][CMD_W-1 -: 2] == 2'd3);
  end

  always_comb begin
    take_acquire = 1'b0;
    take_step    = 1'b0;
    take_snoop   = 1'b0;
    take_replay  = 1'b0;
    take_port    = 2'b00;
    if (!init_done) begin
      take_port = 2'b00;
    end else if (acquire_op_request && (tag_free || !acquire_op_own)) begin
      take_acquire = 1'b1;
    end else if (step_request && (tag_free || !step_free)) begin
      take_step = 1'b1;
    end else if (snoop_request && tag_free) begin
      take_snoop = 1'b1;
    end else if (replay_request && lookup_room && (tag_free || replay_deny)) begin
      take_replay = 1'b1;
    end else if (port_want == 2'b11) begin
      take_port = favour ? 2'b10 : 2'b01;
    end else begin
      take_port = port_want;
    end
  end

  // The turn loads only when a queue is taken, because a replay or recall
  // step can take the cycle while both queues wait.
  always_ff @(posedge clk) begin
    if (!rst_n || (port_want == 2'b11 && take_port != 2'b00)) begin
      if (!rst_n) begin
        favour <= 1'b0;
      end else begin
        favour <= take_port[0];
      end
    end
  end

  assign queue_pop        = take_port;
  assign acquire_op_taken = take_acquire;
  assign step_taken       = take_step;
  assign snoop_taken      = take_snoop;
  assign replay_taken     = take_replay;

  // ------------------------------------------------------------------------
  // Selected operation
  // ------------------------------------------------------------------------

  logic [CMD_W-1:0] chosen_command;

  assign chosen_command = take_port[1] ? queue_head[1] : queue_head[0];

  assign select          = take_acquire || take_step || take_snoop || take_replay || take_port != 2'b00;
  assign select_command  = take_port != 2'b00;
  assign select_replay   = take_replay;
  assign select_snoop    = take_snoop;
  assign select_scan     = take_step && step_scan;
  assign select_presence = take_step && step_presence;
  assign select_own      = take_acquire && acquire_op_own;
  assign select_free     = take_step && step_free;
  assign select_refused  = take_acquire && !acquire_op_own;

  assign select_reads_tag = select_own
                            || select_free
                            || take_snoop
                            || (take_replay && !replay_deny)
                            || (select_command && chosen_command[CMD_W-1 -: 2] != 2'd3);
  assign select_probe     = select_command || take_replay || select_scan;

  always_comb begin
    select_line    = chosen_command[LINE_W-1:0];
    select_way     = step_way;
    select_opcode  = chosen_command[CMD_W-1 -: 2];
    select_tag     = chosen_command[LINE_W +: REQ_TAG_W];
    select_port    = take_port[1];
    select_list    = replay_list;
    select_entry   = replay_entry;
    select_link    = replay_link;
    select_deny    = replay_deny;
    select_acquire = acquire_op_index;
    if (take_replay) begin
      select_line   = replay_line;
      select_opcode = replay_opcode;
      select_tag    = replay_tag;
      select_port   = replay_port;
    end else if (take_acquire) begin
      select_line = {acquire_op_region, {OFFSET_W{1'b0}}};
      select_way  = acquire_op_way;
    end else if (take_step) begin
      select_line = {step_region, {OFFSET_W{1'b0}}};
    end else if (take_snoop) begin
      select_line = {snoop_region, {OFFSET_W{1'b0}}};
    end
  end

  assign busy = queue_ready != 2'b00 || cmd_credit != 2'b00 || slot_valid != '0;

endmodule
