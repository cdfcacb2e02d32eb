.. ==========================================================================
.. checks.rst : design checks beside the sign-off command
.. ==========================================================================

===========================
Malachite-ROC design checks
===========================

1. Design
=========

Nine short scripts hold the design to the targets of the Malachite-ROC
specification that the sign-off command does not measure. Each reads a
database, a netlist or a trace that the flow or the testbench has written,
prints one ``PASS`` or ``FAIL`` line with its figure and its limit, and
fails when it cannot run. The checks of the implementation read what
``flow/finish.tcl`` writes for each level (``final.odb``, ``final.v`` and
``final.spef``), which is the routed design after its clock tree, timing
repair and leakage recovery. None of them falls back to an earlier stage, so
a check fails until the levels it reads are finished. A missing file, a crash, a
time-out or a report without its ``PASS`` line counts as a failure. Every
check has a bad input under ``tests/cases`` or built from the design, and a
make target that passes only when the check rejects that input for the
expected reason.

The checks are listed below with their make targets. The targets live in
``checks.mk``, and ``make checks`` and ``make checks-fault`` run all of them.

================== ======================= ========================================= ====================
Check              Target                  Reads                                     Limit
================== ======================= ========================================= ====================
Reset unknowns     ``reset-xcheck``        ``roc_top`` RTL, four-state (Icarus)      no unknown output
Clock gating       ``clock-gating``        slice and top final netlists              at least 90% gated
Threshold voltage  ``slvt-share``          slice and top final databases             at most 35% SLVT
SRAM enables       ``sram-enables``        traces of the workload, quarter and idle  none in idle cycles
                                           runs
Scan shift         ``scan-shift``          final databases, written as Verilog       no wrong bit
Utilization        ``utilization``         slice floorplan, final databases          53% and 12 um
Power ratios       ``power-ratios``        final netlists and SPEF, slice views,     idle 15%, quarter
                                           traced netlist runs of the three loads    40% of full load
IR maps            ``ir-maps``             final databases and SPEF, the full-load   slice 0.75%, top
                                           trace, SRAM enable duties                 2.25% per rail
Flat timing        ``flat-timing``         final netlists and SPEF of both levels    no negative slack
Slice pin access   check-slice-pin-        the slice's hand-off abstract, placed     an access point for
                   access                  eight times as in the top                 every signal pin
================== ======================= ========================================= ====================

The kit's Verilog models are prepared for simulation by
``scripts/kit_models.tcl``. Their specify blocks are removed, because Icarus
cannot parse them, and the ``delayed_*`` nets of the sequential cells are
tied to their pins, because only ``$setuphold`` drives them. The kit's SRAM
models OR the write data into the old word, which leaves a word unknown
after it is written from power-up, so their writes are made plain writes.

The netlist runs for power are built with Verilator, whose results with the
kit's flop primitives are wrong (section 2.5). For them
``scripts/liberty_models.tcl`` has Yosys write a model of every cell from the
functions of the SS Liberty files of the three Vts. Clock gates have no
function there, so their models come from ``scripts/kit_models.tcl``.

2. Checks
=========

2.1 Reset unknowns
------------------

``scripts/reset_xcheck.sv`` is a bench of its own around ``roc_top``, built
with the kit's clock-gate model, the kit's SRAM models and the project's
register file model. It starts with both resets asserted and every other
input known, and runs four phases: power-up, the core reset alone, the AXI
reset alone, and both resets released in the same instant. After each core
reset the link layer lowers and raises ``lnk_flush_done``, and a command
waits on request port 0 for the first cycle of ``lnk_active``. Its acquire
is granted, so the command is answered through the tag and presence SRAMs.

From five cycles after power-up on, every control output must be known at
every falling clock edge: the readies, valids, credits, ``lnk_active``,
``ha_active``, ``bist_done``, ``bist_fail`` and ``axil_clk_out``. This
includes the readies and valids of the register port, which are watched
while both resets still hold ``axil_clk``. The forwarded clock is also
sampled just after each rising edge, because a gated clock reads low at the
falling edge even when its enable is unknown. The other AXI4-Lite outputs
must be known from twelve cycles after the release of the AXI reset at
power-up, and in every later phase. The bench also checks the items below.

* ``axil_clk_out`` makes no edge while both resets are applied.
* The AXI domain sees at least four ``axil_clk`` edges in reset after its
  synchronized reset ends, whatever the divider did before.
* ``s_axil_arready`` rises within eight ``axil_clk`` edges of the release,
  for a read offered from the first edge.
* ``IDLE_EN`` reads its reset value after each AXI reset, and ``STATUS``
  reads zero during the core reset.
