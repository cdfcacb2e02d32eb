// ==========================================================================
// roc_clock_divider.sv : AXI clock divider and forwarding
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

  logic divider_reset;
  logic phase;
  logic handshake_reset_clock;

  // Held only while both domains are in reset, so a reset of either domain
  // alone leaves axil_clk running
  assign divider_reset = !core_rst_n && !axil_rst_n_sync;

  always_ff @(posedge clk) begin
    if (divider_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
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

  // Handshake clock
  // The register port's ready and valid registers would otherwise keep their
  // power-up values while the divider is held. This gate also passes clk while
  // the divider is held and the AXI domain reset is applied, when every one
  // of those registers loads zero.
  assign handshake_reset_clock = divider_reset && !axil_domain_rst_n;

  roc_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (phase || handshake_reset_clock),
    .test_enable (test_mode),
    .gated_clk   (axil_handshake_clk)
  );

endmodule
