# Malachite-ROC

Malachite-ROC is the region ownership cache of one x16 CXL port in a server
root complex. It records which 4 KB regions of host memory the attached
accelerator owns, so a streaming DMA line into an owned region is granted
without a per-line home-agent lookup. The block holds eight hardened slices
(`roc_slice`) and a top level (`roc_top`) with the request router, answer
gather, home-agent port, AXI4-Lite registers, idle control, memory BIST and a
576-bit pass-through. It is built in ASAP7 at 1.0 GHz from SystemVerilog
through ORFS synthesis and the project's own OpenROAD stages.

**Status: neither level is signed off on the current RTL.** The presence
write queue now keeps a drained row as a clean copy, a lookup skips the
SRAM read of a row that the queue holds, and the victim search starts at
way (set mod 4), so a slice does one lookup per cycle for every stream of
the testbench, three, four and eight regions included (0.750, 0.667 and
0.571 before; `runs/2026-12-25-slice-lookup-rows.rst`). Streams into five or
more rows of one way still run slower (0.625 for five), and so can streams
that share the queue with rows of other ways; the slice datasheet, section
4.7, gives the figures.

Both levels were laid out again from synthesis by the committed flow. The
slice's sign-off ends in SIGNOFF OPEN with 26 checks passing: setup misses
by 10.3 ps at SS on `busy`'s OR tree from an input port, and six registers
behind one clock-tree buffer see 95.9 ps of clock slew at TT against 60 ps
(signoff-slice-19 on final-slice-15). The top, built with this slice's views, a grid with its M7 straps back at
2.0 um and rail stacks of one cut (`runs/2026-12-25-top-rail-stacks.rst`),
routes with no marker left. Its sign-off ends in SIGNOFF OPEN with 25
checks passing, routing, LVS, DRC and IR among them, which failed or were
open on final-top-7, and levels open since the slice's run is open; it
stays open on setup
(-114.4 ps at SS on 86 endpoints, slice outputs into the home-agent port's
gates 300 um away), FF hold (-6.2 ps on 3 scan paths), clocks (port
registers 53.6 ps from their mean, 120.6 ps of clock slew at TT behind a
landing gate) and slew (83 pins over 320 ps) (signoff-top-11 on final-top-8).
The first route read -34.8 ps at SS and the ECO stage's plan -6.0 ps; the
ECO stage's second route in full brought it back to -114.4 ps.

The last layouts that finished before this RTL change are final-slice-14 at
5745f9c (SIGNOFF PASS, signoff-slice-17) and final-top-7 at 17e3be3
(SIGNOFF FAIL, signoff-top-10), both of the RTL that carries the register
port's reset mend (532c166).

The top-level figures of the table below that name commits before 6bd9112
come from the layouts of the RTL before the repairs.

![roc_top routed in run final-top-8: eight slices in two rows (north row mirrored), router and gather in the west channel, the pass-through stages in the spine, home-agent port in the middle of the east edge; drawn by flow/images.tcl](runs/images/roc_top_routed.png)

## Targets and measured results

