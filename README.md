# Malachite-ROC

Malachite-ROC is the region ownership cache of one x16 CXL port in a server
root complex. It records which 4 KB regions of host memory the attached
accelerator owns, so a streaming DMA line into an owned region is granted
without a per-line home-agent lookup. The block holds eight hardened slices
(`roc_slice`) and a top level (`roc_top`) with the request router, answer
gather, home-agent port, AXI4-Lite registers, idle control, memory BIST and a
576-bit pass-through. It is built in ASAP7 at 1.0 GHz from SystemVerilog
through ORFS synthesis and the project's own OpenROAD stages.

**Status: the slice is signed off on the current RTL; the top is not.**
Six repairs were made to the RTL and the constraints after the last layouts:
a way made owned by a granted acquire stays out of the victim choice until
its parked commands are answered (set livelock), the replay engine takes
ready lists in turn and leaves a list after a retried replay (snoop and
replay deadlock), the presence write queue's stall and drain let a slice
start one lookup per cycle for streams into one or two rows of a way, the
input queues' turn passes only when a queue is taken, the register port's
ready and valid registers are cleared while both resets hold the divider,
and `scan_en` is timed in shift mode against `scan_clk` at both levels. Each
repair has a testbench step that fails on the RTL before it and passes after
it (`runs/2026-12-24-set-livelock.rst`, `runs/2026-12-24-slice-lookup-rate.rst`,
`runs/2026-12-24-axil-reset.rst`, `runs/2026-12-24-scan-enable-timing.rst`).
One part stays a miss: a stream of new lines into three or more rows of one
way runs below one lookup per cycle (0.571 for eight rows,
`make lookup-rate-eight`).

The repaired RTL's slice, rebuilt by the committed flow from its ECO stage
with the revised setup plan (`runs/2026-12-24-setup-moves.rst`), ends its
sign-off in SIGNOFF PASS with 28 checks: setup +4.5 ps at SS and hold
+3.2 ps (final-slice-14, signoff-slice-17). The top was built again from
its floorplan with its M7 straps moved away from the link pins and with M3
and M5 held back in the column channels, and routed again after the ECO
stage's setup plan (`runs/2026-12-25-top-grid-and-channels.rst`): 53 pins
over the slew limit instead of 182, clk port registers 56.5 ps from their
mean instead of 85.7 ps, no router marker at the die's west edge, FF hold
-7.5 ps instead of -15.1 ps, but setup -118.5 ps at SS instead of -88.3 ps
and 48 router markers at one column of via stacks at the east end of the
spine (final-top-7). Its sign-off ends in SIGNOFF FAIL with 21 checks
passing (signoff-top-10). Three checks fail with no pending row: IR, VDD
2.279% against 1.8% by the west edge, where the moved straps left the
first VDD strap 10.2 um from the edge; DRC, 2 M4 spacing markers at the
router's markers at the east end of the spine; and levels, because the
slice's own sign-off run lay outside `build/signoff` (it has been copied
there since, not run again). Slack, clocks, electrical, routing and LVS
are open.
The top's stages up to its first route read final-slice-13's views and its
ECO stage and later final-slice-14's; the two abstracts are the same file.

The top-level figures of the table below that name commits before 6bd9112
come from the layouts of the RTL before the repairs.

