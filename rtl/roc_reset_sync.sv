// ==========================================================================
// roc_reset_sync.sv : reset pin synchronizers on the core clock
// ==========================================================================

module roc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  output logic core_rst_n_sync,
  output logic axil_rst_n_sync
);

  roc_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n_sync)
  );

  roc_sync u_axil_sync (
    .clk      (clk),
    .async_in (axil_rst_n),
    .sync_out (axil_rst_n_sync)
  );

endmodule