Each figure names the commit and the run (a row of `runs/runs.csv`, or of
`runs/signoff.csv` for a sign-off run) that produced it. Figures before
sign-off use the flow's own timing at the SS corner with 5% OCV, and the
power and IR figures of the project's own checks are estimates. Only a
`signoff` figure is a sign-off figure.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, sustained workload | at least 128 GB/s | 128.0 GB/s | a61076d, signoff-slice-10 |
| Owned-region hit latency | at most 9 cycles | 7 cycles | a61076d, signoff-slice-10 |
| Slice lookup rate | one lookup per cycle | 1.000 for every stream of the latency run at both levels: one region, two regions of one set, and two, three and four regions in one way of two, three and four sets, eight regions of eight sets 17 apart, and four rows of one way with commands answered retry (0.750, 0.667 and 0.571 for three, four and eight regions before the presence-queue repair); a stream into five or more rows of one way stays below (0.625 for five, 0.571 for eight, stimulus outside the testbench) | 1a968f8, ci-clean-30 (latency run; `runs/2026-12-25-slice-lookup-rows.rst`) |
| Every command and snoop answered (set livelock, snoop and replay deadlock) | answered | seven regions in one set: grants within 431 cycles, answers within 254; snoop waiting for a replay answered within 118 (never, before the repairs) | 47c586d, crossings and cases runs (`runs/2026-12-24-set-livelock.rst`) |
| Current RTL, slice sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass; setup -10.3 ps at SS (`cpl1_valid[0]` to `busy`), FF hold +7.3 ps, clock-pin slew 95.9 ps at TT on 6 pins, 0 routing markers, 22.42 mW at full load; the ECO stage's route read -13.5 ps and the setup swaps ahead of leakage recovery -10.2 ps (back-eco-26, final-slice-15) | 318a052, signoff-slice-19, final-slice-15 |
| Slice sign-off, RTL before the presence-queue repair | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the slice that the committed flow makes from its ECO stage; setup +4.5 ps at SS, FF hold +3.2 ps, 0 routing markers, 22.60 mW at full load (final-slice-13 before it: SIGNOFF PASS, +5.8 ps and +9.4 ps, signoff-slice-16) | 5745f9c, signoff-slice-17, final-slice-14 |
| Repaired RTL, top global route | no overflow, WNS at least 0 | 0 gcells; setup -31.3 ps at SS on 4 endpoints, TNS -44.3 ps (ha_rsp_valid into the gate _4230_); -131.0 ps on 5 before the tree stage's gate moves (back-top-gr-17) | 6d269f6, back-top-gr-18 |
| Slice sign-off | SIGNOFF PASS | every check passes on final-slice-9 and the verdict FAIL came from the stale pending slack row alone (signoff-slice-12); run again with the row narrowed to the top: SIGNOFF PASS, 27 checks pass | 682ffa1, signoff-slice-12; 4c7fb7d, signoff-slice-13 |
| Core clock 1.0 GHz, slice setup at SS | WNS at least 0 | +0.638 ps on final-slice-9 (+1.34 ps on final-slice-8; -0.36 ps on `busy` on final-slice-7) | 682ffa1, signoff-slice-12; 1d009ca, signoff-slice-11; a61076d, signoff-slice-10 |
| Slice hold at FF | WNS at least 0 | +4.758 ps on final-slice-9 with hold buffers at the swapped trees' inputs (-1.31 ps on final-slice-8, `harsp_valid` to `busy`) | 682ffa1, signoff-slice-12; 1d009ca, signoff-slice-11 |
| Slice detailed routing | no marker | 0 markers in 4,931 s on ten threads, and again in 3,705 s on fourteen after the setup repair | d7bcf63, back-route-12; f132791, back-eco-13 |
| Slice cells | planned 24,000, ceiling 48,000 | 23,974 at synthesis (23,968 counted by sign-off) | d7bcf63, flow-slice-11 |
| Slice outline at 53% | derived at RTL freeze | 112.320 x 139.320 um (15,648 um2) | 53631d3, flow-slice-8 |
| Slice power at full load, SS | reported by sign-off | 22.445 mW | 682ffa1, signoff-slice-12 |
| Core clock 1.0 GHz at SS, top, after placement | WNS at least 0 (at placement: -50 ps) | -5.6 ps | d7bcf63, flow-top-36 (8800f48, flow-top-33: -8.7 ps, hold +15.1 ps) |
| Top after its clock tree, committed flow | WNS at least 0; port registers within 50 ps of the mean; clock-pin slew at most 60 ps | mean latency 505.3 ps at SS; setup -89.0 ps after the tree and -58.8 ps after the core hold pass, FF hold +14.7 ps (core) and +16.0 ps (divided), 3,902 hold buffers; port-register spread and clock-pin slew are judged routed (signoff-top-11) | 85c2314, back-top-cts-20 |
| Top detailed routing | no marker | 0 markers after the ECO stage's route (nine passes); 3 after the first route, M6 shorts against the abstract at the east edges of u_slice3 and u_slice7, none at a strap's stacks (48 and 38 on final-top-7 with two-cut stacks at 4.7 um); sign-off's routing check passes | 85c2314, back-top-eco-5, back-top-route-11, signoff-top-11 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass, routing, LVS, DRC and IR among them; open on slack, clocks, electrical and levels, the last since the slice's own run is open (SIGNOFF FAIL with 21 passing on final-top-7, signoff-top-10) | 85c2314, signoff-top-11 |
| Core clock 1.0 GHz, top setup at SS | WNS at least 0 | -114.4 ps on 86 of 10,824 endpoints, 1.958 ns in all (u_slice4/hasrsp_valid into the outbound gate u_ha_port/_4233_); -34.8 ps after the first route, -6.0 ps in the ECO stage's plan; -118.5 ps on final-top-7 | 85c2314, signoff-top-11, back-top-route-11, back-top-eco-5; 17e3be3, signoff-top-10 |
| Top hold | WNS at least 0 | -6.2 ps at FF on 3 endpoints, scan paths inside u_regs' increment register (func, shift and bist); -7.5 ps on 4 on final-top-7 | 85c2314, signoff-top-11; 17e3be3, signoff-top-10 |
| Top DRC and LVS | no violation | DRC passes on the deck's 361 sampled windows (2 M4 spacing markers on final-top-7); LVS passes (3 shorts on final-top-7) | 85c2314, signoff-top-11 |
| Top clocks and slew | port registers within 50 ps of the mean (axil_clk 100 ps); clock-pin slew at most 60 ps; slew at most 320 ps | clk port registers up to 53.6 ps from the mean at SS (39 of 2,141 over; 56.5 ps and 65 on final-top-7); 22 clock pins at 120.6 ps at TT behind landing gate g_landing[5]; 83 pins over 320 ps at SS, worst u_regs/wire24350/A at 493.7 ps (53 on final-top-7) | 85c2314, signoff-top-11 |
| Flat timing of both levels | WNS at least 0 in every mode and corner | func setup -211.5 ps at SS, hold -69.6 ps at FF; bist setup -112.9 ps; shift passes | a61076d, checks-flat-4 |
| Scan chains shift | every chain | slice 1 of 1, top 10 of 10 (4,423 flops in the longest) | a61076d, checks-scan-8, checks-scan-9 |
| Top global route, committed flow | no overflow, WNS at least 0 | 0 gcells after three rounds of extra iterations, in which the router took the non-default rule off three clock trunk nets; setup -12.1 ps at SS, TNS -40.6 ps, SS hold -11.1 ps (2 gcells and -34.8 ps at back-top-gr-20) | 85c2314, back-top-gr-21 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 13,039 at synthesis; 35,190 routed with the hold buffers of its tree stage (34,037 at final-top-1) | 494a738, final-top-1; f132791, final-top-2, checks-slvt-5 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 528.480 x 330.060 um, 174,430 um2 (aspect 1.601), 12 um between slices | 53631d3, flow-slice-8 (`doc/plan.rst`, section 5.1) |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.1% of 39,651 flops flat (top 96.4%), root gate in all 8 slices | a61076d, checks-clock-gating-5 |
| SLVT share of cells | at most 35%, no SLVT flop or clock cell | 3.1% flat (8,517 of 271,270), no SLVT flop or clock cell | a61076d, checks-slvt-6 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | a61076d, checks-sram-3 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | slice 9.7% and 38.5% of 3.268 mW (pass); block (top and slices) 15.8% and 43.0% of 37.549 mW; the top's own cells 29.9% and 53.3% (final-slice-9, final-top-3) | 590ddeb, checks-power-19 |
| Static IR drop per rail | at most 3% (slice 0.75%, top 2.25%) | sign-off: slice passes on final-slice-15 (signoff-slice-19); top VDD 1.794% at a wire buffer 1.1 um from the west edge and VSS 1.561% at u_slice1 against 1.8% on final-top-8 (2.279% on VDD on final-top-7 with the straps at 4.7 um); own maps at 1.25x full load on final-slice-9 and final-top-3: block VDD 2.103% and VSS 2.341% (pass), slice VDD 0.861% (fail), top VDD 2.103% and VSS 2.341% (fail) | 85c2314, signoff-top-11; 17e3be3, signoff-top-10; 12f7b38, checks-ir-11 |

