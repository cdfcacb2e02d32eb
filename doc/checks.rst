.. ==========================================================================
.. checks.rst : design checks beside the sign-off command
.. ==========================================================================

===========================
Malachite-ROC design checks
===========================

1. Design
=========

Six short scripts hold the design to the targets of the Malachite-ROC
specification that the sign-off command does not measure. Each reads a
database, a netlist or a trace that the flow or the testbench has written,
prints one ``PASS`` or ``FAIL`` line with its figure and its limit, and fails
when it cannot run. A missing file, a crash, a time-out or a report without
its ``PASS`` line counts as a failure. Every check has a bad input under
``tests/cases`` and a make target that passes only when the check rejects
that input for the expected reason.

The checks are listed below with their make targets. The targets live in
``checks.mk``, and ``make checks`` and ``make checks-fault`` run all of them.

================== ======================= ========================================= ==================
Check              Target                  Reads                                     Limit
================== ======================= ========================================= ==================
Reset unknowns     ``reset-xcheck``        ``roc_top`` RTL, four-state (Icarus)      no unknown output
Clock gating       ``clock-gating``        slice and top netlists                    at least 90% gated
Threshold voltage  ``slvt-share``          slice and top placed databases            at most 35% SLVT
SRAM enables       ``sram-enables``        traces of the workload, quarter and idle  none in idle cycles
                                           runs
Scan shift         ``scan-shift``          stitched databases, written as Verilog    no wrong bit
Utilization        ``utilization``         slice and top databases                   53% and 12 um
================== ======================= ========================================= ==================

