// ==========================================================================
// roc_mbist_ctrl.sv : memory BIST results of all 48 SRAMs
// ==========================================================================

module roc_mbist_ctrl
  import roc_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  input  logic                      bist_en,
  input  logic [SLICES-1:0]         slice_bist_done,
  input  logic [SLICES-1:0][5:0]    slice_bist_fail,
  output logic                      bist_done,
  output logic                      bist_fail,
  output logic [6*SLICES-1:0]       sram_fail
);

  logic                   all_done;
  logic [6*SLICES-1:0]    finished_fail;
  logic                   result_clk;

  // A slice result counts only once that slice is done
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign finished_fail[6*slice +: 6] = slice_bist_fail[slice] & {6{slice_bist_done[slice]}};
  end

  assign all_done = &slice_bist_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_en && all_done;
      bist_fail <= bist_en && all_done && finished_fail != '0;
    end
  end

  // Per-SRAM results, cleared at the start of a run and held after it
  roc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (bist_en || !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_rst_n) begin
      sram_fail <= '0;
    end else begin
      sram_fail <= finished_fail;
    end
  end

endmodule
