// ==========================================================================
// roc_acquire.sv : table of regions being acquired from the home agent
// ==========================================================================

module roc_acquire
  import roc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  harsp_valid,
  input  logic [HA_RSP_W-1:0]   harsp_data,
  output logic                  harsp_error,

  input  logic                  probe_capture,
  input  logic [REGION_W-1:0]   probe_region,
  input  logic                  ahead_same_region,

  input  logic [SET_W-1:0]      decide_set,
  output logic                  match,
  output logic [1:0]            match_index,
  output logic                  match_sent,
  output logic [3:0]            held_ways,
  output logic                  free_found,
  output logic [1:0]            free_index,

  input  logic                  allocate,
  input  logic                  allocate_victim,
  input  logic [REGION_W-1:0]   allocate_region,
  input  logic [1:0]            allocate_way,
  input  logic [2:0]            allocate_list,
  input  logic                  end_entry,
  input  logic [1:0]            end_index,
  output logic [2:0]            end_list,

  input  logic [1:0]            snoop_queued,
  input  logic [REGION_W-1:0]   snoop_queued_region [2],

  input  logic                  release_taken,
  input  logic [1:0]            release_acquire,
  output logic                  acquire_request,
  output logic [REGION_W-1:0]   acquire_region,
  input  logic                  acquire_taken,

  output logic                  op_request,
  output logic                  op_own,
  output logic [1:0]            op_index,
  output logic [REGION_W-1:0]   op_region,
  output logic [1:0]            op_way,
  input  logic                  op_taken,

  output logic                  busy
);

  localparam int ENTRIES = 4;

  typedef enum logic [2:0] {
    VICTIM,
    SEND,
    SENT,
    GRANTED,
    REFUSED,
    ENDING
  } state_t;

  logic [ENTRIES-1:0] valid;
  state_t             state [ENTRIES];
  logic [REGION_W-1:0] region [ENTRIES];
  logic [1:0]         way [ENTRIES];
  logic [2:0]         list [ENTRIES];
  logic [ENTRIES-1:0] waiting;

  // ------------------------------------------------------------------------
  // Acquire response
  // ------------------------------------------------------------------------

  // The top drops responses with an unknown op, so a response that matches
  // no entry being acquired is the only error left here.
  logic                response_valid;
  logic [HA_RSP_W-1:0] response_data;
  logic [ENTRIES-1:0]  response_match;

  always_ff @(posedge clk) begin
    if (!rst_n || harsp_valid || response_valid) begin
      if (!rst_n) begin
        response_valid <= 1'b0;
      end else begin
        response_valid <= harsp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (harsp_valid) begin
      response_data <= harsp_data;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_response
    assign response_match[entry] = response_valid
                                   && valid[entry]
                                   && state[entry] == SENT
                                   && region[entry] == response_data[REGION_W-1:0];
  end

  assign harsp_error = response_valid && response_match == '0;

  // ------------------------------------------------------------------------
  // Snoop match
  // ------------------------------------------------------------------------

  // The match is registered with the lookup, then corrected for the entry
  // that the decision one stage ahead allocated in the same region.
  logic [ENTRIES-1:0] probe_match;
  logic               last_allocated;
  logic [1:0]         last_index;
  logic [ENTRIES-1:0] decide_match;

  always_ff @(posedge clk) begin
    if (probe_capture) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        probe_match[entry] <= valid[entry] && region[entry] == probe_region;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || allocate || last_allocated) begin
      if (!rst_n) begin
        last_allocated <= 1'b0;
      end else begin
        last_allocated <= allocate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      last_index <= free_index;
    end
  end

  always_comb begin
    decide_match = probe_match & valid;
    if (ahead_same_region && last_allocated) begin
      decide_match[last_index] = 1'b1;
    end
  end

  always_comb begin
    match_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (decide_match[entry]) begin
        match_index = 2'(entry);
      end
    end
  end

  assign match      = decide_match != '0;
  assign match_sent = state[match_index] != VICTIM && state[match_index] != SEND;

  // ------------------------------------------------------------------------
  // Ways held in the set being decided
  // ------------------------------------------------------------------------

  // Registered with the lookup, together with the way that the decision one
  // stage ahead allocates in the same set. An entry freed at that edge still
  // counts for one lookup, which at worst answers it retry.
  logic [3:0] probe_held;

  always_comb begin
    probe_held = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && region[entry][SET_W-1:0] == probe_region[SET_W-1:0]) begin
        probe_held[way[entry]] = 1'b1;
      end
    end
    if (allocate && decide_set == probe_region[SET_W-1:0]) begin
      probe_held[allocate_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_capture) begin
      held_ways <= probe_held;
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_found = 1'b1;
        free_index = 2'(entry);
      end
    end
  end

  assign end_list = list[end_index];

  // ------------------------------------------------------------------------
  // Requests to the home agent and the arbiter
  // ------------------------------------------------------------------------

  logic [1:0] send_index;
  logic [1:0] finish_index;
  logic       send_found;
  logic       finish_found;

  always_comb begin
    send_found   = 1'b0;
    send_index   = '0;
    finish_found = 1'b0;
    finish_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (valid[entry] && state[entry] == SEND) begin
        send_found = 1'b1;
        send_index = 2'(entry);
      end
      if (valid[entry] && (state[entry] == GRANTED || state[entry] == REFUSED)) begin
        finish_found = 1'b1;
        finish_index = 2'(entry);
      end
    end
  end

  // An acquire waits while a snoop of its region is queued. That snoop is
  // then answered not held before the acquire leaves, so its answer never
  // reaches the home agent between the acquire and the response.
  logic send_held;

  assign send_held = (snoop_queued[0] && snoop_queued_region[0] == region[send_index])
                     || (snoop_queued[1] && snoop_queued_region[1] == region[send_index]);

  assign acquire_request = send_found && !send_held;
  assign acquire_region  = region[send_index];

  // An answered entry is offered to the arbiter from a register, which
  // keeps the table's search off the arbiter's path.
  logic op_load;

  assign op_load = finish_found && (!op_request || op_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || op_load || op_taken) begin
      if (!rst_n) begin
        op_request <= 1'b0;
      end else begin
        op_request <= op_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_own    <= state[finish_index] == GRANTED;
      op_index  <= finish_index;
      op_region <= region[finish_index];
      op_way    <= way[finish_index];
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic fill;
    logic released;
    logic sent;
    logic answered;
    logic issued;

    assign fill     = allocate && free_index == 2'(entry);
    assign released = release_taken && release_acquire == 2'(entry);
    assign sent     = acquire_taken && send_index == 2'(entry);
    assign answered = response_match[entry];
    assign issued   = op_load && finish_index == 2'(entry);
    assign waiting[entry] = valid[entry] && state[entry] != SENT;

    always_ff @(posedge clk) begin
      if (fill && allocate_victim) begin
        state[entry] <= VICTIM;
      end else if (fill || released) begin
        state[entry] <= SEND;
      end else if (sent) begin
        state[entry] <= SENT;
      end else if (answered && response_data[HA_RSP_W-1 -: 2] == HA_REFUSED) begin
        state[entry] <= REFUSED;
      end else if (answered) begin
        state[entry] <= GRANTED;
      end else if (issued) begin
        state[entry] <= ENDING;
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        region[entry] <= allocate_region;
        way[entry]    <= allocate_way;
        list[entry]   <= allocate_list;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || allocate || end_entry) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~(ENTRIES'(end_entry) << end_index)) | (ENTRIES'(allocate) << free_index);
      end
    end
  end

  assign busy = response_valid || op_request || waiting != '0;

endmodule