* ``lnk_active`` rises after each core reset, and every tag set and presence
  row of every slice is known once it has.

``make reset-xcheck-netlist`` runs the same bench on the synthesized netlists
with the kit's cell models. It is not part of ``make checks``.

2.2 Clock gating
----------------

``scripts/clock_gating.tcl`` links the slice netlist into the top netlist,
so all eight slices are counted, and follows the clock pin of every flop
up through buffers and inverters to the first clock gate or port. A flop
counts as gated when that gate is neither its slice's root gate
(``u_root_gate/u_icg``, from the slice's flow settings) nor a gate of the
AXI clock divider, whose gates make ``axil_clk`` and so are clock sources. The
limit applies to the flat count, and each level is reported beside it.

Every slice must have its root gate, fed from the ``clk`` port through
buffers only, and every other gate of the slice must sit behind it. A
latch, or a cell of no known kind on a clock pin, fails the check.

The final netlists are flat, with the hierarchy kept in escaped names
(``\u_root_gate/u_icg``). Linked into the top, such a name keeps its
escaped separator (``u_slice0/u_root_gate\/u_icg``), so the check removes
the escape before it compares names with the root gate's.

2.3 Threshold voltage
---------------------

``scripts/slvt_share.tcl`` counts the standard cells of the slice and top
final databases by their threshold suffix. Taps, fillers and decaps are left
out, and so are macros and the slice instances at the top. The flat count is
eight slices and the top. The check also counts SLVT flops, and SLVT cells
on clock paths (buffers, inverters and gates, found from every clock pin),
and both counts must be zero.

2.4 SRAM enables
----------------

The testbench is built with Verilator by ``make sram-enables``, together
with ``scripts/sram_trace.sv``. That file binds a probe into every slice and
writes a VCD trace of the probes alone, when the run is given
``+sram_trace=FILE``. The probe reads the SRAM pins at each macro (``ce_in``
and ``we_in``, ``ren_in`` and ``wen_in``), the slice's clocks, reset and
``bist_en``, its ``unit_busy`` and the first stage of its lookup pipeline.
The workload, quarter and idle runs are traced, and
``scripts/sram_enables.tcl`` judges every rising edge of each slice's
``clk`` on the values of the step before it. The terms are defined below.

============== ================================================================
Term           Definition
============== ================================================================
idle cycle     a cycle of a slice whose ending ``clk`` edge finds the core out
               of reset, ``bist_en`` low and ``unit_busy`` low, so no unit of
               the slice has a command, a replay, a recall step or a queued
               write to work on
lookup         a cycle in which the first stage of the lookup pipeline
               (``u_lookup.s1_valid``) holds a command or a replay, and whose
               ending edge clocks the presence SRAM of the hit way
recall read    a cycle in which that stage holds a recall step that copies a
               presence row
access         an edge at which the slice's gated clock rises with an enable
               high, counted once per read and once per write port
============== ================================================================

The check fails for any SRAM enable in an idle cycle, for more than one
presence read at one edge, and for a presence read at an edge with no
lookup or recall read in the first stage. The idle run must have no access
at all in its measurement window. A run that does not end with
``BENCH PASS`` fails the check, because its activity cannot be trusted.

The enable duty of an SRAM is its accesses in the run's measurement window
per cycle and instance. The IR analysis scales the specification's 8 mW per
``fakeram_256x128``, 5 mW per ``fakeram_256x64`` and 4 mW per
``fakeregfile_64x64`` by it, and the check prints the scaled power per slice
and for the block.

2.5 Scan shift
--------------

The chains are stitched by ``flow/scan_stitch.tcl``. The RTL ties each
``scan_out`` port low, through a tie cell and a port buffer. The stitch
removes those cells, and the port's own net takes over the net of the
chain's last flop, so the written netlist has one net of the port's name with
one driver. Synchronizer flops are never swapped to scan flops, so no chain
starts or ends on a first stage. A scan flop inside a synchronizer stops the
stage.

``scripts/scan_chains.tcl`` reads the final database of a level, because
the clock tree, hold repair and leakage recovery add and swap cells after
the stitch. It follows each chain from its ``scan_in`` port through the SI
pins to a ``scan_out`` port, and writes the netlist with ``write_verilog``
and a table of the chains. The netlist leaves out taps, fillers and end
caps, as the flow's own final netlist does, because the kit has simulation
models for the RVT ones alone. Each
ASAP7 SDFH inverts, as do inverters on the path, so the table gives the
inversion of each chain as a whole. A chain that forks, loops or ends
nowhere fails, and so does a scan flop on no chain, or a net left under a
port's name beside the port's own net. At the top, a chain that enters a
slice takes the slice's own chain from the slice's table.

``scripts/scan_shift.sv`` then runs in Icarus with the kit's cell models.
With ``test_mode`` and ``scan_en`` high it shifts a pseudo-random pattern
into every chain at 100 MHz for the longest chain plus 64 cycles, and
compares each chain's output with the pattern delayed by the chain's length
and inverted as the table says. Functional inputs float, because every flop
selects SI and every clock gate is held open. Verilator was tried, but with
the kit's flop primitives it gave every bit inverted where Icarus matched
the pattern, so Icarus is used.

2.6 Utilization
---------------

``scripts/utilization.tcl`` counts slice utilization as the specification
sizes it: cells, taps and macros over the slice outline, with flops at the
size of their scan twin. The figure at the floorplan must be 53% within one
point, which the rounding of the outline to a row pair (0.54 um) and to
eight sites (0.432 um) leaves room for. The sizing figure is taken from the
floorplan database, because the clock tree and the repairs add cells later.
The figure of the final database is reported beside it, and its outline
must be that of the floorplan. At the top, on its final database, every
channel between two slices, in a row or between the rows, must be at most
12 um wide, and the edge channels and the share of the channel area that
the top's own cells fill are reported.

2.7 Power at three loads
------------------------

Activity comes from the testbench run on the netlist, not from the RTL,
because the names of the combinational nets and of the gated clocks exist
only in the netlist. ``scripts/power_runs.tcl`` builds the top's testbench
with Verilator, with the level's netlist in place of its RTL, the Liberty
cell models and ``scripts/power_trace.sv``. The workload, quarter and idle
runs are made with ``+verilator+seed+1``, as in the SRAM check, and only the
level under measurement is traced (``roc_tb.dut.u_slice0`` for the slice,
the top without its slices for the top, whose slices then run as RTL). The
bench prints its measurement window only at the end, so each trace starts at
the window of the same run on the RTL, from the SRAM check's logs, and
``scripts/power_ratios.tcl`` cuts it at the window's end, since Verilator
ignores ``$dumpoff``. The netlist run must print the same window. The
bench drives random words on ``pt_in_data`` while ``pt_in_valid`` is low, so
the probe holds both low, which leaves the pass-through bus idle as the
target requires.

``scripts/power_ratios.tcl`` runs in OpenROAD at SS with the SDC of mode
``func``, reads the netlists and the SPEF, annotates the activity of each
window with ``read_vcd`` and sums the power of every standard cell of the
level. SRAM macros, and at the top the slices, are left out. Idle must be at
most 15% of full load and quarter load at most 40%. At the top the block is
judged as well, as the top's own cells plus eight slices at the power that
the slice's check measured, so the slice's check runs first. A run that
does not end with ``BENCH PASS`` fails the check unless its first error
comes after the window's end, in which case the error is printed with the
figures.

The netlists are linked flat, as the flow links them, because the top's
constraints find the divider's gate by a pattern on its flat name. In a
hierarchical link of the synthesized top that gate is named ``u_icg``
inside the divider, the pattern matches nothing and ``axil_clk`` is never
created. At the top the slices are linked as their routed views
(``roc_slice.lef`` and ``roc_slice_ss.lib``), as in the top's own database,
whose SPEF ends at the slice pins.

After the SPEF is read, every driver of a net must be annotated, so a SPEF
of another netlist cannot leave nets on pin loads unnoticed. The dummy loads
of the clock tree drive no net and are not counted, and neither are input
ports that nothing reads (the AXI4-Lite bits that the interface
specification leaves unused), which have no wire in the layout. Their
number and first names are printed. For each load the check
also prints the power of the whole netlist by group (sequential,
combinational, clock and macro) for the diagnosis. The macro group rests on
the kit's SRAM views, which are typical only, and is not judged.

The check also writes the hand-off power reports (``reports/LEVEL_LOAD.rpt``
in its folder, with ``LOAD`` one of ``full``, ``quarter`` and ``idle``), one
for the slice, one for the top's own cells and one for the block at each
load. A report gives the standard-cell power by class and by unit. A cell
counts as clock tree when every output is on a clock network, as a register
when it is a flop, and as logic otherwise, and leakage is given apart, so the
classes match the groups of ``report_power``. The unit is the first level of
the cell's name, and cells without one, the level's own and the buffers that
the flow added, are counted as ``(own)``. Each report adds the SRAMs at the
specification's power at one access per cycle, scaled by their enable duty in
the same run (section 2.4). The block's report counts eight slices at the
power of ``u_slice0``.

The routed netlist and its SPEF are the default inputs. A run on an earlier
netlist is made by setting ``POWER_SLICE_NETLIST`` and an empty
``POWER_SLICE_SPEF``. Its figures then rest on pin loads alone and are
labelled so. At the top, ``POWER_SLICE_VIEWS`` names the folder of the
slice's views. ``make power-ratios`` builds the netlist bench of each level
afresh, which takes about 16 minutes for the slice on two cores.

2.8 IR maps
-----------

``scripts/ir_maps.tcl`` solves the static drop of VDD and VSS of one level
with ``analyze_power_grid``. The standard cells take the full-load activity
that the power check traced. Each SRAM draws the specification's power at
one access per cycle (8 mW per ``fakeram_256x128``, 5 mW per
``fakeram_256x64``, 4 mW per ``fakeregfile_64x64``), scaled by its enable
duty in the workload window from the SRAM check. At the top, each slice draws
its own standard-cell power, from the slice's power check, plus its SRAMs.
The grid is linear, so the drop at 1.25 times full load is 1.25 times the
drop that is solved at full load, and the map shows the latter.

The sources are chosen to match the split of the 3% between the levels. The
top is fed from bumps on its top metal, each rail on its own 50 um grid
with the grids half a pitch apart, as 20 um squares. A slice is fed where
the top's M7 straps cross its M6 supply straps, at the top's M7 pitch and
offset from the slice's west edge, because that is where the top's drop ends.
The platform gives M8 and M9 no resistance, which stops the solver, so both
get 0.01 per um, of the order of M7's. A grid with shapes that no source
reaches fails.

The limits are those of the plan, at 1.25 times full load: 0.75% of 0.63 V
(4.73 mV) in the slice and 2.25% (14.18 mV) at the top. The block is held to
the specification's 3% per rail. A cell of a slice sees the top's drop at the
slice's supply terminal plus the slice's own drop, so the block's figure on a
rail is the larger of the top's own worst drop and, over the eight slices,
the top's drop at the slice's terminal plus the slice's worst drop. The top's
run reads the slice's result for it, so ``ir-maps-slice`` runs first. The worst terminal
of a macro and of a standard cell are printed with their places, because a
macro fed through a weak connection can set the worst drop alone. A map of
each rail (``LEVEL_ir_NET.png``, the drop on M1) and the voltage at every
cell terminal (``NET.voltage.csv``) are written beside the log. ``make
ir-maps`` reads the power check's outputs, so ``make power-ratios`` must
have run on the same netlist first.

2.9 Flat timing
---------------

``scripts/flat_timing.tcl`` reads the top's final netlist and the slice's
final netlist, links the top with all eight slice instances, and reads the
top's SPEF and the slice's SPEF once for each instance with
``read_spef -path``. One sta session is run for each of the modes func,
shift and bist at each of SS and FF, with the top's SDC of that mode and
propagated clocks. The SDC is read with the clock trees taken as built, so
that the port budgets count from the registers' mean arrival as in
sign-off. Read as before the tree, they counted from the ideal clock edge,
and the outputs read one insertion delay late (checks-flat-1). Each corner
has a session of its own because with both corners loaded the divided AXI
clock took the slow corner's latency up to its divider at FF too
(checks-flat-2). Setup and hold WNS and TNS are reported for each corner.
The check fails on negative slack, on a register clock pin that sees no
clock (its paths would be untimed), and on any missing input, parasitics
included, so it cannot pass before both levels are routed.


2.10 Slice pin access
---------------------

``scripts/slice_pin_access.tcl`` places eight slices from the hand-off
abstract at the top's places and orientations, with the top's die, tracks
and channel widths from its settings, puts every signal pin on a net of its
own, and runs the router's pin access alone. The top's detailed route stops
at the first pin without an access point (DRT-0073), and so does this check.
It takes a few seconds where the whole top takes minutes.


3. Bad inputs
=============

Each fault target builds its bad input from the current design and runs the
check on it. The target passes only if the check fails with every finding
listed below.

======================== ============================================= ============================================
Target                   Bad input                                     Findings that must be reported
======================== ============================================= ============================================
``reset-xcheck-fault``   ``checks_reset_divider.sv``, the clock        ``axil_clk_out`` unknown at power-up
                         divider without the reset of its phase flop
``clock-gating-fault``   ``checks_clock_gating_fault.tcl``, the flat   no root gate, share below 90%
                         final slice netlist with the root gate made a
                         buffer and the tracker's gates bypassed
``slvt-share-fault``     ``checks_slvt_fault.tcl``, the final slice    SLVT share, SLVT flops, SLVT clock cells
                         with its logic cells, one flop and the root
                         gate swapped to SLVT
``sram-enables-fault``   ``checks_sram_fault.tcl``, the traces with    two presence reads in one lookup, an enable
                         two ways of slice 0 read together and its     in an idle cycle
                         tag SRAM enabled in the idle run
``scan-shift-fault``     ``checks_scan_fault.tcl``, the final slice    wrong bits at the chain's output
                         with the scan enable of one flop tied low
``utilization-fault``    ``checks_utilization_fault.tcl``, the slice   utilization at sizing, routed outline
                         outline a tenth lower and slice 1 moved 3 um  unlike the floorplan's, a 15 um channel
                         east
``power-ratios-fault``   the slice's idle run replaced by its          idle at 100.0% of full load, drivers
                         workload run, trace and logs, and its SPEF    without parasitics
                         cut after the first 1,000 nets
``ir-maps-fault``        ``checks_ir_fault.tcl``, the slice database   VSS grid with shapes that no source reaches,
                         with its VSS M5 straps removed, and the top   the block's VDD drop over 3%
                         with the slice's VDD drop set to 15 mV
``flat-timing-fault``    ``flat_timing_fault/roc_top.func.sdc``, the   negative setup slack, slice parasitics
                         func constraints with 900 ps of setup         missing
                         uncertainty, and no slice SPEF
check-slice-pin-         ``slice_pin_access_fault.py``, the abstract   no access point for a slice pin
access-fault             with ``clk`` only in its floorplan shape,     (DRT-0073)
                         reaching past the outline, and every
                         obstruction reaching there too
======================== ============================================= ============================================

The power and IR fault targets read the outputs of ``power-ratios`` and
``ir-maps-slice`` (the IR fault's top run reads the top's full-load trace),
so those run first.

4. Results
==========

4.1 Checks run on a routed slice
--------------------------------

The results below were measured on the final database, netlist and SPEF of
the slice of run scratch-final-1, built from the RTL of ``f528ffe`` (the
slice RTL that ``eefea7f`` restored), routed, recovered for leakage and
finished without its repair stage. The checks came from commits ``ccf6a20`` and ``84e58b6``
and ran on two cores. Where a check needs the top, it read the placed top
of run flow-top-13 or its synthesized netlist, since the top has no final
database. Each figure names its run, a row of ``runs/runs.csv``, and the run
record ``runs/checks-routed-slice.rst`` gives the details.

================== ======= ================================================================= ========
Check              Result  Figure                                                            Time
================== ======= ================================================================= ========
``power-ratios``   PASS    full load 3.354 mW with the SPEF, quarter 39.8% (limit 40%),      1,200 s
                           idle 10.8% (limit 15%); on pin loads alone the same netlist
                           reads 41.4% and 12.8% (checks-power-9)
``power-ratios``   FAIL    top, synthesized and not flattened, on pin loads: its own         360 s
                           cells 54.2% and 28.9% of 2.714 mW, the block with the slice
                           above 41.1% and 12.4% of 29.546 mW (checks-power-10)
``ir-maps``        FAIL    VDD 1.770% and VSS 1.627% at 1.25 times full load (limit 0.75%),  204 s
                           both at the pending SRAM; the worst standard cell drops 0.571%
                           and 0.495% (checks-ir-3)
``scan-shift``     PASS    one chain of 4,423 flops shifts every compared bit on the final   304 s
                           database (checks-scan-3)
``slvt-share``     PASS    slice 6.4% of 27,198 cells, flat 6.5% of 244,175 with the placed  8 s
                           top, no SLVT flop or clock cell (checks-slvt-1)
``utilization``    PASS    52.5% at sizing, 55.3% routed, every channel between slices       8 s
                           12.000 um on the placed top (checks-utilization-1)
``clock-gating``   PASS    97.2% of 39,521 flops flat (slice 97.2%, top 96.7%), root gate    22 s
                           in all eight slices (checks-clock-gating-2)
``flat-timing``    FAIL    the top has no final netlist or SPEF                              1 s
================== ======= ================================================================= ========

The fault target of every check but flat timing caught its bad input on the
same inputs. ``sram-enables`` and ``reset-xcheck`` passed on the RTL of
``d23f203``, with the enable duties of section 4.2.

4.2 Checks run on the placed design
-----------------------------------

The results below were measured on the netlists and databases of the flow
before routing, since no routed database of the current RTL exists. Each
line names its input. The slice and top databases were built in a build
folder of these checks on two threads, from the RTL and flow of commit
``2631a9a`` with the flow files then in the working tree. The power figures
of the slice came from a placed slice of the RTL of ``ff326e2``. Run times
are those of a machine busy with other runs.

================== ======= ================================================================= ========
Check              Result  Figure                                                            Time
================== ======= ================================================================= ========
``sram-enables``   PASS    no enable in 25,576 idle cycles of the idle run, at most one      15 s
                           presence read per lookup, no access in the idle window (RTL of
                           ``8e6b56a``)
``scan-shift``     PASS    slice: one chain of 4,423 flops shifts every compared bit, on     282 s
                           the stitched slice of ``ff326e2``. Top: all ten chains shift      3,185 s
                           every compared bit, the eight slice chains through the slice's
                           netlist, on the stitched top and slice of ``2631a9a``
``power-ratios``   FAIL    placed slice without parasitics: full load 2.867 mW, quarter      57 s
                           58.5% (limit 40%), idle 27.2% (limit 15%); the netlist bench
                           took 972 s to build. Stitched top without parasitics: full load   1,215 s
                           4.491 mW, quarter 61.4%, idle 43.8%. Block (top and eight
                           slices): full load 27.427 mW, quarter 58.9%, idle 29.9%
``ir-maps``        FAIL    placed slice: VDD 0.595%, VSS 0.673% at 1.25 times full load      79 s
                           (limit 0.75%), cells 2.867 mW and SRAMs 4.765 mW. Top, on a       240 s
                           relegalized copy of the stitched top with 7.631 mW per slice:
                           VDD 1.935%, VSS 2.837% (limit 2.25%)
``flat-timing``    FAIL    no parasitics exist yet. On the stitched top and placed slice     130 s
                           netlists every one of 39,561 register clock pins is clocked in    a mode
                           func, shift and bist. The slacks of unrouted netlists with
                           propagated clocks mean nothing and are not quoted
================== ======= ================================================================= ========

Every fault target of these five checks caught its bad input in the same
session. The flat timing fault was caught on the same unrouted netlists,
whose real run also fails setup, so that bad input shows its worth only once
the routed design meets timing.

The enable duty of each SRAM in the measurement windows is listed below,
with the specification's power scaled by it.

=========== ===================== ========= ============== ==============
Run         SRAM                  Duty      Per slice (mW) Block (mW)
=========== ===================== ========= ============== ==============
workload    ``fakeram_256x128``   0.2717    2.173          17.39
workload    ``fakeram_256x64``    0.1230    2.460          19.68
workload    ``fakeregfile_64x64`` 0.0328    0.131          1.05
quarter     ``fakeram_256x128``   0.0648    0.518          4.14
quarter     ``fakeram_256x64``    0.0306    0.613          4.90
quarter     ``fakeregfile_64x64`` 0.0031    0.012          0.10
idle        every SRAM            0         0              0
=========== ===================== ========= ============== ==============

The SRAM figures rest on the kit's typical-only SRAM models and the
specification's estimate of power per access, so they are estimates, and so
are the IR figures that use them.

4.3 Earlier results
-------------------

The checks below were not run again. They ran on the RTL and testbench of
commit ``2b8558a`` and on the netlists and databases that the flow had
written by then.

================== ======= ================================================================= ========
Check              Result  Figure                                                            Time
================== ======= ================================================================= ========
``reset-xcheck``   PASS    no output unknown after reset in the four phases, stretch of 4    3 s
                           ``axil_clk`` edges in each, ``s_axil_arready`` 5 and 3 edges
                           after the AXI releases
``clock-gating``   PASS    96.7% of 35,522 flops (97.4% in each slice, 90.5% in the top),    16 s
                           root gate at the clock input of all 8 slices, from ``synth.v``
``slvt-share``     FAIL    no placed top database yet. Placed slice 25.8% of 21,427 cells,   2 s
                           with 25.4% flat against the top's ``scan_insert.odb``, no SLVT
                           flop or clock cell
``utilization``    PASS    slice 52.2% at the floorplan and 52.3% placed, every channel      3 s
                           between slices 12.000 um, top cells in 5.6% of the channel area
================== ======= ================================================================= ========

4.4 Checks run on the first routed top
--------------------------------------

The checks below ran on the final databases, netlists and SPEFs of the
frozen slice (final-slice-3) and of the first routed top (final-top-1, from
the flow of ``494a738``), each named by its row of ``runs/runs.csv``. Run
times are those of a machine busy with the top's sign-off run.

================== ======= ================================================================= ========
Check              Result  Figure                                                            Time
================== ======= ================================================================= ========
``scan-shift``     PASS    top: 10 of 10 chains shift through, 4,423 flops in the longest    2,844 s
                           (checks-scan-6)
``clock-gating``   PASS    97.1% of 39,651 flops flat (top 96.4%), a root gate in all eight  22 s
                           slices (checks-clock-gating-3)
``utilization``    PASS    every channel between slices 12.000 um, the top's cells in 12.2%  24 s
                           of the channel area (checks-utilization-4)
``slvt-share``     FAIL    3.8% SLVT flat and no SLVT flop, but 43 SLVT clock buffers at     25 s
                           the top, put on clock nets by the repair after the tree
                           (checks-slvt-4)
``power-ratios``   FAIL    block idle 15.7% and quarter 43.1% of 38.321 mW (limits 15% and   538 s
                           40%); the check also fails on the 31 AXI4-Lite inputs that no
                           cell reads, whose nets the SPEF does not annotate
                           (checks-power-14)
``ir-maps``        FAIL    top VDD 2.560% and VSS 2.938% at 1.25 times full load (limit      523 s
                           2.25%) (checks-ir-7)
``flat-timing``    FAIL    func setup -941.3 ps and hold -843.7 ps at SS, setup -492.9 ps    848 s
                           and hold -577.0 ps at FF (checks-flat-1)
================== ======= ================================================================= ========

A weakness found here: ``power-ratios`` counts a driver whose net has no load
as unannotated, so an input that the specification leaves unread fails it.
The flat timing check's output figure (-941.3 ps on the pass-through
outputs) disagrees with sign-off's -51.3 ps on the same ports
(signoff-top-1), and its cause has not been read.

