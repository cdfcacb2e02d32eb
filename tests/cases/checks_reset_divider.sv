// ==========================================================================
// checks_reset_divider.sv : divider without its reset, for reset-xcheck
// ==========================================================================

module roc_clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axil_rst_n_sync,
  input  logic axil_domain_rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_handshake_clk,
  output logic axil_clk_out
);

  logic phase;

  // Fault: the phase flop has no reset, so it stays unknown from power-up
  // and so do axil_clk and every AXI register behind it.
  always_ff @(posedge clk) begin
    phase <= !phase;
  end

  // The core reset is not ORed into this enable, so axil_clk never runs at
  // the core frequency
  roc_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  assign axil_clk_out = axil_clk;

  // Handshake clock, as in the design
  roc_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (phase || (!core_rst_n && !axil_rst_n_sync && !axil_domain_rst_n)),
    .test_enable (test_mode),
    .gated_clk   (axil_handshake_clk)
  );

endmodule
