# ==========================================================================
# roc_slice.timing.toml : roc_slice modes, port budgets, crossings and scan
# ==========================================================================

include = "signoff/roc_slice.limits.toml"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/roc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roc_slice.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/roc_slice.bist.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived from the top's paths to and from the slice
# ---------------------------------------------------------------------------

[[timing.port]]
name = ["rsp_ready", "snp_ready", "hareq_ready", "hasrsp_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["wake", "idle_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
against = "pin"                    # the root gate's own clock at the clk pin

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from = ["test_mode", "bist_en"]
reason = "static test pins, held by case analysis in every mode"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties scan_out low"
