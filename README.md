# Malachite-ROC

Malachite-ROC is the region ownership cache of one x16 CXL port in a server
root complex. It records which 4 KB regions of host memory the attached
accelerator owns, so a streaming DMA line into an owned region is granted
without a per-line home-agent lookup. The block holds eight hardened slices
(`roc_slice`) and a top level (`roc_top`) with the request router, answer
gather, home-agent port, AXI4-Lite registers, idle control, memory BIST and a
576-bit pass-through. It is built in ASAP7 at 1.0 GHz from SystemVerilog
through ORFS synthesis and the project's own OpenROAD stages.

**Status: not signed off.** RTL freeze was declared at 53631d3. The slice is
routed to GDS at full size and its whole sign-off run (signoff-slice-4)
passes every check but slack: setup misses by 24.9 ps at SS on 12 of 9,509
endpoints and hold by 1.1 ps at FF on one endpoint. The top is now routed to
a database and GDS for the first time, and its first whole sign-off run
(signoff-top-1) measured every check. Its verdict was FAIL because ten
pending rows, written before the top had a database, had nothing failing
under them any more (those rows are gone); every other miss stood on a
pending row. It passes the logic, bench, coverage, mutants, equivalence,
crossings, constraints, grid, power and parasitics checks, and misses
slack (setup -468.4 ps at SS, hold -166.7 ps at FF), clocks, electrical,
IR, routing, DRC and LVS; 40,773 of its 41,109 DRC markers are V6 spacing
at the grid's rail-to-M7 via stacks, whose cut pitch the flow now sets. The routing
misses sit almost all in one 25 um square at the west edge beside the
spine, where the pin placer had packed the link pins and the hold repair
its buffers (3,001 of 3,185 markers). The committed flow now deals those
pins over 240 um, clusters the tree's gates within 60 um and keeps scan
chains by clock net: its top needs half the hold buffers, routes globally
without overflow at -297.8 ps, and its first detailed pass left 26% fewer
markers; it has not been routed to the end
(`runs/2026-12-22-top-second-route.rst`).