![roc_top routed in run final-top-7: eight slices in two rows (north row mirrored), router and gather in the west channel, the pass-through stages in the spine, home-agent port in the middle of the east edge; drawn by flow/images.tcl](runs/images/roc_top_routed.png)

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
| Slice lookup rate | one lookup per cycle | 1.000 for one region, two regions in way 0 of two sets and two of one set (0.667 and 0.800 before the repair); 0.571 for eight regions in way 0 of eight sets (miss) | cf7f8ec, checks-lookup-rate-1 (`make lookup-rate-eight`, which runs all four streams) |
| Every command and snoop answered (set livelock, snoop and replay deadlock) | answered | seven regions in one set: grants within 431 cycles, answers within 254; snoop waiting for a replay answered within 118 (never, before the repairs) | 47c586d, crossings and cases runs (`runs/2026-12-24-set-livelock.rst`) |
| Repaired RTL, slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the slice that the committed flow makes from its ECO stage; setup +4.5 ps at SS, FF hold +3.2 ps, 0 routing markers, 22.60 mW at full load (final-slice-13 before it: SIGNOFF PASS, +5.8 ps and +9.4 ps, signoff-slice-16) | 5745f9c, signoff-slice-17, final-slice-14 |
| Repaired RTL, top global route | no overflow, WNS at least 0 | 0 gcells; setup -31.3 ps at SS on 4 endpoints, TNS -44.3 ps (ha_rsp_valid into the gate _4230_); -131.0 ps on 5 before the tree stage's gate moves (back-top-gr-17) | 6d269f6, back-top-gr-18 |
| Slice sign-off | SIGNOFF PASS | every check passes on final-slice-9 and the verdict FAIL came from the stale pending slack row alone (signoff-slice-12); run again with the row narrowed to the top: SIGNOFF PASS, 27 checks pass | 682ffa1, signoff-slice-12; 4c7fb7d, signoff-slice-13 |
| Core clock 1.0 GHz, slice setup at SS | WNS at least 0 | +0.638 ps on final-slice-9 (+1.34 ps on final-slice-8; -0.36 ps on `busy` on final-slice-7) | 682ffa1, signoff-slice-12; 1d009ca, signoff-slice-11; a61076d, signoff-slice-10 |
| Slice hold at FF | WNS at least 0 | +4.758 ps on final-slice-9 with hold buffers at the swapped trees' inputs (-1.31 ps on final-slice-8, `harsp_valid` to `busy`) | 682ffa1, signoff-slice-12; 1d009ca, signoff-slice-11 |
| Slice detailed routing | no marker | 0 markers in 4,931 s on ten threads, and again in 3,705 s on fourteen after the setup repair | d7bcf63, back-route-12; f132791, back-eco-13 |
| Slice cells | planned 24,000, ceiling 48,000 | 23,974 at synthesis (23,968 counted by sign-off) | d7bcf63, flow-slice-11 |
| Slice outline at 53% | derived at RTL freeze | 112.320 x 139.320 um (15,648 um2) | 53631d3, flow-slice-8 |
| Slice power at full load, SS | reported by sign-off | 22.445 mW | 682ffa1, signoff-slice-12 |
| Core clock 1.0 GHz at SS, top, after placement | WNS at least 0 (at placement: -50 ps) | -5.6 ps | d7bcf63, flow-top-36 (8800f48, flow-top-33: -8.7 ps, hold +15.1 ps) |
| Top after its clock tree, committed flow | WNS at least 0; port registers within 50 ps of the mean; clock-pin slew at most 60 ps | register latency at SS 471.6 to 626.5 ps, mean 514.1 ps; setup -202.6 ps at SS after the tree and -124.9 ps after the hold pass on derated wires, FF hold +13.2 ps (core) and +16.2 ps (divided), 3,309 hold buffers; port-register spread and clock-pin slew are judged routed (signoff-top-10) | f1a571b, back-top-cts-19 |
| Top detailed routing | no marker | 48 markers after the ECO stage's route, 47 at the via stacks of one VSS strap at the east end of the spine, none at the west edge (38 after the first route of the build; 36 on back-top-route-9 with the straps at 2.0 um, 31 of them at the west edge and in the home-agent fence); the same tree routed with that strap's stacks taken out there kept 3, none there | 17e3be3, back-top-eco-4; f1a571b, back-top-route-10, scratch-top-stacks-1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass: IR (VDD 2.279% by the west edge), DRC (2 M4 spacing markers at the east end of the spine) and levels (the slice's run lay outside build/signoff) fail with no pending row; open on slack, clocks, electrical, routing and LVS; grid, power, gate simulation, equivalence, crossings, parasitics and the constraint checks pass (signoff-top-9 on final-top-6 was stopped in its DRC check after finding the ECO stage's M8 wires and unjoined supply pins) | 17e3be3, signoff-top-10 |
| Core clock 1.0 GHz, top setup at SS | WNS at least 0 | -118.5 ps, 120 of 10,824 endpoints, 3.289 ns in all (u_slice4/hareq_valid into a home-agent landing gate); the ECO stage's plan took the routed -132.6 ps to a planned -89.3 ps; -88.3 ps on final-top-5, -84.0 ps on final-top-4 | 17e3be3, signoff-top-10; f56a21a, signoff-top-7; 6d269f6, signoff-top-5 |
| Top hold | WNS at least 0 | func -7.5 ps at FF on 4 endpoints (ha_snp_data[23] into a snoop entry); -15.1 ps on 5 on final-top-5 | 17e3be3, signoff-top-10; f56a21a, signoff-top-7 |
| Top DRC and LVS | no violation | DRC: 2 of M4.S.2 at (512.02, 171.37) um on the deck's 361 sampled windows (passed on final-top-5, signoff-top-8); LVS: 3 shorts at the router's markers at the east end of the spine (2 on final-top-5) | 17e3be3, signoff-top-10 |
| Top clocks and slew | port registers within 50 ps of the mean (axil_clk 100 ps); clock-pin slew at most 60 ps; slew at most 320 ps | clk port registers up to 56.5 ps at SS (65 of 2,141 over; 85.7 ps with 135 over on final-top-5); axil_clk passes; 29 clock pins at 102.1 ps at TT behind a home-agent landing gate; 53 pins over 320 ps at SS, worst 560 ps (182, worst 740 ps, on final-top-5) | 17e3be3, signoff-top-10; f56a21a, signoff-top-7 |
| Flat timing of both levels | WNS at least 0 in every mode and corner | func setup -211.5 ps at SS, hold -69.6 ps at FF; bist setup -112.9 ps; shift passes | a61076d, checks-flat-4 |
| Scan chains shift | every chain | slice 1 of 1, top 10 of 10 (4,423 flops in the longest) | a61076d, checks-scan-8, checks-scan-9 |
| Top global route, committed flow | no overflow, WNS at least 0 | 2 gcells (one on M2, one on M6); setup -34.8 ps at SS, TNS -0.368 ns, SS hold +6.6 ps, with M3 and M5 held back in the column channels (0 gcells and -26.6 ps at back-top-gr-19 before them) | f1a571b, back-top-gr-20; 957e222, back-top-gr-19 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 13,039 at synthesis; 35,190 routed with the hold buffers of its tree stage (34,037 at final-top-1) | 494a738, final-top-1; f132791, final-top-2, checks-slvt-5 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 528.480 x 330.060 um, 174,430 um2 (aspect 1.601), 12 um between slices | 53631d3, flow-slice-8 (`doc/plan.rst`, section 5.1) |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.1% of 39,651 flops flat (top 96.4%), root gate in all 8 slices | a61076d, checks-clock-gating-5 |
| SLVT share of cells | at most 35%, no SLVT flop or clock cell | 3.1% flat (8,517 of 271,270), no SLVT flop or clock cell | a61076d, checks-slvt-6 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | a61076d, checks-sram-3 |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | slice 9.7% and 38.5% of 3.268 mW (pass); block (top and slices) 15.8% and 43.0% of 37.549 mW; the top's own cells 29.9% and 53.3% (final-slice-9, final-top-3) | 590ddeb, checks-power-19 |
| Static IR drop per rail | at most 3% (slice 0.75%, top 2.25%) | sign-off: slice passes (0.421%); top VDD 2.279% on final-top-7 fails against 1.8% with the straps moved (1.695% and VSS 1.572% on final-top-5, signoff-top-8); own maps at 1.25x full load on final-slice-9 and final-top-3: block VDD 2.103% and VSS 2.341% (pass), slice VDD 0.861% (fail), top VDD 2.103% and VSS 2.341% (fail); slice rebuilt with denser register-file straps, not taken into the flow: VDD 0.780% | a61076d, signoff-slice-10; 2c72814, signoff-top-8; 17e3be3, signoff-top-10; 12f7b38, checks-ir-11; 0c47c52, checks-ir-12 |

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
- The self-checking testbench: twelve runs pass on the repaired RTL of both
  levels, coverage 99.9% of lines and 99.0% of branches, in CI (ci-clean-24).
  Mutants pass their bars (top 30 of 30 and 20 of 20, slice 29 of 30 and
  20 of 20 with survivor 13 argued equivalent but not proved, runs
  bench-mut-top-9 and bench-mut-slice-10; the two mutants that survived in
  the repairs' new logic, top 30 and slice 3, are caught by steps added for
  them; `make mutant13-proof` is undecided, checks-mutant13-1).
