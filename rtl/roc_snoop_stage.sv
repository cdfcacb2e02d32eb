// ==========================================================================
// roc_snoop_stage.sv : one slice's link in a row's snoop chain
// ==========================================================================

module roc_snoop_stage
  import roc_pkg::*;
(
  input  logic [SLICE_SNP_W-1:0] upstream,
  input  logic [SLICE_SNP_W-1:0] word,
  input  logic                   select,
  output logic [SLICE_SNP_W-1:0] merged
);

  assign merged = upstream | (word & {SLICE_SNP_W{select}});

endmodule