![roc_top routed in run final-top-1: eight slices in two rows (north row mirrored), router and gather in the west channel, the snoop merge's queue and the pass-through stages in the spine, home-agent port in the middle of the east edge, M7 over the slices; drawn by flow/images.tcl](runs/images/roc_top_routed.png)

## Targets and measured results

Each figure names the commit and the run (a row of `runs/runs.csv`, or of
`runs/signoff.csv` for a sign-off run) that produced it. Figures before
sign-off use the flow's own timing at the SS corner with 5% OCV, and the
power and IR figures of the project's own checks are estimates. Only a
`signoff` figure is a sign-off figure.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, sustained workload | at least 128 GB/s | 128.0 GB/s | 2fcfdf1, signoff-slice-4 |
| Owned-region hit latency | at most 9 cycles | 7 cycles | 2fcfdf1, signoff-slice-4 |
| Slice sign-off | SIGNOFF PASS | OPEN: slack only; 26 checks pass (DRC, LVS, IR, power, electrical, equivalence, gate simulation and the rest) | 2fcfdf1, signoff-slice-4 |
| Core clock 1.0 GHz, slice setup at SS | WNS at least 0 | -24.9 ps, 12 endpoints, 157.9 ps in all | 2fcfdf1, signoff-slice-4 |
| Slice hold at FF | WNS at least 0 | -1.1 ps, one endpoint | 2fcfdf1, signoff-slice-4 |
| Slice detailed routing | no marker | 0 markers in 5,765 s on ten threads | fb00e3f, back-route-10 |
| Slice cells | planned 24,000, ceiling 48,000 | 23,974 at synthesis (23,968 counted by sign-off) | fb00e3f, flow-slice-9 |
| Slice outline at 53% | derived at RTL freeze | 112.320 x 139.320 um (15,648 um2) | 53631d3, flow-slice-8 |
| Slice power at full load, SS | reported by sign-off | 22.443 mW | 2fcfdf1, signoff-slice-4 |
| Core clock 1.0 GHz at SS, top, after placement | WNS at least 0 (at placement: -50 ps) | +1.0 ps func and bist, shift +961.9 ps, hold +18.1 ps | 09562ee, flow-top-32 |
| Top after its clock tree | WNS at least 0 | setup -252.7 ps SS; FF hold -144.9 ps with 8,085 hold buffers, at the repair's bound; registers 747.4 to 985.9 ps at SS | 09562ee, back-top-cts-3 |
| Top global route | no overflow | 0 gcells; setup -418.8 ps SS | 09562ee, back-top-gr-3 |
| Top global route, layers held back 0.3/0.35/0.15/0.15/0.1 | no overflow | 39 gcells; setup -441.4 ps SS | c6ecc75, back-top-gr-4 |
| Top detailed routing | no marker | 3,183 markers after nine passes (19,986 after the first), 2,999 of them in one 25 um square at the west edge | c6ecc75, back-top-route-4 |
| Top sign-off | SIGNOFF PASS | FAIL, on ten stale pending rows; open: gate simulation, structure, slack, clocks, electrical, IR, routing, DRC, LVS, levels; the rest passes | 494a738, signoff-top-1 |
| Core clock 1.0 GHz, top setup at SS | WNS at least 0 | -468.4 ps, 797 of 10,775 endpoints (link inputs into the router), 71.06 ns in all | 494a738, signoff-top-1 |
| Top hold at FF | WNS at least 0 | -166.7 ps, 301 endpoints | 494a738, signoff-top-1 |
| Top DRC | no violation | 41,109 DRC markers in the windows read, 40,773 of them V6 spacing at the grid's rail-to-M7 via stacks | 494a738, signoff-top-1 |
| Top, committed flow, after global routing | no overflow, WNS at least 0 | 0 gcells; setup -297.8 ps SS; FF hold closed with 4,307 buffers | 2185140, scratch-top-next-1 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 13,039 at synthesis, 24,397 after placement, 34,037 routed, with the 8,085 hold buffers of its tree stage | 494a738, final-top-1 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 528.480 x 330.060 um, 174,430 um2 (aspect 1.601), 12 um between slices | 53631d3, flow-slice-8 (`doc/plan.rst`, section 5.1) |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.1% of 39,651 flops flat (top 96.4%), root gate in all 8 slices | 494a738, checks-clock-gating-3 |
| SLVT share of cells | at most 35%, no SLVT flop or clock cell | 3.8% flat, no SLVT flop; 43 SLVT clock buffers at the top | 494a738, checks-slvt-4 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | d4b86e1, checks-sram-2 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | slice 10.0% and 38.6%; block (top and slices) 15.7% and 43.1% of 38.321 mW | 09562ee, checks-power-13; 494a738, checks-power-14 |
| Static IR drop per rail | at most 3% (slice 0.75%, top 2.25%) | slice passes in sign-off, own map 0.861% (VDD); top sign-off VDD 1.959% (limit 1.8%), own map VDD 2.560% and VSS 2.938% at 1.25x full load | 2fcfdf1, signoff-slice-4; 09562ee, checks-ir-6; 494a738, signoff-top-1, checks-ir-7 |

## What is closed and what is open

Closed:

- Specification, interface specification, protocol models and design review
  (`doc/`).
- Full RTL of both levels, `TRACKER_ENTRIES` at 40 (`runs/tracker_sizing.rst`),
  frozen at 53631d3; the one change after it, the top's stretch of a
  one-cycle core reset (84b52b7), was made for the failing `make short-reset`
  check and finding DR-13 of the design review.
- The self-checking testbench: twelve runs pass on the RTL of both levels,
  coverage 99.8% of lines and 98.6% to 98.9% of branches, in CI. Mutants pass
  their bars (top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 with
  survivor 13 argued equivalent, runs bench-mut-top-6 and bench-mut-slice-8).
- Constraints for both levels in func, shift and bist; early constraint runs
  pass on the placed slice and the synthesized top.
- The slice from a clean build to GDS and hand-off views, and its whole
  sign-off run, in which every check passes except slack
  (`runs/2026-12-21-slice-freeze.rst`; run again as signoff-slice-4 after
  the ECO stage gave `clk` its second shape). Its scan chain shifts on the
  final database (checks-scan-5).
- The top's scan chains shift on its final database (10 of 10 chains,
  checks-scan-6), 97.1% of all flops sit behind a clock gate other than a
  root gate (checks-clock-gating-3), and the channels between slices are
  12.000 um (checks-utilization-4).
- The top's pin access to the slices: the abstract's obstructions end at the
  slice outline and `clk` has a shape on its M5 track, so every slice pin
  has an access point (`make check-slice-pin-access`, checks-pinaccess-1;
  `runs/2026-12-21-top-pin-access.rst`).

