# ==========================================================================
# roc_slice.ports.sdc : roc_slice port budgets in func and bist
# ==========================================================================

set core [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Commands and completions, outer edge
# --------------------------------------------------------------------------

port_budget $core 700 {cmd0_* cmd1_* cpl0_* cpl1_* cmd_credit*}

# --------------------------------------------------------------------------
# Home-agent traffic, outer edge
# --------------------------------------------------------------------------

port_budget $core 700 {harsp_* hasnp_* hareq_valid hareq_data* hasrsp_valid hasrsp_data*}
port_budget $core 600 {hareq_ready hasrsp_ready}

# --------------------------------------------------------------------------
# Answers, outer edge
# --------------------------------------------------------------------------

port_budget $core 700 {rsp_valid rsp_data*}
port_budget $core 600 rsp_ready

# --------------------------------------------------------------------------
# Back-invalidate snoops, inner edge
# --------------------------------------------------------------------------

port_budget $core 700 {snp_valid snp_data*}
port_budget $core 600 snp_ready

# --------------------------------------------------------------------------
# Root gate enable
# --------------------------------------------------------------------------

# wake and idle_en reach the root gate's enable, which is clocked at the
# clk pin ahead of the slice's tree. They count from the clock at that pin.
port_budget {-clock clk} 700 {wake idle_en}

# --------------------------------------------------------------------------
# Core reset
# --------------------------------------------------------------------------

port_budget $core 500 rst_n

# --------------------------------------------------------------------------
# Status, events, BIST and scan
# --------------------------------------------------------------------------

port_budget $core 700 {clock_stopped init_done events* bist_done bist_fail* scan_in scan_out}
