// ==========================================================================
// roc_gather.sv : slice answers onto the two grant ports
// ==========================================================================

module roc_gather
  import roc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_mode,
  input  logic                                 active_next,

  input  logic [SLICES-1:0]                    rsp_valid,
  output logic [SLICES-1:0]                    rsp_ready,
  input  logic [SLICES-1:0][SLICE_RSP_W-1:0]   rsp_data,

  output logic [1:0][1:0]                      gnt_valid,
  output logic [1:0][2*GNT_SLOT_W-1:0]         gnt_data
);

  logic [SLICES-1:0]                   candidate_valid;
  logic [SLICES-1:0]                   candidate_port;
  logic [SLICES-1:0][GNT_SLOT_W-1:0]   candidate_slot;
  logic [1:0][SLICES-1:0]              request;
  logic [1:0][SLICES-1:0]              first;
  logic [1:0][SLICES-1:0]              second;
  logic [SLICES-1:0]                   taken;

  function automatic logic [SLICES-1:0] lowest_set(input logic [SLICES-1:0] bits);
    return bits & (~bits + SLICES'(1));
  endfunction

  function automatic logic [SLICE_W-1:0] index_of(input logic [SLICES-1:0] one_hot);
    logic [SLICE_W-1:0] index;
    index = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (one_hot[slice]) begin
        index = index | SLICE_W'(slice);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Landing register per slice
  // --------------------------------------------------------------------------

  // An answer that loses arbitration lands in a one-word skid register, so
  // rsp_ready comes from a flop and never waits on the arbitration below.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    logic                   skid_valid;
    logic                   skid_valid_next;
    logic [SLICE_RSP_W-1:0] skid_data;
    logic                   skid_clk;
    logic                   ready;
    logic                   arriving;
    logic [SLICE_RSP_W-1:0] word;
    logic [ID_W-1:0]        grant_id;

    assign arriving = rsp_valid[slice] && ready;

    roc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (arriving),
      .test_enable (test_mode),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= rsp_data[slice];
    end

    assign skid_valid_next = (skid_valid || arriving) && !taken[slice];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        skid_valid <= 1'b0;
        ready      <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
        ready      <= active_next && !skid_valid_next;
      end
    end

    assign rsp_ready[slice] = ready;

    // Grant slot with the slice number put into the grant id
    assign word                   = skid_valid ? skid_data : rsp_data[slice];
    assign candidate_valid[slice] = skid_valid || arriving;
    assign candidate_port[slice]  = word[25];
    assign grant_id               = word[8:7] == STATUS_GRANTED ? {word[6], slice[SLICE_W-1:0], word[5:0]} : '0;
    assign candidate_slot[slice]  = {word[24:9], word[8:7], grant_id};

  end

  assign taken = first[0] | second[0] | first[1] | second[1];

  // --------------------------------------------------------------------------
  // Two slots per grant port
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic [SLICE_W-1:0]         pointer;
    logic [SLICES-1:0]          upper;
    logic [SLICES-1:0]          rest;
    logic [SLICES-1:0]          rest_upper;
    logic [1:0][GNT_SLOT_W-1:0] slot_word;
    logic                       slots_clk;
    logic [2*GNT_SLOT_W-1:0]    slots;

    assign request[port] = candidate_valid & (port == 0 ? ~candidate_port : candidate_port);

    // Round robin from the slice after the last one served
    assign upper        = request[port] & ~((SLICES'(1) << pointer) - SLICES'(1));
    assign first[port]  = upper != '0 ? lowest_set(upper) : lowest_set(request[port]);
    assign rest         = request[port] & ~first[port];
    assign rest_upper   = upper & ~first[port];
    assign second[port] = rest_upper != '0 ? lowest_set(rest_upper) : lowest_set(rest);

    always_comb begin
      slot_word = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        slot_word[0] = slot_word[0] | (candidate_slot[slice] & {GNT_SLOT_W{first[port][slice]}});
        slot_word[1] = slot_word[1] | (candidate_slot[slice] & {GNT_SLOT_W{second[port][slice]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pointer         <= '0;
        gnt_valid[port] <= 2'b00;
      end else begin
        if (second[port] != '0) begin
          pointer <= index_of(second[port]) + SLICE_W'(1);
        end else if (first[port] != '0) begin
          pointer <= index_of(first[port]) + SLICE_W'(1);
        end
        gnt_valid[port] <= {second[port] != '0, first[port] != '0} & {2{active_next}};
      end
    end

    // Grant port register
    roc_clock_gate u_slots_gate (
      .clk         (clk),
      .enable      (request[port] != '0),
      .test_enable (test_mode),
      .gated_clk   (slots_clk)
    );

    always_ff @(posedge slots_clk) begin
      slots <= slot_word;
    end

    assign gnt_data[port] = slots;

  end

endmodule
