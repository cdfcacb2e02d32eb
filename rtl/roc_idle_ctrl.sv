// ==========================================================================
// roc_idle_ctrl.sv : slice wake, idle enables and port activity
// ==========================================================================

module roc_idle_ctrl
  import roc_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                bist_en,
  input  logic                lnk_flush_done,
  input  logic [SLICES-1:0]   router_wake,
  input  logic [SLICES-1:0]   ha_wake,
  input  logic [SLICES-1:0]   idle_enable,
  input  logic [SLICES-1:0]   slice_clock_stopped,
  input  logic [SLICES-1:0]   slice_init_done,
  output logic [SLICES-1:0]   wake,
  output logic [SLICES-1:0]   idle_en,
  output logic [SLICES-1:0]   clock_stopped,
  output logic [SLICES-1:0]   init_done,
  output logic                active_next,
  output logic                lnk_active
);

  // --------------------------------------------------------------------------
  // Slice wake and idle enables
  // --------------------------------------------------------------------------

  // The wake is loaded at the same edge as the router or home-agent register
  // that carries the word, so the root gate is open for the slice input edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wake <= '0;
    end else begin
      wake <= router_wake | ha_wake;
    end
  end

  // IDLE_EN retimed from the AXI clock
  always_ff @(posedge clk) begin
    idle_en <= idle_enable;
  end

  // --------------------------------------------------------------------------
  // Slice status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clock_stopped <= '0;
      init_done     <= '0;
    end else begin
      clock_stopped <= slice_clock_stopped;
      init_done     <= slice_init_done;
    end
  end

  // --------------------------------------------------------------------------
  // Link and home-agent activity
  // --------------------------------------------------------------------------

  // active_next is lnk_active one cycle early, so the port readies and
  // ha_active can be loaded at the same edge as lnk_active.
  // lnk_flush_done is only looked at while the ports are closed.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_next <= 1'b0;
      lnk_active  <= 1'b0;
    end else begin
      active_next <= !bist_en && init_done == '1 && (active_next || lnk_flush_done);
      lnk_active  <= active_next;
    end
  end

endmodule