4.5 Power and IR of the hand-off
--------------------------------

The power and IR checks ran on the final netlists, SPEFs and databases of the
signed-off slice (final-slice-9) and of the top's last routed database
(final-top-3), from commits ``590ddeb`` and ``12f7b38``, on two cores. Their
results are listed below.

================== ======= ================================================================= ========
Check              Result  Figure                                                            Time
================== ======= ================================================================= ========
``power-ratios``   PASS    slice 3.268 mW at full load, idle 9.7% and quarter 38.5%          17 min
                           (checks-power-19)
``power-ratios``   FAIL    block 37.549 mW at full load, idle 15.8% and quarter 43.0%        11 min
                           (limits 15% and 40%); the top's own cells 11.405 mW, idle 29.9%
                           and quarter 53.3%; every driver annotated (checks-power-19)
``ir-maps``        FAIL    slice VDD 0.861% and VSS 0.637% at the pending register file's    8 min
                           terminal (share 0.75%) (checks-ir-11)
``ir-maps``        FAIL    top VDD 2.103% and VSS 2.341% (share 2.25%); block VDD 2.103%     6 min
                           and VSS 2.341% (limit 3%) (checks-ir-11)
================== ======= ================================================================= ========

Both fault targets caught their bad inputs on the same outputs. The power
fault read idle at 100.0% of full load and 28,898 drivers without
parasitics, and the IR fault found the VSS grid cut off and the block's VDD at
3.987% with the slice's drop set to 15 mV.

