// ==========================================================================
// roc_recall.sv : recall engine and queue of home-agent snoops
// ==========================================================================

module roc_recall
  import roc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       hasnp_valid,
  output logic                       hasnp_ready,
  input  logic [HA_SNP_W-1:0]        hasnp_data,

  output logic                       step_request,
  output logic                       step_scan,
  output logic                       step_presence,
  output logic                       step_free,
  output logic [REGION_W-1:0]        step_region,
  output logic [1:0]                 step_way,
  input  logic                       step_taken,
  output logic                       snoop_request,
  output logic [REGION_W-1:0]        snoop_region,
  input  logic                       snoop_taken,

  input  logic                       scan_capture,
  input  logic [TRACKER_ENTRIES-1:0] region_hit,
  input  logic [TRACKER_ENTRIES-1:0] entry_valid,

  input  logic                       start,
  input  logic                       start_victim,
  input  logic [REGION_W-1:0]        start_region,
  input  logic [1:0]                 start_way,
  input  logic [1:0]                 start_acquire,
  input  logic                       record_list,
  input  logic [2:0]                 record_index,
  input  logic                       presence_done,
  input  logic [63:0]                presence_vector,
  input  logic                       end_recall,
  input  logic                       snoop_wait_engine,
  input  logic                       snoop_wait_acquire,
  input  logic [1:0]                 snoop_acquire,
  input  logic                       snoop_answer,
  input  logic                       own_done,
  input  logic                       refused_done,
  input  logic [1:0]                 done_acquire,
  input  logic                       stop_reached,

  output logic                       engine_busy,
  output logic [REGION_W-1:0]        engine_region,
  output logic [1:0]                 engine_way,
  output logic                       engine_list_valid,
  output logic [2:0]                 engine_list,
  output logic                       victim_allowed,
  output logic [3:0]                 snoop_waits_on,
  output logic [1:0]                 queue_valid,
  output logic [REGION_W-1:0]        queue_region [2],

  input  logic [3:0]                 answer_valid,
  input  logic [3:0][6:0]            answer_serial,
  input  logic [3:0][OFFSET_W-1:0]   answer_offset,
  output logic [1:0]                 answer_error,

  output logic                       snp_valid,
  input  logic                       snp_ready,
  output logic [SLICE_SNP_W-1:0]     snp_data,
  output logic                       release_request,
  output logic [REGION_W-1:0]        release_region,
  output logic [1:0]                 release_acquire,
  input  logic                       release_taken,
  output logic                       snoop_answer_request,
  output logic                       snoop_answer_held,
  output logic [HA_SNP_TAG_W-1:0]    snoop_answer_tag,
  output logic [REGION_W-1:0]        snoop_answer_region,
  input  logic                       snoop_answer_taken,

  output logic                       busy
);

  // ========================================================================
  // Recall engine
  // ========================================================================

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCANNING,
    DRAIN,
    READ,
    READING,
    SEND,
    FREE,
    FREEING
  } engine_t;

  engine_t                    engine;
  engine_t                    engine_next;
  logic                       victim;
  logic [1:0]                 acquire;
  logic [6:0]                 serial;
  logic [TRACKER_ENTRIES-1:0] in_flight;
  logic [63:0]                to_send;
  logic [63:0]                outstanding;
  logic                       release_valid;
  logic                       drained;
  logic                       answered;
  logic                       send_line;
  logic [OFFSET_W-1:0]        send_offset;

  assign engine_busy = engine != IDLE;
  assign drained     = (in_flight & entry_valid) == '0;
  assign answered    = to_send == '0 && outstanding == '0;

  always_comb begin
    engine_next = engine;
    case (engine)
      IDLE:     if (start) engine_next = SCAN;
      SCAN:     if (step_taken) engine_next = SCANNING;
      SCANNING: if (scan_capture) engine_next = DRAIN;
      DRAIN:    if (drained) engine_next = READ;
      READ:     if (step_taken) engine_next = READING;
      READING:  if (presence_done) engine_next = SEND;
      SEND:     if (answered) engine_next = FREE;
      FREE:     if (step_taken) engine_next = FREEING;
      FREEING:  if (end_recall) engine_next = IDLE;
      default:  engine_next = IDLE;
    endcase
  end

  logic engine_move;

  always_comb begin
    case (engine)
      IDLE:     engine_move = start;
      SCAN:     engine_move = step_taken;
      SCANNING: engine_move = scan_capture;
      DRAIN:    engine_move = drained;
      READ:     engine_move = step_taken;
      READING:  engine_move = presence_done;
      SEND:     engine_move = answered;
      FREE:     engine_move = step_taken;
      FREEING:  engine_move = end_recall;
      default:  engine_move = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || engine_move) begin
      if (!rst_n) begin
        engine <= IDLE;
      end else begin
        engine <= engine_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      victim        <= start_victim;
      acquire       <= start_acquire;
      engine_region <= start_region;
      engine_way    <= start_way;
    end
  end

  // The serial counts recalls, so an answer from an earlier recall of the
  // same way never matches the running one.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      if (!rst_n) begin
        serial <= '0;
      end else begin
        serial <= serial + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || record_list || end_recall) begin
      if (!rst_n) begin
        engine_list_valid <= 1'b0;
      end else begin
        engine_list_valid <= record_list;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_list) begin
      engine_list <= record_index;
    end
  end

  // ------------------------------------------------------------------------
  // Steps through the lookup pipeline
  // ------------------------------------------------------------------------

  // A victim's way is freed only once the previous release has left, so
  // one release register is enough.
  assign step_scan     = engine == SCAN;
  assign step_presence = engine == READ;
  assign step_free     = engine == FREE && (!victim || !release_valid);
  assign step_request  = step_scan || step_presence || step_free;
  assign step_region   = engine_region;
  assign step_way      = engine_way;

  // ------------------------------------------------------------------------
  // Tracker drain
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (engine == SCANNING && scan_capture) begin
      in_flight <= region_hit;
    end else if (engine == DRAIN && !drained) begin
      in_flight <= in_flight & entry_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Back-invalidates
  // ------------------------------------------------------------------------

  // Lowest line still to send, found in groups of eight
  always_comb begin
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] low_group;

    for (int group = 0; group < 8; group++) begin
      group_any[group]   = to_send[8*group +: 8] != 8'd0;
      group_first[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (to_send[8*group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end

    low_group = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        low_group = 3'(group);
      end
    end

    send_offset = {low_group, group_first[low_group]};
  end

  assign send_line = engine == SEND && to_send != '0 && (!snp_valid || snp_ready);

  always_ff @(posedge clk) begin
    if (presence_done || send_line) begin
      to_send <= presence_done ? presence_vector : to_send & ~(64'd1 << send_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || send_line || snp_ready) begin
      if (!rst_n) begin
        snp_valid <= 1'b0;
      end else begin
        snp_valid <= send_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_line) begin
      snp_data <= {serial, engine_region, send_offset};
    end
  end

  // An answer is taken when its serial is the running recall's and its line
  // is outstanding, once per cycle and line.
  logic [3:0]  answer_taken;
  logic [63:0] answer_clear;

  always_comb begin
    answer_clear = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic repeated;
      repeated = 1'b0;
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (earlier < slot && answer_valid[earlier] && answer_offset[earlier] == answer_offset[slot]) begin
          repeated = 1'b1;
        end
      end
      answer_taken[slot] = answer_valid[slot]
                           && engine == SEND
                           && answer_serial[slot] == serial
                           && outstanding[answer_offset[slot]]
                           && !repeated;
      if (answer_taken[slot]) begin
        answer_clear[answer_offset[slot]] = 1'b1;
      end
    end
  end

  assign answer_error = {(answer_valid[3] && !answer_taken[3]) || (answer_valid[2] && !answer_taken[2]),
                         (answer_valid[1] && !answer_taken[1]) || (answer_valid[0] && !answer_taken[0])};

  always_ff @(posedge clk) begin
    if (presence_done) begin
      outstanding <= '0;
    end else if (send_line || answer_clear != '0) begin
      outstanding <= (outstanding & ~answer_clear) | (64'(send_line) << send_offset);
    end
  end

  // ------------------------------------------------------------------------
  // Release of a recalled victim
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || (end_recall && victim) || release_taken) begin
      if (!rst_n) begin
        release_valid <= 1'b0;
      end else begin
        release_valid <= end_recall && victim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_recall && victim) begin
      release_region  <= engine_region;
      release_acquire <= acquire;
    end
  end

  assign release_request = release_valid;

  // ========================================================================
  // Snoop queue
  // ========================================================================

  // Snoops are answered in arrival order. The head stays in the queue
  // while it waits for an acquisition, for the engine or for its own
  // recall, and its answer leaves from here.
  typedef enum logic [2:0] {
    READY,
    LOOKUP,
    WAIT_ENGINE,
    WAIT_ACQUIRE,
    WAIT_LIST,
    RECALLING,
    ANSWER
  } head_t;

  logic [1:0]              count;
  logic [HA_SNP_TAG_W-1:0] queue_tag [2];

  head_t                   head;
  head_t                   head_next;
  logic                    head_held;
  logic [1:0]              head_acquire;
  logic                    push;
  logic                    pop;

  // Not ready from the first edge of a reset, from a register so that the
  // reset input has no path to the port
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  assign hasnp_ready = !in_reset && count != 2'd2;
  assign push        = hasnp_valid && hasnp_ready;
  assign pop         = snoop_answer_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || push || pop) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 2'(push) - 2'(pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      queue_tag[0]    <= queue_tag[1];
      queue_region[0] <= queue_region[1];
    end else if (push && (count == 2'd0 || pop)) begin
      queue_tag[0]    <= hasnp_data[REGION_W +: HA_SNP_TAG_W];
      queue_region[0] <= hasnp_data[REGION_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      queue_tag[1]    <= hasnp_data[REGION_W +: HA_SNP_TAG_W];
      queue_region[1] <= hasnp_data[REGION_W-1:0];
    end
  end


  always_comb begin
    head_next = head;
    case (head)
      READY:        if (snoop_taken) head_next = LOOKUP;
      LOOKUP:       if (start && !start_victim) head_next = RECALLING;
                    else if (snoop_wait_engine) head_next = WAIT_ENGINE;
                    else if (snoop_wait_acquire) head_next = WAIT_ACQUIRE;
                    else if (snoop_answer) head_next = ANSWER;
      WAIT_ENGINE:  if (!engine_busy) head_next = READY;
      WAIT_ACQUIRE: if (own_done && done_acquire == head_acquire) head_next = WAIT_LIST;
                    else if (refused_done && done_acquire == head_acquire) head_next = ANSWER;
      WAIT_LIST:    if (stop_reached) head_next = READY;
      RECALLING:    if (end_recall) head_next = ANSWER;
      default:      head_next = head;
    endcase
    if (pop) begin
      head_next = READY;
    end
  end

  logic head_move;

  always_comb begin
    case (head)
      READY:        head_move = snoop_taken;
      LOOKUP:       head_move = start || snoop_wait_engine || snoop_wait_acquire || snoop_answer;
      WAIT_ENGINE:  head_move = !engine_busy;
      WAIT_ACQUIRE: head_move = (own_done || refused_done) && done_acquire == head_acquire;
      WAIT_LIST:    head_move = stop_reached;
      RECALLING:    head_move = end_recall;
      default:      head_move = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop || head_move) begin
      if (!rst_n) begin
        head <= READY;
      end else begin
        head <= head_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head == LOOKUP && snoop_wait_acquire) begin
      head_acquire <= snoop_acquire;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move && head_next == ANSWER) begin
      head_held <= head == RECALLING;
    end
  end

  assign snoop_request = count != 2'd0 && head == READY;
  assign queue_valid   = {count == 2'd2, count != 2'd0};
  assign snoop_region  = queue_region[0];

  for (genvar entry = 0; entry < 4; entry++) begin : g_waits
    assign snoop_waits_on[entry] = count != 2'd0 && head == WAIT_ACQUIRE && head_acquire == 2'(entry);
  end

  // A victim recall may not take the engine from a snoop that needs it
  assign victim_allowed = !engine_busy
                          && !(count != 2'd0 && (head == READY || head == LOOKUP
                                                 || head == WAIT_ENGINE || head == WAIT_LIST));

  assign snoop_answer_request = count != 2'd0 && head == ANSWER;
  assign snoop_answer_held    = head_held;
  assign snoop_answer_tag     = queue_tag[0];
  assign snoop_answer_region  = queue_region[0];

  assign busy = engine_busy || count != 2'd0 || release_valid || snp_valid;

endmodule
