// ==========================================================================
// roc_sram_pending.sv : pending list register file with BIST access
// ==========================================================================

module roc_sram_pending (
  input  logic        clk,
  input  logic        bist_en,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,

  output logic [63:0] read_data
);

  logic        macro_read;
  logic [5:0]  macro_read_address;
  logic        macro_write;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // BIST port select
  assign macro_read          = bist_en ? bist_read    : read_enable;
  assign macro_read_address  = bist_en ? bist_address : read_address;
  assign macro_write         = bist_en ? bist_write   : write_enable;
  assign macro_write_address = bist_en ? bist_address : write_address;
  assign macro_write_data    = bist_en ? {64{bist_data}} : write_data;

  // Every write covers the whole word
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