Open (the misses are rows of `signoff/pending`):

- Slice slack: 24.9 ps of setup at SS into the recall engine's clock gate
  from a home-agent snoop input, and 1.1 ps of hold at FF into `busy`
  (signoff-slice-4). The repair stage on the routed database makes no
  change, since sizing and buffering there did not reroute and Vt swaps
  left nets open (`runs/2026-12-21-slice-freeze.rst`). The slice's whole
  run is to be repeated: its two bench assertions now start at the first
  reset (simulation-only code; the top's gate simulation had stopped on
  them from all-ones registers), so the top's `levels` check waits for it.
- Top routing, DRC and LVS: the first routed top (back-top-route-4,
  final-top-1) keeps 3,185 router markers, 151 shorts and 41,109 DRC markers in the windows read, 40,773 of them V6 spacing at the grid's rail-to-M7 via stacks
  (signoff-top-1), 3,001 of the markers in one 25 um square at the west
  edge beside the spine, where 233 link pins stood within 10 um and 1,112
  hold buffers behind them filled 77% of the cells' room. The committed
  flow deals the link pins over 240 um; its first detailed pass left 14,783
  markers against 19,986, and it has not been routed to the end.
- Top timing (signoff-top-1): setup -468.4 ps at SS on 797 endpoints, most
  of them link inputs into the router through hold buffers that the
  fast-corner repair put on shared input nets; hold -166.7 ps at FF on 301
  endpoints; port registers up to 130 ps from the mean (limit 50 ps) and
  255 clock pins over 60 ps of slew at TT; 764 pins over the slew limit on
  long-wire buffers. The tree's causes are read in
  `runs/2026-12-22-top-second-route.rst` (section 4): gates clustered
  across half the die, ungated registers on one tree with long leaves, and
  gated subtrees spread along the west fence. The committed flow fixes the
  first and closes FF hold with 4,307 buffers; the rest is open.
- Top IR: sign-off VDD 1.959% against 1.8% at the packed square; the own
  map reads 2.560% (VDD) and 2.938% (VSS) at 1.25x full load against
  2.25% (checks-ir-7). The slice's own map reads 0.861% at the pending
  register file against its 0.75% share (checks-ir-6), while its sign-off
  IR check passes.
- Own checks of the block: standard-cell power at idle and quarter load is
  15.7% and 43.1% of full load (limits 15% and 40%, checks-power-14), and
  the check also fails on the 31 unread AXI4-Lite inputs, which the SPEF
  does not annotate; 43 SLVT clock buffers at the top (checks-slvt-4); flat
  timing misses in every mode (checks-flat-1), and its output figure
  (-941.3 ps) disagrees with sign-off's (-51.3 ps) for a cause not yet read.
- The slice's floorplan still places `clk` off its track and half beyond
  the north edge; the ECO stage adds the on-track shape
  (`eco_pin_shapes` in `flow/roc_slice/settings.tcl`).
- Mutant survivor 13 of the slice is argued equivalent without a formal
  proof (`runs/bench-mutants-survivors.rst`).

## Using the repository

The project needs these tools on the machine: the sign-off command
`signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with
docutils. The protocol models need the Debian package `rumur`, which CI does
not use.

The test command, which CI runs through `.ci/run`:

    make -j3 ci THREADS=4

It runs the testbench with coverage and the mutants of both levels through
`signoff`, the slice flow through global placement with its placement,
floorplan and scan checks, the early constraint runs of both levels, and the
four-state reset check. Three targets run side by side. A run of the same command on a clean clone of a3bfaf0 with an empty HOME passed in 16 minutes 29 seconds on an idle machine (run ci-clean-9); the commit after it adds that row and this sentence.

Other targets:

| Target | What it does |
|---|---|
| `make roc_slice-place`, `make roc_top-place` | synthesis to detailed placement with timing per mode |
| `make flow-top` | the top with its pictures and congestion map |
| `make roc_slice-views` | the slice's clock tree, routing, GDS and hand-off views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make checks`, `make checks-fault` | the project's own checks and their bad inputs |
| `make model`, `make model-faults` | the Murphi protocol models (outside CI) |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/`, `checks.mk` | the project's own checks |
| `doc/` | specification and datasheets (reStructuredText) |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs written by the project, bad inputs of the checks |