## What is closed and what is open

Closed:

- Specification, interface specification, protocol models and design review
  (`doc/`).
- Full RTL of both levels, `TRACKER_ENTRIES` at 40 (`runs/tracker_sizing.rst`),
  frozen at 53631d3. Two changes were made after it: the top's stretch of a
  one-cycle core reset (84b52b7), for the failing `make short-reset` check
  and finding DR-13 of the design review, and the clock gates with enables
  from input ports split into groups of at most 32 bits (a4071ab), for the
  setup misses on those enables (`runs/2026-12-23-top-gate-enables.rst`,
  proved equivalent by `make equiv-gates`). The six repairs of the status
  above followed (merged at ab2db89, cf7f8ec, 9676a96 and ffa6941).
- The self-checking testbench: twelve runs pass on the current RTL of both
  levels, coverage 99.9% of lines and 99.2% of branches, in CI
  (ci-clean-30). Mutants pass their bars (top 30 of 30 and 20 of 20, slice
  29 of 30 and 20 of 20 with survivor 13 argued equivalent but not proved;
  slice mutant 21 and top mutant 11, which survived the presence-queue
  repair at first, are caught by a stream with retries and by the crossings
  run; `make mutant13-proof` is undecided, checks-mutant13-1).
- The protocol models follow the presence-queue repair and pass at seven
  sizes, and all 16 planted faults are found, the new read-skip fault
  among them (`make model`, `doc/protocol.rst`).
