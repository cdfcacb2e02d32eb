// ==========================================================================
// sram_trace.sv : slice SRAM pins and pipeline state for the enable trace
// ==========================================================================

// The probe is kept as its own scope with public ports, or Verilator merges
// its ports into the slice's signals, whose files are not traced.
module roc_sram_probe (
  input logic       clk /* verilator public_flat_rd */,
  input logic       slice_clk /* verilator public_flat_rd */,
  input logic       rst_n /* verilator public_flat_rd */,
  input logic       bist_en /* verilator public_flat_rd */,
  input logic       unit_busy /* verilator public_flat_rd */,
  input logic       lookup_valid /* verilator public_flat_rd */,
  input logic       lookup_command /* verilator public_flat_rd */,
  input logic       lookup_replay /* verilator public_flat_rd */,
  input logic       lookup_presence /* verilator public_flat_rd */,
  input logic       tag_enable /* verilator public_flat_rd */,
  input logic       tag_write /* verilator public_flat_rd */,
  input logic [3:0] presence_enable /* verilator public_flat_rd */,
  input logic [3:0] presence_write /* verilator public_flat_rd */,
  input logic       pending_read /* verilator public_flat_rd */,
  input logic       pending_write /* verilator public_flat_rd */
);
  /* verilator no_inline_module */
endmodule

bind roc_slice roc_sram_probe u_sram_probe (
  .clk             (clk),
  .slice_clk       (slice_clk),
  .rst_n           (rst_n),
  .bist_en         (bist_en),
  .unit_busy       (unit_busy),
  .lookup_valid    (u_lookup.s1_valid),
  .lookup_command  (u_lookup.s1_command),
  .lookup_replay   (u_lookup.s1_replay),
  .lookup_presence (u_lookup.s1_presence),
  .tag_enable      (u_tag_array.u_macro.ce_in),
  .tag_write       (u_tag_array.u_macro.we_in),
  .presence_enable ({g_presence[3].u_presence.u_macro.ce_in, g_presence[2].u_presence.u_macro.ce_in,
                     g_presence[1].u_presence.u_macro.ce_in, g_presence[0].u_presence.u_macro.ce_in}),
  .presence_write  ({g_presence[3].u_presence.u_macro.we_in, g_presence[2].u_presence.u_macro.we_in,
                     g_presence[1].u_presence.u_macro.we_in, g_presence[0].u_presence.u_macro.we_in}),
  .pending_read    (u_pending_array.u_macro.ren_in),
  .pending_write   (u_pending_array.u_macro.wen_in)
);

// The trace is written only when a path is given
module roc_sram_dump;
  string path;
  initial begin
    if ($value$plusargs("sram_trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end
endmodule

bind roc_tb roc_sram_dump u_sram_dump ();
