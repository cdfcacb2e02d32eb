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
  output logic                   bypass_hit,
  output logic [63:0]            bypass_vector,

  input  logic [SET_W-1:0]       next_set,
  output logic [3:0]             next_queued,
  output logic [3:0]             next_dirty,
  output logic [3:0]             next_kept,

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

  // A valid entry holds the row of its set and way. A dirty one still has
  // to be written to the SRAM; a clean one equals the SRAM's row and stays
  // for the bypass until a new row needs its place.
  logic [DEPTH-1:0]   valid;
  logic [DEPTH-1:0]   dirty;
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
  // Drain, one dirty entry per way
  // ------------------------------------------------------------------------

  // A merge may meet its own entry draining, since the entry stays valid
  logic [DEPTH-1:0] drainable;
  logic [DEPTH-1:0] drained;

  assign drainable = dirty;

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
  // Rows of the set in stage 1
  // ------------------------------------------------------------------------

  // A row that drains at this edge is clean at the decision, so its merge
  // needs a free entry again.
  logic [DEPTH-1:0] next_match;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_next
    assign next_match[entry] = valid[entry] && entry_set[entry] == next_set;
  end

  always_comb begin
    next_queued = '0;
    next_dirty  = '0;
    next_kept   = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (next_match[entry]) begin
        next_queued[entry_way[entry]] = 1'b1;
        next_dirty[entry_way[entry]]  = dirty[entry];
        next_kept[entry_way[entry]]   = dirty[entry] && !drained[entry];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Write, merged by set and way
  // ------------------------------------------------------------------------

  // A new row takes an empty entry, else the lowest clean one. The
  // arbiter's stall counts entries that are not dirty, so one is left.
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
        if (!dirty[entry]) begin
          fill = DEPTH'(1) << entry;
        end
      end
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
        dirty <= '0;
      end else begin
        valid <= (valid & ~dropped) | fill;
        dirty <= (dirty & ~drained & ~dropped) | fill;
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      free_count = free_count + 3'(!dirty[entry]);
    end
  end

  assign busy = dirty != '0;

endmodule
