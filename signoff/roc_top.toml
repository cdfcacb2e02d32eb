# ==========================================================================
# roc_top.toml : roc_top sign-off configuration
# ==========================================================================

include = ["signoff/roc_top.limits.toml", "signoff/roc_top.timing.toml"]
design = "designs/roc_top.json"
# The top reads eight slices' layouts with its own, about nine times the
# slice's cells and area, so every tool's time-out is stretched fourfold
patience = 4

[vars]
slice_dir = "build/flow/roc_slice/views"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The hardened slice, from its own flow
[[macro]]
name = "roc_slice"
lef = "$slice_dir/roc_slice.lef"
gds = "$slice_dir/roc_slice.gds"
lib = { slow = "$slice_dir/roc_slice_ss.lib", typical = "$slice_dir/roc_slice_tt.lib", fast = "$slice_dir/roc_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]      # the kit's behaviour with a stuck bit for the parity step

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]    # two-port model; the kit's Verilog has the single-port pins

# ---------------------------------------------------------------------------
# Power over the workload run's steady-state window
# ---------------------------------------------------------------------------

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# ---------------------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/roc_top/synth.v"
odb = "build/flow/roc_top/final.odb"
gds = "build/flow/roc_top/final.gds"
