// ==========================================================================
// roc_passthrough.sv : two-stage pass-through of the neighbor bus
// ==========================================================================

module roc_passthrough (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         pt_in_valid,
  input  logic [575:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [575:0] pt_out_data
);

  logic         stage1_valid;
  logic [575:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // --------------------------------------------------------------------------
  // Stage 1, south half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pt_in_valid;
    end
  end

  roc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= pt_in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 2, north half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pt_out_valid <= 1'b0;
    end else begin
      pt_out_valid <= stage1_valid;
    end
  end

  roc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    pt_out_data <= stage1_data;
  end

endmodule
