// ==========================================================================
// roc_presence_wq.sv : presence write queue with merge and read bypass
// ==========================================================================

module roc_presence_wq
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SET_W-1:0]       lookup_set,
  input  logic [1:0]             lookup_way,
  input  logic                   lookup_may_write,
  output logic                   bypass_hit,
  output logic [63:0]            bypass_vector,

  input  logic [SET_W-1:0]       next_set,
  output logic [3:0]             next_queued,

  input  logic                   write,
  input  logic [63:0]            write_vector,

  input  logic                   drop,
  input  logic [SET_W-1:0]       drop_set,
  input  logic [1:0]             drop_way,

  input  logic [3:0]             way_busy,
  output logic [3:0]             drain_request,
  output logic [3:0][SET_W-1:0]  drain_set,
  output logic [3:0][63:0]       drain_vector,

  output logic [2:0]             free_count,
  output logic                   busy
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]   valid;
  logic [SET_W-1:0]   entry_set [DEPTH];
  logic [1:0]         entry_way [DEPTH];
  logic [63:0]        entry_vector [DEPTH];

  // ------------------------------------------------------------------------
  // Match against the lookup being decided
  // ------------------------------------------------------------------------

  // Writes come only from the lookup being decided, so its (set, way) is
  // also the write address.
  logic [DEPTH-1:0] lookup_match;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign lookup_match[entry] = valid[entry]
                                 && entry_set[entry] == lookup_set
                                 && entry_way[entry] == lookup_way;
  end

  always_comb begin
    bypass_hit    = 1'b0;
    bypass_vector = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (lookup_match[entry]) begin
        bypass_hit    = 1'b1;
        bypass_vector = entry_vector[entry];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Set match for the lookup one stage behind
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] next_match;
  logic [DEPTH-1:0] decided_match;

  // An entry filled at the edge takes the set of the lookup being decided
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_next
    assign next_match[entry] = valid[entry] ? entry_set[entry] == next_set : lookup_set == next_set;

    always_ff @(posedge clk) begin
      decided_match[entry] <= next_match[entry];
    end
  end

  always_comb begin
    next_queued = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (valid[entry] && next_match[entry]) begin
        next_queued[entry_way[entry]] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Drain, one entry per way
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] drainable;
  logic [DEPTH-1:0] drained;

  // The entry that the lookup being decided may merge into is held back,
  // so a merge never meets its own entry draining. Its set match is
  // registered a stage early to keep the set compare off the SRAM's path.
  // Other sets of that way drain, because a lookup that merges in every
  // other cycle would otherwise keep them queued and hold the free count
  // below the arbiter's stall.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_drainable
    assign drainable[entry] = valid[entry]
                              && !(lookup_may_write && decided_match[entry] && entry_way[entry] == lookup_way);
  end

  always_comb begin
    drain_request = '0;
    drained       = '0;
    for (int way = 0; way < 4; way++) begin
      drain_set[way]    = '0;
      drain_vector[way] = '0;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (drainable[entry] && entry_way[entry] == 2'(way)) begin
          drain_request[way] = 1'b1;
          drain_set[way]     = entry_set[entry];
          drain_vector[way]  = entry_vector[entry];
        end
      end
    end
    for (int way = 0; way < 4; way++) begin
      logic taken;
      taken = way_busy[way];
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (drainable[entry] && entry_way[entry] == 2'(way) && !taken) begin
          drained[entry] = 1'b1;
          taken          = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Write, merged by set and way
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] dropped;
  logic             merge;

  assign merge = lookup_match != '0;

  always_comb begin
    fill = '0;
    if (write && merge) begin
      fill = lookup_match;
    end else if (write) begin
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (!valid[entry]) begin
          fill = DEPTH'(1) << entry;
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign dropped[entry] = drop && valid[entry]
                            && entry_set[entry] == drop_set
                            && entry_way[entry] == drop_way;

    always_ff @(posedge clk) begin
      if (fill[entry] && !merge) begin
        entry_set[entry] <= lookup_set;
        entry_way[entry] <= lookup_way;
      end
    end

    always_ff @(posedge clk) begin
      if (fill[entry]) begin
        entry_vector[entry] <= write_vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fill != '0 || drained != '0 || dropped != '0) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid & ~drained & ~dropped) | fill;
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_count = free_count + 3'(!valid[entry]);
    end
  end

  assign busy = valid != '0;

endmodule
