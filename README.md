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
endpoints (a home-agent snoop input into the recall engine's clock gate) and
hold by 1.1 ps at FF on one endpoint. The top is placed on the slice's
abstract (+1.0 ps after placement), its clock tree is built on the routed
slice's views, and global routing ends without overflow. Its first detailed
route got through pin access, which had stopped it before, but did not
converge (14,005 violations after three passes), mostly in the north-west
corner, where a fault in the flow's fence dealing had packed the router and
gather; with the fault fixed, the top was placed and routed globally again,
and its detailed route was started again (back-top-route-3): its first pass
ended with 28,464 violations, as many as on the old placement (27,265), and
it was stopped at 10% of its second pass (26,840). The top therefore has no
routed database, GDS or sign-off run yet. Setup at the top misses by 419 ps
at SS after global routing, through the hold buffers that its fast-corner
repair puts on the link inputs; their cause is the top's register spread of
747 to 986 ps (`runs/2026-12-21-top-route.rst`).

![roc_top placed in run flow-top-32: eight slices in two rows (north row mirrored), router and gather fenced in the west channel, the snoop merge's queue and the pass-through stages in the spine, home-agent port in the middle of the east edge, registers in the north channel; drawn by flow/images.tcl](runs/images/roc_top_placed.png)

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
| Top detailed routing | no marker | on the placement before the fence fix: did not converge (27,265, 13,658 and 14,005 violations after three passes, 7,856 of them in the north-west corner) | 2fcfdf1, back-top-route-2 |
| Top detailed routing, fence dealing fixed | no marker | 28,464 violations after the first pass, 26,840 at 10% of the second, then stopped as not converging | 09562ee, back-top-route-3 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 13,039 at synthesis, 24,397 after placement | 09562ee, flow-top-32 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 528.480 x 330.060 um, 174,430 um2 (aspect 1.601), 12 um between slices | 53631d3, flow-slice-8 (`doc/plan.rst`, section 5.1) |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.2% flat, root gate in all 8 slices, on an earlier routed slice | ccf6a20, checks-clock-gating-2 |
| SLVT share of cells | at most 35%, no SLVT flop | frozen slice 3.9%, no SLVT flop; the top has no final database | 837865c, checks-slvt-3 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | d4b86e1, checks-sram-2 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | frozen slice 10.0% and 38.6%; the top has no final netlist | 09562ee, checks-power-13 |
| Static IR drop per rail | at most 3% (slice 0.75%, top 2.25%) | slice passes in sign-off; own map at 1.25x full load 0.861% (VDD) at the pending register file | 2fcfdf1, signoff-slice-4; 09562ee, checks-ir-6 |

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
- The top's pin access to the slices: the abstract's obstructions end at the
  slice outline and `clk` has a shape on its M5 track, so every slice pin
  has an access point (`make check-slice-pin-access`, checks-pinaccess-1;
  `runs/2026-12-21-top-pin-access.rst`).

Open (the misses are rows of `signoff/pending`):

- Slice slack: 24.9 ps of setup at SS into the recall engine's clock gate
  from a home-agent snoop input, and 1.1 ps of hold at FF into `busy`
  (signoff-slice-4). The
  repair stage on the routed database makes no change, since sizing and
  buffering there did not reroute and Vt swaps left nets open
  (`runs/2026-12-21-slice-freeze.rst`).
- Top: no routed database, GDS or sign-off run. The first detailed route
  (back-top-route-2) stalled at 14,005 violations, 7,856 of them in the
  north-west corner, where the flow's dealing of a tall fence's cells to its
  rows had clamped every row's shortfall into the fence's far corner (76 to
  91% cell area there). With the dealing fixed, no 10 x 10 um square holds
  more than 43% cells, the top meets setup after placement (+1.0 ps,
  flow-top-32) and global routing ends without overflow (back-top-gr-3); its
  detailed route was started again (back-top-route-3), and its first pass
  ended with 28,464 violations, as many as on the old placement; it was
  stopped at 10% of its second pass (26,840), so whether it converges now is
  not known (`runs/2026-12-21-top-route.rst`).
- Top timing: the tree's registers spread from 747 to 986 ps at SS, and the
  fast-corner hold repair runs out of its bound at -144.9 ps after 8,085
  buffers, many of them on the link inputs, whose budgets count from the
  register mean; setup after global routing misses by 418.8 ps at SS
  through them (back-top-gr-3). Cutting the router's fence to a 200 um
  window did not narrow the spread (scratch-top-cts-4).
- The top's placement moved a lot with small changes before the fence fix:
  on the abstract with `clk`'s second shape the same scripts gave -6.2 ps
  and 20 gcells of overflow (flow-top-31, back-top-gr-2), against -39.6 ps
  and 2,528 gcells on the abstract before (flow-top-30, back-top-gr-1).
- The slice's floorplan still places `clk` off its track and half beyond
  the north edge; the ECO stage adds the on-track shape
  (`eco_pin_shapes` in `flow/roc_slice/settings.tcl`).
- The project's own checks of the whole block (flat timing, clock gating,
  SLVT share, utilization, power ratios and IR maps of the top) wait for the
  top's final database. The slice's own IR map reads 0.861% at the pending
  register file against the 0.75% share (checks-ir-6), while the sign-off
  run's IR check on the same slice passes.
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
four-state reset check. Three targets run side by side. A run of the same command on a clean clone of 08ee807 with an empty HOME passed in 16 minutes 44 seconds on an idle machine (run ci-clean-6); the commit after it adds that row and this sentence.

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
