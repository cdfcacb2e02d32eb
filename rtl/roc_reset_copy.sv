// ==========================================================================
// roc_reset_copy.sv : core reset register beside one destination
// ==========================================================================

module roc_reset_copy (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