The standard-cell power of the block is split by class below, in mW, from the
hand-off reports (``block_LOAD.rpt``). The reports count eight slices from
the slice's unrounded figures, so their full load reads 37.553 mW where the
ratio, which adds the slice's rounded total, reads 37.549 mW.

============ ========== ========== ========== ========== ==========
Load         Clock tree Registers  Logic      Leakage    Total
============ ========== ========== ========== ========== ==========
Full         13.455     6.408      15.269     2.420      37.553
Quarter      7.248      2.120      4.217      2.572      16.158
Idle         2.866      0.167      0.143      2.767      5.943
============ ========== ========== ========== ========== ==========

An excerpt of the top's own report at idle shows where the block's idle
power goes. The flow's clock buffers, counted as ``(own)``, draw 2.542 mW of
the top's 3.407 mW while no slice has work.

::

    class                    power_mW    share
    clock tree                  2.574    75.6%
    registers                   0.150     4.4%
    logic                       0.143     4.2%
    leakage                     0.539    15.8%
    total                       3.407   100.0%

The IR maps below show the drop on M1 at full load (the figures are at 1.25
times that). The slice's worst point is the supply terminal of its pending
register file at (85.0, 14.5) um, 4.34 mV on VDD and 3.21 mV on VSS, which is
0.861% and 0.637% at 1.25 times, against the slice's share of 0.75%. The
top's worst points are its own rows at the west edge, a clock buffer at
(1.1, 163.9) um on VDD (2.103%) and the input buffer ``input20994`` at
(0.7, 140.4) um on VSS (2.341%), against the top's share of 2.25%. Those also
set the block's figures, within the specification's 3%, since the worst
slice with the top's drop at its terminal reads 1.872% (VDD) and 1.816%
(VSS).

