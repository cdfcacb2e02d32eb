# Malachite-ROC

Malachite-ROC is the region ownership cache of one x16 CXL port in a server
root complex. It records which 4 KB regions of host memory the attached
accelerator owns, so a streaming DMA line into an owned region is granted
without a per-line home-agent lookup. The block holds eight hardened slices
(`roc_slice`) and a top level (`roc_top`) with the request router, answer
gather, home-agent port, AXI4-Lite registers, idle control, memory BIST and a
576-bit pass-through. It is built in ASAP7 at 1.0 GHz from SystemVerilog
through ORFS synthesis and the project's own OpenROAD stages.

**Status: not signed off.** The design is at full size (eight slices, 48
SRAM macros). The slice was rebuilt from the current RTL with a buffer at
every port and denser straps over the pending register file, and routed
without a marker. A whole sign-off run on that routed slice, finished in a
scratch folder without its repair stage, misses only slack (-17.6 ps setup
at SS, -3.2 ps hold at FF), one unbuffered port (`scan_out`) and its record;
IR, DRC, LVS, antenna and every other check pass (`runs/signoff-slice-
scratch.rst`). The repair stage on the routed database was still running
when this was written, so the build has no final slice database yet. The top
is placed and globally routed with 105 gcells of overflow on a floorplan
with wider edge channels, and its first clock tree showed a hold problem in
the AXI clock domain, so the top has no routed database, GDS or sign-off run
yet. The slice's unit clock gates were taken out again because their enables
could not meet timing after the clock tree (`runs/cts-slice-unit-
gates.rst`).

