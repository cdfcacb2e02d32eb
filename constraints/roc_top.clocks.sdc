# ==========================================================================
# roc_top.clocks.sdc : roc_top functional clocks
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# --------------------------------------------------------------------------
# AXI4-Lite clock
# --------------------------------------------------------------------------

# The divider's clock gate passes every second pulse of clk, so axil_clk is
# created on the gate's output with the edges of clk it keeps. The gate has
# no arc from its enable to its output, so the latency is traced through the
# clock pin alone.
set divider_gate [get_cells -hierarchical *divider_gate* \
  -filter "ref_name == ICGx2_ASAP7_75t_R"]
set axil_root [get_pins -of_objects $divider_gate -filter "direction == output"]

# The handshake gate drives the register port's ready and valid registers and
# passes the same pulses, so it is a second root of axil_clk. While the
# divider is held it passes every pulse of clk, but those registers then load
# a constant zero from the AXI domain reset or axil_open, so the 2 ns
# relation stands.
set handshake_gate [get_cells -hierarchical *handshake_gate* \
  -filter "ref_name == ICGx2_ASAP7_75t_R"]
set handshake_root [get_pins -of_objects $handshake_gate -filter "direction == output"]

create_generated_clock -name axil_clk -source [get_ports clk] \
  -edges {1 2 5} [concat $axil_root $handshake_root]

# The register master takes its clock from axil_clk_out, so the AXI4-Lite
# budgets count from the forwarded clock at that port.
create_generated_clock -name axil_clk_out -source $axil_root \
  -master_clock axil_clk -divide_by 1 [get_ports axil_clk_out]

# --------------------------------------------------------------------------
# Uncertainty
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
