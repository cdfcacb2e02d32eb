# Malachite-ROC

Malachite-ROC is the region ownership cache of one x16 CXL port in a server
root complex. It records which 4 KB regions of host memory the attached
accelerator owns, so a streaming DMA line into an owned region is granted
without a per-line home-agent lookup. The block holds eight hardened slices
(`roc_slice`) and a top level (`roc_top`) with the request router, answer
gather, home-agent port, AXI4-Lite registers, idle control, memory BIST and a
576-bit pass-through. It is built in ASAP7 at 1.0 GHz from SystemVerilog
through ORFS synthesis and the project's own OpenROAD stages.

**Status: not signed off.** RTL freeze was declared at 53631d3. The build
machine was replaced again on 2026-12-22, with an empty build folder, and
`make signoff` was started on it from committed files
(`runs/2026-12-22-full-pass.rst`). The slice went from synthesis to GDS and
hand-off views, and its whole sign-off run (signoff-slice-9) passes every
check but slack: setup misses by 0.36 ps at SS on one endpoint, `busy`,
behind an input path whose cells are all SLVT already. The top was placed,
its clock tree built and routed globally without overflow with the
corrected slice abstract (back-top-gr-10, setup -182.4 ps at SS);
its detailed route ended after nine passes with 46 markers (back-top-route-6),
none of them at the slices' edges, and it went on to GDS (final-top-2). On
it, clock gating, SLVT share (now with no SLVT clock cell) and utilization
pass. The top's sign-off run, its scan, power and IR checks and flat timing
were started or queued but did not finish in this pass: the new machine
takes 2.2 to 3 times as long per stage, and the whole pass is longer than
one working session. The last sign-off
figures of a routed top are those of signoff-top-1, on a top lost with an
earlier machine.

![roc_top routed in run final-top-2: eight slices in two rows (north row mirrored), router and gather in the west channel, the pass-through stages in the spine, home-agent port in the middle of the east edge; drawn by flow/images.tcl](runs/images/roc_top_routed.png)

## Targets and measured results