- Constraints for both levels in func, shift and bist; early constraint runs
  pass on the placed slice and the synthesized top.
- The slice from a clean build to GDS and hand-off views, four times from
  committed files (`runs/2026-12-21-slice-freeze.rst`; flow-slice-10;
  within `make signoff` on an empty build folder, flow-slice-11 to
  final-slice-7; and flow-slice-14 to final-slice-15 of the current RTL),
  and its sign-off on the RTL before the presence-queue repair: SIGNOFF
  PASS on final-slice-13 (signoff-slice-16) and on final-slice-14, the
  slice that the committed flow then made from its ECO stage
  (signoff-slice-17).
- The top from the same build to GDS (final-top-2). Its whole sign-off run
  ran (signoff-top-3), and in it IR, gate simulation, structure,
  equivalence, parasitics, power, crossings, corners and the constraint
  checks pass.
- Scan: every chain shifts at both levels (slice 1 of 1, top 10 of 10;
  checks-scan-8 and checks-scan-9). Clock gating 97.1%, SLVT 3.1% with no
  SLVT flop or clock cell, SRAM enables, the four-state reset check,
  utilization and channels of 12.000 um pass (checks of the same make run).
- The top's pin access to the slices (`make check-slice-pin-access`,
  checks-pinaccess-2; `runs/2026-12-21-top-pin-access.rst`).
- `make signoff` runs to its end at both levels from committed files
  (`runs/2026-12-22-full-pass.rst`, `runs/2026-12-23-full-pass-signoff.rst`).

Open (the misses are rows of `signoff/pending`):

- Lookup rate beyond the testbench's streams: five rows of one way run at
  0.625 lookups per cycle and eight at 0.571, since each row that the queue
  does not hold costs a read and a drain of the way's single-port SRAM; a
  new row takes the lowest clean entry even when that row is still in use,
  so streams that share the queue with rows of other ways can run at 0.800
  to 0.857 (stimulus outside the testbench, slice datasheet section 4.7).
  No test covers these streams.
