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
# Structure
# ---------------------------------------------------------------------------

# The register slave ignores address bits [1:0], and its one writable
# register, IDLE_EN, takes byte lane 0 only (Malachite-ROC interface
# specification, section 5)
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits [1:0] are ignored and IDLE_EN uses byte strobe 0 and data bits [7:0] only (interface specification, section 5)"

# Every answer is OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response
# is always 0 (the same section)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so response bit 0 is always 0 (interface specification, section 5)"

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