.. figure:: ../runs/images/roc_slice_ir_vdd.png

   roc_slice VDD (checks-ir-11): worst 0.861% at 1.25 times full load at the
   pending register file's terminal (85.0, 14.5) um, over the slice's 0.75%
   share.

.. figure:: ../runs/images/roc_slice_ir_vss.png

   roc_slice VSS (checks-ir-11): worst 0.637% at the same terminal, within
   the slice's 0.75% share.

.. figure:: ../runs/images/roc_top_ir_vdd.png

   roc_top VDD (checks-ir-11): worst 2.103% at a clock buffer of the
   router's port at (1.1, 163.9) um, within the top's 2.25% share and the
   block's 3%.

.. figure:: ../runs/images/roc_top_ir_vss.png

   roc_top VSS (checks-ir-11): worst 2.341% at ``input20994`` at
   (0.7, 140.4) um, over the top's 2.25% share and within the block's 3%.

5. Open findings
================

The routed slice of scratch-final-1 meets both power ratios with its SPEF,
quarter load by 0.2 points (run checks-power-9). Idle is leakage (0.331 of
0.361 mW). At quarter load the clock network draws 0.609 of 1.335 mW, 48% of
its figure at full load. That netlist has the slice RTL that stands now and
the leakage recovery, but not the port buffers and the pending register
file's straps of ``666ace4``. With the synthesized top's own cells on pin
loads, the block reads 41.1% at quarter load and 12.4% in idle (run
checks-power-10), so the top's cells, at 54.2% of their own full load, hold
the block over its quarter-load limit. The paragraphs below were written
before these runs.

