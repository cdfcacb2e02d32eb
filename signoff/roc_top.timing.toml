# ==========================================================================
# roc_top.timing.toml : roc_top modes, port drivers, crossings and scan
# ==========================================================================

include = "signoff/roc_top.limits.toml"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/roc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roc_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/roc_top.bist.sdc"]

# ---------------------------------------------------------------------------
# Bounds and ports
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0                 # reset pins to their synchronizers

[[timing.port]]
name = ["bist_done", "bist_fail", "scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer on clk, which no mode bypasses"

[[crossing]]
scheme = "static"
from = ["test_mode", "bist_en"]
reason = "static test pins, held by case analysis in every mode"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties the scan outputs low"