The kit's Verilog models are prepared for simulation by
``scripts/kit_models.tcl``. Their specify blocks are removed, because Icarus
cannot parse them, and the ``delayed_*`` nets of the sequential cells are
tied to their pins, because only ``$setuphold`` drives them. The kit's SRAM
models OR the write data into the old word, which leaves a word unknown
after it is written from power-up, so their writes are made plain writes.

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
``ha_active``, ``bist_done``, ``bist_fail`` and ``axil_clk_out``. The
forwarded clock is also sampled just after each rising edge, because a
gated clock reads low at the falling edge even when its enable is unknown.
Every AXI4-Lite output must be known from twelve cycles after the release of
the AXI reset at power-up, and in every later phase. The bench also checks
the items below.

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
(``u_root_gate/u_icg``, from the slice's flow settings) nor the gate of the
AXI clock divider, which makes ``axil_clk`` and so is a clock source. The
limit applies to the flat count, and each level is reported beside it.

Every slice must have its root gate, fed from the ``clk`` port through
buffers only, and every other gate of the slice must sit behind it. A
latch, or a cell of no known kind on a clock pin, fails the check.

2.3 Threshold voltage
---------------------

``scripts/slvt_share.tcl`` counts the standard cells of the slice and top
databases by their threshold suffix. Taps, fillers and decaps are left out,
and so are macros and the slice instances at the top. The flat count is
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

``scripts/scan_chains.tcl`` reads a stitched database, follows each chain
from its ``scan_in`` port through the SI pins to a ``scan_out`` port, and
writes the netlist with ``write_verilog`` and a table of the chains. Each
ASAP7 SDFH inverts, as do inverters on the path, so the table gives the
inversion of each chain as a whole. A chain that forks, loops or ends
nowhere fails, and so does a scan flop on no chain. At the top, a chain that
enters a slice takes the slice's own chain from the slice's table.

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
eight sites (0.432 um) leaves room for. The placed figure is reported beside
it. At the top, every channel between two slices, in a row or between the
rows, must be at most 12 um wide, and the edge channels and the share of
the channel area that the top's own cells fill are reported.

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
``clock-gating-fault``   ``checks_clock_gating_fault.tcl``, a slice    no root gate, share below 90%
                         netlist with the root gate made a buffer and
                         the tracker's gates bypassed
``slvt-share-fault``     ``checks_slvt_fault.tcl``, the placed slice   SLVT share, SLVT flops, SLVT clock cells
                         with its logic cells, one flop and the root
                         gate swapped to SLVT
``sram-enables-fault``   ``checks_sram_fault.tcl``, the traces with    two presence reads in one lookup, an enable
                         two ways of slice 0 read together and its     in an idle cycle
                         tag SRAM enabled in the idle run
``scan-shift-fault``     ``checks_scan_fault.tcl``, the stitched       wrong bits at the chain's output
                         slice with the scan enable of one flop tied
                         low
``utilization-fault``    ``checks_utilization_fault.tcl``, the slice   utilization at sizing, a 15 um channel
                         outline a tenth lower and slice 1 moved 3 um
                         east
======================== ============================================= ============================================

4. Results
==========

The last results are listed below. The reset and SRAM checks ran on the
RTL and testbench of commit ``2b8558a``. The other checks read the netlists
and databases that the flow had written in ``build/flow`` by then, from
earlier checkouts. Every fault target caught its bad input in the same
session, and the run times are those of that session on a machine busy
with other runs.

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
``sram-enables``   PASS    no enable in 25,576 idle cycles of the idle run, at most one      140 s
                           presence read per lookup, no access in the idle window
``scan-shift``     FAIL    slice chain of 4,018 flops shifts every 1 as unknown, because     170 s
                           the written netlist drives ``scan_out`` twice (section 5). The    1,834 s
                           top's chains 8 and 9 fail the same way, and the run of all ten
                           chains was cut at 1,800 s before chains 0 to 7 ended
``utilization``    PASS    slice 52.2% at the floorplan and 52.3% placed, every channel      3 s
                           between slices 12.000 um, top cells in 5.6% of the channel area
================== ======= ================================================================= ========

The enable duty of each SRAM in the measurement windows is listed below,
with the specification's power scaled by it.

=========== ===================== ========= ============== ==============
Run         SRAM                  Duty      Per slice (mW) Block (mW)
=========== ===================== ========= ============== ==============
workload    ``fakeram_256x128``   0.2689    2.151          17.21
workload    ``fakeram_256x64``    0.1235    2.470          19.76
workload    ``fakeregfile_64x64`` 0.0283    0.113          0.91
quarter     ``fakeram_256x128``   0.0640    0.512          4.09
quarter     ``fakeram_256x64``    0.0303    0.605          4.84
quarter     ``fakeregfile_64x64`` 0.0027    0.011          0.09
idle        every SRAM            0         0              0
=========== ===================== ========= ============== ==============

The SRAM figures rest on the kit's typical-only SRAM models and the
specification's estimate of power per access, so they are estimates.

5. Open findings
================

The scan chains are stitched correctly, but the stitch moves each
``scan_out`` port to the chain's last net and leaves the old net, which the
RTL's tie-off drives, under the port's name. ``write_verilog`` then writes
that net as the port, so the slice netlist drives ``scan_out`` from both the
tie-off buffer and the chain, and the top netlist does the same for
``scan_out[8]`` and ``scan_out[9]``. With the tie-off buffer taken out of a
copy of the slice netlist by hand, the chain shifted all 64 compared bits
correctly in Icarus.

The netlist run of the reset bench (``make reset-xcheck-netlist``, 214 s)
fails from the first edge after the power-up reset. ``IDLE_EN`` is unknown
until the AXI domain has been reset, and the top's copy for the slices
(``idle_en`` in ``roc_idle_ctrl``) has no reset, so each slice's root-gate
enable is unknown at that edge and the slice's gated state becomes unknown.
The RTL run hides this, because an RTL flop loads on a clock edge from an
unknown value, where the kit's flop primitive goes unknown. Resetting that
copy to zero with the core reset is one way to hold the root gates open at
that edge. It has not been tried here.

The top's own chains hold 2,485 and 889 flops in the stitched database that
was checked, and 4 synchronizer flops are left without scan by design.