Power at SS is bound by leakage and by clock power that does not scale
with the work. The figures of section 4.2 are those of the RTL before its
clock gating. With the unit gates of ``469b3a5`` the placed slice draws 2.392 mW
at full load, and its dynamic power at quarter load fell from 45% to 30% of
that at full load (run checks-power-6). Quarter load reads 48.6% and idle
30.4%, because leakage (0.73 mW in idle on this placement) was not yet
recovered. The leakage recovery stage on the routed slice of an earlier RTL
cut cell leakage at SS from 0.623 to 0.246 mW without changing setup slack
(run power-recovery-2). The two together have not been measured on one
netlist, and the clock tree adds power that follows the root gate rather
than the work.

The top's own cells drew 1.965 mW in idle, 43.8% of their full load, mostly
in the registers of ``u_ha_port`` and ``u_router`` on the ungated clock.
With register enables on both (``15edfb1``), the synthesized top's own
cells read 28.4% in idle and 53.9% at quarter load (run checks-power-8), and
the block 30.2% and 49.3%. About 0.46 mW of internal power remains in idle,
in the idle control's register copies, the gather, the registers and the
snoop merge's grant registers.

The idle run failed on the scan-inserted slice netlist after its window.
At its end the bench raises ``test_mode``, which the scan stage had
connected to the test enable of every clock gate. The gates that synthesis
infers from register enables then opened, the registers behind them loaded
in every cycle, and the response queue sent answers that no command asked
for. The scan stage now connects those gates to ``scan_en`` and leaves
``test_mode`` on the gates of the RTL. On a slice netlist stitched at
f528ffe, written from its database without taps, the idle run prints its
bench pass, and the ratios are as before (idle 27.1%, quarter 58.4%, full
load 2.866 mW, pin loads only).

