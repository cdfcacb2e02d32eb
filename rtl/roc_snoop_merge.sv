// ==========================================================================
// roc_snoop_merge.sv : slice back-invalidates onto the snoop port
// ==========================================================================

module roc_snoop_merge
  import roc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_mode,
  input  logic                                 active_next,

  input  logic [SLICES-1:0]                    snp_valid,
  output logic [SLICES-1:0]                    snp_ready,
  input  logic [SLICES-1:0][SLICE_SNP_W-1:0]   snp_data,

  output logic                                 lnk_snp_valid,
  input  logic                                 lnk_snp_ready,
  output logic [SNP_W-1:0]                     lnk_snp_data
);

  localparam int ROWS       = 2;
  localparam int ROW_SLICES = SLICES / ROWS;

  logic [SLICES-1:0]                grant;
  logic [SLICE_W-1:0]               grant_slice;
  logic [SLICES-1:0]                waiting;
  logic [SLICES-1:0]                upper;
  logic [SLICES-1:0]                pick;
  logic                             granting;
  logic [SLICES-1:0]                after_last;
  logic [ROWS-1:0][SLICE_SNP_W-1:0] row_word;
  logic [SLICE_SNP_W-1:0]           merged;
  logic [SNP_W-1:0]                 incoming;
  logic                             enqueue;
  logic                             dequeue;
  logic                             skid_valid;
  logic                             head_valid_next;
  logic                             skid_valid_next;
  logic                             head_load;
  logic                             skid_load;
  logic                             head_clk;
  logic                             skid_clk;
  logic [SNP_W-1:0]                 skid_data;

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
  // Slice grants
  // --------------------------------------------------------------------------

  // snp_ready is a registered grant given one cycle ahead to a slice whose
  // word is already waiting, and only when the output queue will have room,
  // so every grant is a transfer.
  assign waiting  = snp_valid & ~grant;
  assign upper    = waiting & after_last;
  assign granting = waiting != '0 && active_next && !skid_valid_next;
  assign pick     = (upper != '0 ? lowest_set(upper) : lowest_set(waiting)) & {SLICES{granting}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant      <= '0;
      after_last <= '1;
    end else begin
      grant <= pick;
      if (granting) begin
        after_last <= ~((pick << 1) - SLICES'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_slice <= index_of(pick);
  end

  assign snp_ready = grant;

  // --------------------------------------------------------------------------
  // Shared bus per row
  // --------------------------------------------------------------------------

  // Each row's word passes from its east slice to its west slice, one stage
  // beside each slice, so that one word per row runs along the spine. The
  // stages are modules of their own to keep synthesis from balancing the
  // chain into a tree that gathers every slice's word at one place.
  logic [SLICES-1:0][SLICE_SNP_W-1:0] chain;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_chain
    logic [SLICE_SNP_W-1:0] upstream;

    if (slice % ROW_SLICES == ROW_SLICES - 1) begin : g_east
      assign upstream = '0;
    end else begin : g_inner
      assign upstream = chain[slice + 1];
    end

    roc_snoop_stage u_stage (
      .upstream (upstream),
      .word     (snp_data[slice]),
      .select   (grant[slice]),
      .merged   (chain[slice])
    );
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign row_word[row] = chain[row * ROW_SLICES];
  end

  assign merged   = row_word[0] | row_word[1];
  assign incoming = {merged[46:40], grant_slice, merged[39:0]};
  assign enqueue  = (snp_valid & grant) != '0;

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  assign dequeue         = lnk_snp_valid && lnk_snp_ready;
  assign head_valid_next = (lnk_snp_valid && !dequeue) || skid_valid || enqueue;
  assign skid_valid_next = skid_valid ? (!dequeue || enqueue) : (enqueue && lnk_snp_valid && !dequeue);
  assign head_load       = (!lnk_snp_valid || dequeue) && (skid_valid || enqueue);
  assign skid_load       = enqueue && (skid_valid || (lnk_snp_valid && !dequeue));

  // The link layer drops outstanding snoops while lnk_active is low, so the
  // queue is emptied then.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lnk_snp_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      lnk_snp_valid <= head_valid_next && active_next;
      skid_valid    <= skid_valid_next && active_next;
    end
  end

  roc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    lnk_snp_data <= skid_valid ? skid_data : incoming;
  end

  roc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= incoming;
  end

endmodule
