// ==========================================================================
// roc_clock_divider.sv : AXI clock divider and AXI-domain reset
// ==========================================================================

module roc_clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axil_rst_n_sync,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_clk_out,
  output logic axil_rst_n,
  output logic axil_open
);

  logic       divider_reset;
  logic       phase;
  logic [3:0] hold_count;

  // --------------------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------------------

  // Held only while both domains are in reset, so a reset of either domain
  // alone leaves axil_clk running.
  assign divider_reset = !core_rst_n && !axil_rst_n_sync;

  always_ff @(posedge clk) begin
    if (divider_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The core reset is not ORed into this enable, so axil_clk never runs at
  // the core frequency.
  roc_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  assign axil_clk_out = axil_clk;

  // --------------------------------------------------------------------------
  // AXI-domain reset
  // --------------------------------------------------------------------------

  // Counts 8 core cycles after the synchronized pin rises. The divider runs
  // again from that point at the latest, so the AXI registers see at least
  // four axil_clk edges in reset even when both pins were released together.
  always_ff @(posedge clk) begin
    if (!axil_rst_n_sync) begin
      hold_count <= 4'd0;
    end else if (hold_count != 4'd8) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    axil_rst_n <= hold_count >= 4'd7;
  end

  // The ready registers open one axil_clk edge before the reset ends and
  // close one edge before it starts, so no transfer is taken at an edge
  // that resets the registers behind it.
  assign axil_open = axil_rst_n_sync && hold_count >= 4'd6;

endmodule