- Constraints for both levels in func, shift and bist; early constraint runs
  pass on the placed slice and the synthesized top.
- The slice from a clean build to GDS and hand-off views, three times from
  committed files (`runs/2026-12-21-slice-freeze.rst`; flow-slice-10 and,
  within `make signoff` on an empty build folder, flow-slice-11 to
  final-slice-7), and its sign-off on the repaired RTL: SIGNOFF PASS on
  final-slice-13, built from synthesis with the repairs and routed again
  from the ECO stage's revised plan (signoff-slice-16), and again on
  final-slice-14, the slice that the committed flow makes from its ECO
  stage since the plan finds gates under generate blocks
  (signoff-slice-17; before the repairs
  on final-slice-9, signoff-slice-13).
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

- The repaired RTL's top is routed to GDS (final-top-7) and its sign-off
  ends in SIGNOFF FAIL on IR, DRC and levels, which had no pending row,
  and is open on slack, clocks, electrical, routing and LVS
  (signoff-top-10). Rows for IR and DRC were added after the run; the
  slice's run was copied under `build/signoff` for levels. The rows below
  name each.
- Lookup rate: a stream of new lines into eight regions in way 0 of eight
  sets runs at 0.571 lookups per cycle, and one into three such regions,
  tried outside the bench, at 0.752. Each new line reads and writes its row
  of the way's single-port presence SRAM, so the rate falls once a stream's
  rows in one way outnumber what the four-entry presence write queue keeps
  (`make lookup-rate-eight` fails, outside CI).