Each figure names the commit and the run (a row of `runs/runs.csv`, or of
`runs/signoff.csv` for a sign-off run) that produced it. Figures before
sign-off use the flow's own timing at the SS corner with 5% OCV, and the
power and IR figures of the project's own checks are estimates. Only a
`signoff` figure is a sign-off figure.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, sustained workload | at least 128 GB/s | 128.0 GB/s | f132791, signoff-slice-9 |
| Owned-region hit latency | at most 9 cycles | 7 cycles | f132791, signoff-slice-9 |
| Slice sign-off | SIGNOFF PASS | OPEN: slack only; 26 checks pass (DRC, LVS, IR, power, electrical, parasitics, equivalence, gate simulation and the rest) | f132791, signoff-slice-9 |
| Core clock 1.0 GHz, slice setup at SS | WNS at least 0 | -0.36 ps, 1 endpoint (`busy`); -6.1 ps on 3 endpoints at signoff-slice-8 and -22.8 ps on 27 before the setup repair (signoff-slice-6) | f132791, signoff-slice-9 |
| Slice hold at FF | WNS at least 0 | +1.5 ps | f132791, signoff-slice-9 |
| Slice detailed routing | no marker | 0 markers in 4,931 s on ten threads, and again in 3,705 s on fourteen after the setup repair | d7bcf63, back-route-12; f132791, back-eco-13 |
| Slice cells | planned 24,000, ceiling 48,000 | 23,974 at synthesis (23,968 counted by sign-off) | d7bcf63, flow-slice-11 |
| Slice outline at 53% | derived at RTL freeze | 112.320 x 139.320 um (15,648 um2) | 53631d3, flow-slice-8 |
| Slice power at full load, SS | reported by sign-off | 22.434 mW | f132791, signoff-slice-9 |
| Core clock 1.0 GHz at SS, top, after placement | WNS at least 0 (at placement: -50 ps) | -5.6 ps | d7bcf63, flow-top-36 (8800f48, flow-top-33: -8.7 ps, hold +15.1 ps) |
| Top after its clock tree, committed flow | WNS at least 0; port registers within 50 ps of the mean; clock-pin slew at most 60 ps | setup -177.4 ps SS; registers 834.3 to 995.5 ps at SS (mean 883.1 ps); spread and slew last measured on scratch-top-clock-9: port registers within 42.3 ps of the mean, clock-pin slew 26.0 ps at TT | f132791, back-top-cts-8; 2f2fc08, scratch-top-clock-9 |
| Top detailed routing | no marker | 46 markers after nine passes (13,375 after the first) in 5,483 s on fourteen threads: 37 in a 3 x 4 um patch at the die's east edge (x 510.1 to 512.5, y 170.8 to 174.4 um), 6 at the west edge, 3 elsewhere; none at the slice edges (35 there at back-top-route-5) | f132791, back-top-route-6 |
| Top sign-off | SIGNOFF PASS | FAIL, on ten stale pending rows; open: gate simulation, structure, slack, clocks, electrical, IR, routing, DRC, LVS, levels; the rest passes | 494a738, signoff-top-1 |
| Core clock 1.0 GHz, top setup at SS | WNS at least 0 | -468.4 ps, 797 of 10,775 endpoints (link inputs into the router), 71.06 ns in all | 494a738, signoff-top-1 |
| Top hold at FF | WNS at least 0 | -166.7 ps, 301 endpoints | 494a738, signoff-top-1 |
| Top DRC | no violation | 41,109 DRC markers in the windows read, 40,773 of them V6 spacing at the grid's rail-to-M7 via stacks | 494a738, signoff-top-1 |
| Top global route, committed flow | no overflow, WNS at least 0, slew at most 320 ps | 0 gcells; setup -182.4 ps SS (TNS -8.74 ns), SS hold -10.9 ps (TNS -0.11 ns) | f132791, back-top-gr-10 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 13,039 at synthesis; 35,190 routed with the hold buffers of its tree stage (34,037 at final-top-1) | 494a738, final-top-1; f132791, final-top-2, checks-slvt-5 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 528.480 x 330.060 um, 174,430 um2 (aspect 1.601), 12 um between slices | 53631d3, flow-slice-8 (`doc/plan.rst`, section 5.1) |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.1% of 39,651 flops flat (top 96.4%), root gate in all 8 slices | f132791, checks-clock-gating-4 |
| SLVT share of cells | at most 35%, no SLVT flop or clock cell | 3.1% flat (8,517 of 271,270), no SLVT flop or clock cell (43 SLVT clock buffers at the first routed top, checks-slvt-4) | f132791, checks-slvt-5 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | d4b86e1, checks-sram-2 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | slice 9.5% and 38.4%; block (top and slices) 15.7% and 43.1% of 38.321 mW on the first routed top | f132791, checks-power-17; 494a738, checks-power-14 |
| Static IR drop per rail | at most 3% (slice 0.75%, top 2.25%) | slice passes in sign-off (0.421%, signoff-slice-9), own map 0.861% (VDD) on final-slice-7; top sign-off VDD 1.959% (limit 1.8%), own map VDD 2.560% and VSS 2.938% at 1.25x full load | f132791, signoff-slice-9, checks-ir-9; 494a738, signoff-top-1, checks-ir-7 |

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
- The slice from a clean build to GDS and hand-off views, three times from
  committed files (`runs/2026-12-21-slice-freeze.rst`; flow-slice-10 and,
  within `make signoff` on an empty build folder, flow-slice-11 to
  final-slice-7), and its whole sign-off run, in which every check passes
  except slack (signoff-slice-9). Its scan chain of 4,423 flops shifts on
  final-slice-7 (`make scan-shift-slice` in the same run).
- The top's scan chains shifted on the final database of final-top-1 (10 of
  10 chains, checks-scan-6; not yet finished on final-top-2). On
  final-top-2, 97.1% of all flops sit behind a clock gate other than a root
  gate (checks-clock-gating-4), 3.1% of cells are SLVT with no SLVT flop or
  clock cell (checks-slvt-5), and the channels between slices are 12.000 um
  (checks-utilization-5).
- The top's pin access to the slices: the abstract's obstructions end at the
  slice outline and `clk` has a shape on its M5 track, so every slice pin
  has an access point (`make check-slice-pin-access`, checks-pinaccess-1;
  `runs/2026-12-21-top-pin-access.rst`).

Open (the misses are rows of `signoff/pending`):

