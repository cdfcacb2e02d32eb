// ==========================================================================
// roc_sram_presence.sv : presence way macro with BIST access
// ==========================================================================

module roc_sram_presence (
  input  logic        clk,
  input  logic        bist_en,

  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,

  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // BIST port select
  assign macro_enable     = bist_en ? bist_enable  : enable;
  assign macro_write      = bist_en ? bist_write   : write_enable;
  assign macro_address    = bist_en ? bist_address : address;
  assign macro_write_data = bist_en ? {64{bist_data}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
