// ==========================================================================
// roc_idle_ctrl.sv : slice wake, idle enables and port activity
// ==========================================================================

module roc_idle_ctrl
  import roc_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                axil_domain_rst_n,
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

  // IDLE_EN retimed from the AXI clock. The copy holds the slices' clocks on
  // while either domain is in reset, because the AXI register is unknown until
  // the divider has clocked its own reset in.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !axil_domain_rst_n) begin
      idle_en <= '0;
    end else begin
      idle_en <= idle_enable;
    end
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

  logic flush_low_seen;
  logic bist_seen;
  logic flush_complete;

  // A flush counts only once lnk_flush_done has been seen low and then high
  // with the ports closed, so a level left high from an earlier flush is
  // never taken for a new one. The low may come and go inside a core reset,
  // so the core reset does not clear the flag. It is cleared while the ports
  // are open instead, and is unknown at power-up until the first low.
  always_ff @(posedge clk) begin
    if (lnk_active) begin
      flush_low_seen <= 1'b0;
    end else if (!lnk_flush_done) begin
      flush_low_seen <= 1'b1;
    end
  end

  // After a BIST run the ports stay closed until the next core reset,
  // because the SRAMs hold test patterns
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_seen || bist_en;
    end
  end

  assign flush_complete = flush_low_seen && lnk_flush_done;

  // active_next is lnk_active one cycle early, so the port readies and
  // ha_active are loaded at the same edge as lnk_active
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_next <= 1'b0;
      lnk_active  <= 1'b0;
    end else begin
      active_next <= !bist_en && !bist_seen && init_done == '1 && (active_next || flush_complete);
      lnk_active  <= active_next;
    end
  end

endmodule