The netlist run of the reset bench (``make reset-xcheck-netlist``, 214 s)
fails from the first edge after the power-up reset. ``IDLE_EN`` is unknown
until the AXI domain has been reset, and the top's copy for the slices
(``idle_en`` in ``roc_idle_ctrl``) has no reset, so each slice's root-gate
enable is unknown at that edge and the slice's gated state becomes unknown.
The RTL run hides this, because an RTL flop loads on a clock edge from an
unknown value, where the kit's flop primitive goes unknown. Resetting that
copy to zero with the core reset is one way to hold the root gates open at
that edge. It has not been tried here, and the run was not repeated.

The top's VSS drop of 2.837% at 1.25 times full load misses its 2.25%. The
worst drops of both rails lie in the top's own rows at the die's north edge
(VDD at the router's port registers in the north-west corner, VSS near
x 63 um), which the channel rows feed from M7 through via stacks. The
figure rests on an unrepaired, relegalized copy of the top, because the
flow's own detailed placement of the top did not finish in this session.

On the routed slice, the pending SRAM's supply terminal drops 8.9 mV at
full load on both rails while it draws 0.131 mW, against 1.6 mV at the tag
SRAM, which draws 2.173 mW (run checks-ir-3). The standard cells stay within
the slice's 0.75%. The sign-off run on the same slice found its worst drop
at the pending SRAM too, and the straps that ``666ace4`` adds over it are
not in this database. Flat timing and the top's checks have not run on
routed netlists, because the top is not routed.
