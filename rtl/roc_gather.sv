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

  localparam int ROWS       = 2;
  localparam int ROW_SLICES = SLICES / ROWS;

  logic [SLICES-1:0]                    candidate_valid;
  logic [SLICES-1:0]                    candidate_port;
  logic [SLICES-1:0][GNT_SLOT_W-1:0]    candidate_slot;
  logic [1:0][ROWS-1:0][ROW_SLICES-1:0] pick;
  logic [SLICES-1:0]                    taken;

  function automatic logic [ROW_SLICES-1:0] lowest_set(input logic [ROW_SLICES-1:0] bits);
    return bits & (~bits + ROW_SLICES'(1));
  endfunction

  function automatic logic [1:0] index_of(input logic [ROW_SLICES-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int column = 0; column < ROW_SLICES; column++) begin
      if (one_hot[column]) begin
        index = index | 2'(column);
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

    assign taken[slice] = pick[0][slice / ROW_SLICES][slice % ROW_SLICES]
                       || pick[1][slice / ROW_SLICES][slice % ROW_SLICES];

  end

  // --------------------------------------------------------------------------
  // One answer per row and grant port
  // --------------------------------------------------------------------------

  // Each row offers at most one answer to each grant port per cycle, which
  // keeps the arbitration to four slices. Slot 0 takes the south row's
  // answer when there is one, and the north row's otherwise.
  for (genvar port = 0; port < 2; port++) begin : g_port

    logic [ROWS-1:0]                 row_valid;
    logic [ROWS-1:0][GNT_SLOT_W-1:0] row_slot;
    logic                            slots_clk;
    logic [2*GNT_SLOT_W-1:0]         slots;

    for (genvar row = 0; row < ROWS; row++) begin : g_row

      logic [ROW_SLICES-1:0] request;
      logic [ROW_SLICES-1:0] upper;
      logic [1:0]            pointer;

      for (genvar column = 0; column < ROW_SLICES; column++) begin : g_column
        assign request[column] = candidate_valid[row*ROW_SLICES + column]
                              && candidate_port[row*ROW_SLICES + column] == port[0];
      end

      // Round robin from the slice after the last one served
      assign upper           = request & ~((ROW_SLICES'(1) << pointer) - ROW_SLICES'(1));
      assign pick[port][row] = upper != '0 ? lowest_set(upper) : lowest_set(request);
      assign row_valid[row]  = request != '0;

      always_comb begin
        row_slot[row] = '0;
        for (int column = 0; column < ROW_SLICES; column++) begin
          row_slot[row] = row_slot[row]
                        | (candidate_slot[row*ROW_SLICES + column] & {GNT_SLOT_W{pick[port][row][column]}});
        end
      end

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          pointer <= '0;
        end else if (request != '0) begin
          pointer <= index_of(pick[port][row]) + 2'd1;
        end
      end

    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        gnt_valid[port] <= 2'b00;
      end else begin
        gnt_valid[port] <= {row_valid[0] && row_valid[1], row_valid != '0} & {2{active_next}};
      end
    end

    // Grant port register
    roc_clock_gate u_slots_gate (
      .clk         (clk),
      .enable      (row_valid != '0),
      .test_enable (test_mode),
      .gated_clk   (slots_clk)
    );

    always_ff @(posedge slots_clk) begin
      slots <= {row_slot[1], row_valid[0] ? row_slot[0] : row_slot[1]};
    end

    assign gnt_data[port] = slots;

  end

endmodule