- Top setup: -118.5 ps at SS on 120 of 10,824 endpoints, 3.289 ns in all
  (signoff-top-10). The worst are slice outputs (`u_slice4/hareq_valid`,
  `u_slice5/hasrsp_valid`) into landing gates fenced at the home-agent
  port, about 300 um away. Three attempts stand: the tree stage's gate
  moves, the clock plan, and the ECO stage's setup plan with a new route,
  which moves a gate's clock by two buffers at most (routed -132.6 ps,
  planned -89.3 ps, routed again -118.5 ps, back-top-route-10 and
  back-top-eco-4). Best sign-off figure -84.0 ps (final-top-4,
  signoff-top-5). Flat timing was not run on this build (last: -211.5 ps,
  checks-flat-4 on final-top-2).
- Top hold: -7.5 ps at FF on 4 endpoints, `ha_snp_data[23]` into a snoop
  entry (signoff-top-10).
- Top IR: VDD 2.279% against sign-off's 1.8% at a clock buffer 1.1 um from
  the west edge; with the straps at 4.7 um the first VDD strap stands
  10.2 um from that edge (7.5 um before; 1.695% at u_slice4 on final-top-5,
  signoff-top-8).
- Top clocks and slew: clk port registers up to 56.5 ps from their mean at
  SS (65 of 2,141 over 50 ps); on final-top-5 the pass-through and
  home-agent port registers stood about 50 ps under the router's entry
  groups, which the clock plan does not balance among the port registers
  (scratch-top-portregs-1). 29 clock pins at 102.1 ps of slew at TT behind
  a home-agent landing gate. 53 data pins over 320 ps at SS, among them
  pass-through first-stage inputs whose bits run down a column channel,
  which has no rows for a buffer (a prototype with rows there and a buffer
  in each run brought all under 320 ps at global route, scratch-top-slew-2;
  not in the flow).
- Top routing and LVS: 48 router markers, 47 at the via stacks of the VSS
  strap at x 512.5 um where the home-agent port's buses turn into the
  spine; 3 LVS shorts there (back-top-eco-4, signoff-top-10). The same tree
  routed with that strap's stacks taken out there kept none there
  (scratch-top-stacks-1); the flow does not yet take them out. The deck
  finds 2 M4 spacing markers there (signoff-top-10).
- In this build folder the top's stages from floorplan to detailed
  placement were run again by a make started by hand for the picture,
  stopped after it had also run the slice's stages from scan insertion to
  global route; the slice's databases were put back from its own build
  folder, and the top's tree and later stages are those of the build
  (flow-top-43 to final-top-7). The ECO stage's commands were run by hand
  as make writes them, and the stages' dates were set by hand; a clean
  `make` rebuilds everything from committed files.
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
four-state reset check. Three targets run side by side. A run of the same command on a clean clone of 2c72814 with an empty HOME, beside a sign-off run, passed in 10 minutes 56 seconds (run ci-clean-26).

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