![roc_top placed in run flow-top-24: eight slices in two rows (north row mirrored), router and gather fenced in the west channel, the snoop merge's queue and the pass-through stages in the spine, home-agent port in the middle of the east edge, registers in the north channel](runs/images/roc_top_placed.png)

## Targets and measured results

Each figure names the commit and the run (a row of `runs/runs.csv`) that
produced it. Figures before sign-off use the flow's own timing at the SS
corner with 5% OCV, and power and IR figures of the project's own checks are
estimates. Only a `signoff` figure is a sign-off figure.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, sustained workload | at least 128 GB/s | 128.0 GB/s | 25f45ab, bench-top-7 |
| Owned-region hit latency | at most 9 cycles | 7 cycles | 25f45ab, bench-top-7 |
| Core clock 1.0 GHz at SS, slice | WNS at least 0 | -17.6 ps setup at SS, -3.2 ps hold at FF, routed, before repair | 8ad5ee0, signoff-scratch-2 |
| Slice detailed routing | no marker | 0 markers in 6,749 s on eight threads | 666ace4, back-route-8 |
| Slice sign-off, routed slice without repair (scratch) | SIGNOFF PASS | FAIL: slack, `scan_out` unbuffered, record; IR, DRC, LVS, antenna and the rest pass | 8ad5ee0, signoff-scratch-2 |
| Slice cells | planned 24,000, ceiling 48,000 | 23,897 at synthesis, 27,465 placed after routing | 8ad5ee0, signoff-scratch-2 |
| Slice utilization | 53% | 52.5% at sizing, 56.3% routed, outline 111.888 x 138.780 um | d3eac8b, flow-slice-5; signoff-scratch-2 |
| Core clock 1.0 GHz at SS, top, after placement | WNS at least 0 (at placement: -50 ps) | -7.3 ps func and bist on the floorplan of d23f203; -9.9 ps on the merged RTL and the wider die | ed278cc, flow-top-17; 492e976, flow-top-26 |
| Top global route | no overflow | 105 gcells (M2 68, M6 16, M4 15), from 29,721 on the first floorplan | 492e976, flow-top-26 |
| Top cells of its own | planned 14,000, ceiling 28,000 | 27,406 after placement repair | 492e976, flow-top-26 |
| Flops behind a clock gate other than a root gate | at least 90%, root gate per slice | 97.2% flat, root gate in all 8 slices | ccf6a20, checks-clock-gating-2 |
| SLVT share of cells | at most 35%, no SLVT flop | 6.4% of the routed slice, 6.5% flat with the placed top | ccf6a20, checks-slvt-1 |
| SRAM enables | none in idle cycles, at most one presence read per lookup | 0 in idle cycles, at most 1 | 12b4b2a, `make sram-enables` |
| Idle and quarter-load standard-cell power | at most 15% and 40% of full load | rebuilt routed slice 11.3% and 39.4%; block 12.4% and 41.1% with the synthesized top and an earlier routed slice | 8ad5ee0, checks-power-11; ccf6a20, checks-power-10 |
| Static IR drop per rail at 1.25x full load | at most 3% (slice 0.75%, top 2.25%) | slice 0.45% (sign-off, at full load); the top is not routed | 8ad5ee0, signoff-scratch-2 |
| Die outline | aspect 1.6, channels between slices at most 12 um | 526.752 x 328.980 um (aspect 1.601), 12 um between slices | 89d6c6e, flow-top-22 |

## What is closed and what is open

Closed:

- Specification, interface specification, protocol models and design review
  (`doc/`).
- Full RTL of both levels, `TRACKER_ENTRIES` at 40 (`runs/tracker_sizing.rst`),
  with fine-grained clock gates behind a root gate in every slice, reset copies
  beside each destination of the core reset, and a row-chained snoop merge.
- The self-checking testbench: twelve runs pass on the RTL of both levels.
  Mutants pass their bars (slice 30 of 30 and 19 of 20 at 25f45ab, run
  bench-mut-slice-4), with the survivors listed in
  `runs/bench-mutants-survivors.rst`.
- Constraints for both levels in func, shift and bist; early constraint runs
  pass on the placed slice and the synthesized top.
- Scan: chains stitched by location in both levels; the scan shift
  simulation passes on a routed slice (checks-scan-3).
- Slice back end to a routed database without a marker, and a whole sign-off run on it that passes every check except slack, one port buffer and the record (`runs/signoff-slice-scratch.rst`).
- The project's own checks run on the final routed databases and each was
  seen to fail on a bad input (`doc/checks.rst`, `runs/checks-routed-slice.rst`).

Open (the misses among these are rows of `signoff/pending`):

- Slice: the repair stage on the routed database (back-route-8) rerouted its
  1,138 nets down to 1,175 violations and then made no progress for 60
  passes, so it was stopped (back-eco-3). Closing the last 18 ps of setup and
  3 ps of hold needs a repair that the router can finish, before recovery,
  finish, views and the sign-off run with `--record`. The scan
  stitch now buffers `scan_out` (2ea3433), which the routed slice predates.
- Top: the first clock tree, built on the routed slice views of an earlier
  build, left the AXI read-data outputs 1.4 ns short of hold (run
  flow-top-25). The top needs that clock domain's tree and constraints
  mended, then routing, GDS and its sign-off run.
- Top placement timing on the merged RTL and the wider die reads -9.9 ps (flow-top-26, limit -50 ps at this
  stage): `scan_in[7]` across the die to `u_slice7`, and the home-agent port's
  `harsp_valid[4]` to `u_slice4`. Global route overflows by 105 gcells.
- A second memory BIST run without a core reset does not test the SRAMs when
  idle gating is on: each slice's root gate closes once `bist_en` falls
  (`make bist-rerun`, checks-bist-rerun-1). It needs an RTL change in the
  slice.
- Mutant survivors: slice 13 and 25 have no killing test yet; slice 96 and
  top 4 are argued equivalent without a formal proof.
- Flat timing with parasitics, scan shift, utilization and power of the whole
  block wait for the top's final database.
- RTL freeze is not declared: the slice's BIST fix and the top's clock-tree
  work may still change the RTL. The outline is derived in `doc/plan.rst`
  from the current slice, but not yet fixed in the flow's settings.

## Using the repository

The project needs these tools on the machine: the sign-off command
`signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with
docutils. The protocol models need the Debian package `rumur`, which CI does
not use.

The test command, which CI runs through `.ci/run`:

    make -j3 ci THREADS=4

It runs the testbench with coverage and the mutants of both levels through
`signoff`, the slice flow through global placement with its placement, floorplan and scan
checks, the early constraint runs of both levels, and the four-state reset
check. Three targets run side by side. A run of the same targets from a clean clone at
ad2eb1d, three side by side with two threads each, took 22 minutes (1,309 s)
while the slice's repair stage ran on eight threads.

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