- Slice on the current RTL (signoff-slice-19, SIGNOFF OPEN): setup -10.3 ps
  at SS from `cpl1_valid[0]` through `busy`'s OR tree, every gate already
  SLVT, on a register of the ungated clock whose clock the ECO stage's plan
  cannot move; and 95.9 ps of clock slew at TT on six `snp_data` registers
  behind one tree buffer, which placement put in two groups 90 um apart
  (final-slice-14, from an earlier placement, passed both).

- Top on the current RTL (signoff-top-11 on final-top-8, SIGNOFF OPEN).
  Setup: -114.4 ps at SS on 86 of 10,824 endpoints, 1.958 ns in all, slice
  outputs (`u_slice4/hasrsp_valid`) through chains of wire buffers into the
  home-agent port's outbound gates, 300 um away. The first route read
  -34.8 ps and the ECO stage's plan -6.0 ps, but the stage routes the whole
  top again, and its second route brought the worst path back to -114.4 ps
  (one buffer of it drives 43.1 fF for 161 ps). Three attempts stand (the
  tree stage's gate moves, the clock plan, the ECO stage's plan and
  route); an incremental route of the plan's changes is the next idea, not
  tried.
- Top hold: -6.2 ps at FF on 3 scan paths inside the register port's
  `increment` register (signoff-top-11).
- Top clocks and slew: clk port registers up to 53.6 ps from their mean at
  SS (39 of 2,141 over 50 ps); on final-top-5 the pass-through and
  home-agent port registers stood about 50 ps under the router's entry
  groups, which the clock plan does not balance among the port registers
  (scratch-top-portregs-1). 22 clock pins at 120.6 ps of slew at TT behind
  landing gate `g_landing[5]`. 83 data pins over 320 ps at SS, worst in the
  register port's wires (493.7 ps), and pass-through first-stage inputs
  whose bits run down a column channel without rows (a prototype with rows
  there and a buffer in each run brought all under 320 ps at global route,
  scratch-top-slew-2; not in the flow).
- Top IR passes with little margin: VDD 1.794% against 1.8% by the west
  edge (signoff-top-11).
- Power ratios: the block idles at 15.8% and runs at quarter load at 43.0%
  of full load (limits 15% and 40%); the top's clock tree draws 2.574 mW of
  its 3.407 mW at idle (checks-power-19 on final-slice-9 and final-top-3).
- Own IR maps at 1.25x full load with bumps at 50 um: the block meets 3%
  (VDD 2.103%, VSS 2.341%), but the slice's VDD 0.861% misses its 0.75%
  share and the top's VSS 2.341% its 2.25% (checks-ir-11), while both
  sign-off IR checks pass.
- `scan_en` is timed in shift mode at both levels since f003381, and the
  routed databases of the repaired RTL pass their sign-off's constraint
  checks with it (signoff-slice-16, signoff-top-5).
- Mutant survivor 13 of the slice is argued equivalent without a proof.
  The formal check `make mutant13-proof` passes its base case of three
  cycles, and its induction fails on a state the design cannot reach
  (checks-mutant13-1, `runs/bench-mutants-survivors.rst` section 8.7).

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
four-state reset check. Three targets run side by side. A run of the same command on a clean clone of 85c2314 with an empty HOME, beside the top's tree stage and a slice sign-off run, passed in 10 minutes 23 seconds (run ci-clean-30).

Other targets:

| Target | What it does |
|---|---|
| `make roc_slice-place`, `make roc_top-place` | synthesis to detailed placement with timing per mode |
| `make flow-top` | the top with its pictures and congestion map |
| `make roc_slice-views` | the slice's clock tree, routing, GDS and hand-off views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and mode SDCs of both levels, the power reports and IR maps of `make checks`, and a manifest, in `build/handoff` (`doc/integration.rst`, section 11) |
| `make checks`, `make checks-fault` | the project's own checks and their bad inputs |
| `make model`, `make model-faults` | the Murphi protocol models (outside CI) |
| `make equiv-gates`, `make equiv-gates-fault` | formal equivalence of the units with grouped clock gates against their RTL at b083e4f, and its bad inputs (outside CI) |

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