- Slice slack: 0.36 ps of setup at SS on one endpoint, `busy`, from
  `cpl1_valid[0]` through an input buffer and five OR gates that are all
  SLVT already (signoff-slice-9). The ECO stage's plan, now aimed at 15 ps,
  took the three misses of signoff-slice-8 away and reached +2.6 ps at
  `busy`, its best there; the full route after it took 2.9 ps. A swap on
  the routed database has nothing left to speed up, so the path needs
  another structure of the `busy` OR tree or sizing with a new route
  (`runs/2026-12-22-full-pass.rst`). Until the slice passes, the top's
  `levels` check cannot.
- Top routing, DRC and LVS: the first routed top (back-top-route-4,
  final-top-1) keeps 3,185 router markers, 151 shorts and 41,109 DRC markers in the windows read, 40,773 of them V6 spacing at the grid's rail-to-M7 via stacks
  (signoff-top-1), 3,001 of the markers in one 25 um square at the west
  edge beside the spine, where 233 link pins stood within 10 um and 1,112
  hold buffers behind them filled 77% of the cells' room. The committed
  flow deals the link pins over 240 um; its first detailed pass left 14,783
  markers against 19,986. Its first route to the end (back-top-route-5)
  kept 60 markers, 35 of them M6 shorts in a strip inside the east edges of
  two slices, which the slice abstract left open and now covers
  (015f24d), and 11 at the die's west edge against VSS rails.
  With the abstract covering the outline, the next route ended at 46
  markers (back-top-route-6): 37 of them in a 3 x 4 um patch at the die's east
  edge (x 510.1 to 512.5, y 170.8 to 174.4 um), near the middle where the
  home-agent port stands, 6 at the west edge against the rails and 3
  elsewhere. Its extraction with both corners loaded reads setup -167.9 ps
  at SS and hold -371.8 ps at SS and -423.8 ps at FF; the hold figures mix
  the divided AXI clock's latency between corners, as at back-top-route-5,
  and sign-off times each corner alone. Leakage recovery, finish and GDS
  followed (final-top-2: setup -177.9 ps at SS); its sign-off run was
  started and stopped unfinished at the end of the session (signoff-top-2,
  no verdict).
- Top timing (signoff-top-1): setup -468.4 ps at SS on 797 endpoints, most
  of them link inputs into the router through hold buffers that the
  fast-corner repair put on shared input nets; hold -166.7 ps at FF on 301
  endpoints; port registers up to 130 ps from the mean (limit 50 ps) and
  255 clock pins over 60 ps of slew at TT; 764 pins over the slew limit on
  long-wire buffers. The committed flow groups the ungated registers ahead
  of the tree, clusters registers within 20 um, splits leaves over 30 ps of
  clock slew and keeps clock cells out of SLVT: at global route its port
  registers stand within 41.6 ps of the mean at SS, clock-pin slew is
  45.1 ps at TT and 2 pins exceed 320 ps, with setup at -205.4 ps at SS
  (scratch-top-clock-9, `runs/2026-12-22-top-clock-skew.rst`). Setup at the
  link inputs is the main open item: the input budgets count from a
  register about 900 ps into the tree, and the 5% derate on that latency
  and on the capture register's costs about 90 ps on every such path. The
  mean register latency was 923 ps with the new tree at back-top-cts-7 and
  883 ps at back-top-cts-8; global route reads setup at -182.4 ps at SS
  there (back-top-gr-10).
- Top IR: sign-off VDD 1.959% against 1.8% at the packed square; the own
  map reads 2.560% (VDD) and 2.938% (VSS) at 1.25x full load against
  2.25% (checks-ir-7). The slice's own map reads 0.861% at the pending
  register file against its 0.75% share (checks-ir-9 on final-slice-7), while its sign-off
  IR check passes.
- Own checks of the block: standard-cell power at idle and quarter load is
  15.7% and 43.1% of full load (limits 15% and 40%, checks-power-14), and
  the check also fails on the 31 unread AXI4-Lite inputs, which the SPEF
  does not annotate; flat timing misses in every mode, with figures that
  agree with sign-off (func setup -393.4 ps and FF hold -166.7 ps,
  checks-flat-3). These ran on final-slice-3 and final-top-1, both lost
  with the old machine, and have not run on final-top-2. On final-top-2
  clock gating, SLVT share and utilization pass (checks-clock-gating-4,
  checks-slvt-5, checks-utilization-5).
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
four-state reset check. Three targets run side by side. A run of the same command on a clean clone of f132791 with an empty HOME passed in 18 minutes 27 seconds on the replaced machine, beside the top's detailed route on fourteen threads (run ci-clean-13); the commit after it adds that row and this sentence.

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
