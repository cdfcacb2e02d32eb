.. ==========================================================================
.. constraints.rst : clocks, modes and port budgets of Malachite-ROC
.. ==========================================================================

=========================
Malachite-ROC constraints
=========================

1. Design
=========

Malachite-ROC is timed at two levels, the hardened slice ``roc_slice`` and the
top level ``roc_top``. Each level has one SDC per mode for sign-off, one for
implementation with the test pins left free, and shared files that hold the
clocks, the derates, the drivers and the port budgets. The SDC is in ps and
fF, as the ASAP7 Liberty is. The sign-off configuration and ``design.json``
give times in ns.

The files of each level are listed below. ``LEVEL`` is ``roc_top`` or
``roc_slice``.

========================== ===================================================
File                       Content
========================== ===================================================
``LEVEL.common.sdc``       derates, output loads, the budget procedure, and
                           at the top the bounds on the reset pins
``LEVEL.clocks.sdc``       functional clocks and their uncertainty
``LEVEL.drivers.sdc``      driving cells of the inputs
``LEVEL.ports.sdc``        port budgets in func and bist
``LEVEL.func.sdc``         mode func, read by sign-off
``LEVEL.shift.sdc``        mode shift, read by sign-off
``LEVEL.bist.sdc``         mode bist, read by sign-off
``LEVEL.flow.sdc``         implementation, with test pins free
``roc_slice.views.sdc``    the slice's timing views, without driving cells
========================== ===================================================

A mode file reads the common settings and the clocks, sets its case analysis,
and then reads the drivers and the budgets. The budgets come last because
``at_mean_arrival`` measures the clock arrival at the registers, which depends
on the clocks, the case analysis and the loads set before it.

2. Clocks
=========

2.1 Clock definitions
---------------------

Every clock comes from the port ``clk``, so no two clocks are asynchronous.
The clocks of each mode are listed below.

================ ================================== ========= ============ ===========
Clock            Created on                         Period    Waveform     Modes
================ ================================== ========= ============ ===========
``clk``          port ``clk``                       1000 ps   0, 500       func, bist
``axil_clk``     outputs ``GCLK`` of the two ICGx2  2000 ps   0, 500       func, bist
                 in ``roc_clock_divider``
``axil_clk_out`` port ``axil_clk_out``, from        2000 ps   0, 500       func, bist
                 ``axil_clk``
``scan_clk``     port ``clk``                       10000 ps  0, 5000      shift
``axil_clk_out`` port ``axil_clk_out``, from        10000 ps  0, 5000      shift
                 ``scan_clk`` through the open gate
================ ================================== ========= ============ ===========

Every clock has 30 ps of setup and 8 ps of hold uncertainty. On-chip
variation is 5% early and late on cells and nets. The SRAM macros
(``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64``) have typical
Liberty views only, so their cell delays take 10% each way at every corner.
The top sets the SRAM derate too, so that it holds when the top is timed flat
with the slices' netlists.

2.2 AXI clock
-------------

The divider's clock gate passes every second pulse of ``clk``. ``axil_clk``
is created on the gate's output with edges 1, 2 and 5 of ``clk``, so it is
high for 500 ps and low for 1500 ps, and each of its rising edges falls on a
rising edge of ``clk``. A path between ``clk`` and ``axil_clk`` is therefore
a single-cycle path of 1000 ps in either direction, and no clock group or
exception separates the two clocks. The gate cell has no timing arc from its
enable to its output, so the latency of ``axil_clk`` is traced through the
gate's clock pin alone. A divider built from an AND gate or a multiplexer
would need a combinational master clock on its output, and this one does not.

The gate is found by query, as the ICGx2 cell whose instance name contains
``divider_gate``. The clock is created on the gate and not on the divider's
register, because the tree builder fails on a generated clock at a divider
register's output.

A second gate in the divider, found by the name ``handshake_gate``, clocks
the five registers behind the register port's readies and valids. It passes
the same pulses as the divider's gate, and ``axil_clk`` is created on both
outputs. While the divider is held it also passes every pulse of ``clk``, so
that these registers are cleared during a power-up reset. They then load zero
from the AXI domain reset or ``axil_open``, and no register samples them
until the first ``axil_clk`` edge after the release, 2000 ps after the last
such pulse. The relation of 2000 ps therefore holds for every path they
launch.

The register master is clocked from ``axil_clk_out``, so the AXI4-Lite
budgets count from that clock at its port (section 4). In scan shift
``test_mode`` opens the divider's gate, the AXI registers shift on
``scan_clk``, and the port forwards ``scan_clk`` itself. A combinational
generated clock on the port covers that case.

3. Modes and case analysis
==========================

Each mode holds the test pins by case analysis, as shown below. In shift
``scan_en`` is not held but timed as an input against ``scan_clk``.

======== ============== ============= =========== =========== =========================
Mode     Clock          ``test_mode`` ``scan_en`` ``bist_en`` Timed
======== ============== ============= =========== =========== =========================
func     ``clk``        0             0           0           functional paths, AXI at
                                                              500 MHz
shift    ``scan_clk``   1             input       0           scan chains, capture and
                                                              ``scan_en`` at 100 MHz
bist     ``clk``        0             0           1           BIST paths to the SRAMs
                                                              at 1.0 GHz
======== ============== ============= =========== =========== =========================

``test_mode`` and ``bist_en`` are static pins. ``scan_en`` changes during a
scan test, from shift to capture and back. A scan test keeps ``test_mode``
high and clocks both shift and capture on ``clk`` at the scan clock's period
(Malachite-ROC integration notes, section 9.1), so every edge that samples
the scan-enable pins of the scan flops and of the inferred clock gates is a
``scan_clk`` edge with the clock network of shift mode. Shift mode therefore
times ``scan_en`` from its port to those pins, setup and hold, with the
budget of the other scan pins (section 4). With ``scan_en`` free, the scan
flops of that mode time their functional inputs as well as their scan inputs,
which covers the capture paths at the same clock. Func and bist cannot time
the change, because ``scan_en`` is constant in them and their clock is the
1.0 GHz ``clk``. No mode holds a reset pin, so every reset and scan path is
timed in some mode.

The implementation SDC holds none of the three test pins, so one SDC carries
the functional, BIST and scan paths through placement, the clock tree and
hold repair. It has no ``scan_clk``, so ``scan_en`` is timed against ``clk``
with its shift budget and a hold check, and is bounded to one ``scan_clk``
period for setup (section 8).

4. Port budgets of roc_top
==========================

A budget sets the input or output delay of a port to at least 0 and at most
the budget. It counts from the mean clock arrival at the registers, given by
the sign-off helper's ``at_mean_arrival``, which names the register nearest
that mean once the tree is built. The AXI4-Lite budget counts from
``axil_clk_out`` at its port. The top's budgets are listed below.

======================================== ================== ========== =========
Ports                                    Counted from       func, bist shift
======================================== ================== ========== =========
``lnk_*``, ``lnk_flush_done`` included   mean of ``clk``    400 ps     2000 ps
``ha_*``                                 mean of ``clk``    550 ps     2000 ps
``s_axil_*``                             ``axil_clk_out``   900 ps     2000 ps
``pt_*``                                 mean of ``clk``    500 ps     2000 ps
``bist_done``, ``bist_fail``             mean of ``clk``    500 ps     2000 ps
``scan_in``, ``scan_out``                mean of ``clk``    500 ps     2000 ps
``scan_en``                              mean of ``clk``    section 3  2000 ps
``rst_n``, ``axil_rst_n``                none               section 6  section 6
``test_mode``, ``bist_en``               none               section 3  section 3
======================================== ================== ========== =========

In shift every port counts from the mean arrival of ``scan_clk``. Outside
shift the scan pins keep the south edge's 500 ps, because the scan flops still
time their scan inputs with ``scan_en`` low. The specification's limits give
no driver or load. Every input, ``clk`` included, is driven by
``BUFx4_ASAP7_75t_R``, which is within the drive of 8 that sign-off allows.
Every output drives 10 fF, which is about 50 um of M4 to M6 wire at the kit's
0.17 to 0.19 fF/um and a receiving buffer. Both values stand in the sign-off
configuration as the specification's.

5. Port budgets of roc_slice
============================

5.1 Derivation
--------------

Almost every slice port faces a register of the top across a channel.
Commands, completions and wakes come from the router in the west channel,
answers go to the gather at the west end of the slice's outer channel,
home-agent messages come from and go to the home-agent port in the east
channel, and snoops go to the snoop merge at the west end of the spine. A
path runs from a register at one level to a register at the other within one
core period, 1000 ps, less 30 ps of setup uncertainty. The slice's budget is
the top's share of that period, which must cover a flop's clock-to-output and
the longest channel route. The slice keeps the rest for its own logic between
the port and a register.

The longest route is to the outer edge of the slice farthest from a channel
unit. With slices of about 107 x 132 um in four columns, it runs about 420 um
along an outer channel and 145 um from the middle of the die, about 570 um in
all. The pins on the spine lie about 420 um from the west channel. A chain of
repeaters with 100 um stages was timed at SS with the kit's layer RC. It gave
the figures below, which are estimates for the derivation.

=========================================== =================
Item at SS                                  Delay
=========================================== =================
LVT flop, clock to output                   55 ps
BUFx8 stage, 100 um of M7                   52 ps
BUFx4 stage, 100 um of M5                   76 ps
570 um route with its flop, 5% derate added 370 to 510 ps
=========================================== =================

A budget of 700 ps leaves the top about 200 ps beyond its longest route for
fan-out to a row of slices, detours and the few gates before the gather's
registers. The slice keeps 270 ps (1000 - 700 - 30) between its pin and a
register, which covers an input or output buffer, a few gates and a flop's
setup at SS. Three groups of ports differ from this rule:

* The ready inputs (``rsp_ready``, ``snp_ready``, ``hareq_ready``,
  ``hasrsp_ready``) pop queues, so they pass several gates in the slice
  before a register. They get 600 ps, which leaves the slice 370 ps and the
  top 600 ps for a register's output across up to 570 um.
* ``rst_n`` comes from the top's copy of the synchronized core reset for
  that slice and reaches every register and every fine-grained clock-gate
  enable. It gets 500 ps, a budget set while one synchronizer flop fed all
  eight slices along the spine. The copy now stands beside the inner edge,
  and the top's path to the pin has at least 432.7 ps of slack after
  placement (run flow-top-14). The slice keeps 470 ps for its reset tree. It
  reaches the root gate's enable only through the busy register, because
  470 ps less the insertion delay leaves too little for the route to the
  gate.
* ``wake`` and ``idle_en`` reach the root gate's enable, which is clocked at
  the ``clk`` pin ahead of the slice's tree, and the busy and stopped
  registers on the ungated clock. They count from the clock edge at the
  ``clk`` pin, not from the mean arrival at the registers, and get 700 ps.
  The slice keeps 270 ps, which covers the wake's route from the outer edge
  across the slice (about 130 um), the enable's OR and the gate's setup of
  about 90 ps at SS.

The top balances the slice's registers against its own, so the slice's
``clk`` pin sees the clock earlier by the slice's insertion delay. The wake
register in the top therefore has 700 ps less that delay for its
clock-to-output and its route. At an insertion delay of 300 ps this is 400 ps,
which covers a route of about 570 um on M6 and M7 but not on M4 and M5. A
wake register placed near its slice moves the long route to the register's
input, where it is timed against the mean arrival and loses nothing. The flat
timing of the root-gate enable path at SS is the check (Malachite-ROC design
review, DR-07).

In shift the top's 2.0 ns at its own pins and up to 1.0 ns of route across
the die give 3.0 ns on every slice port.

5.2 Budgets
-----------

The slice's budgets are listed below. They stand in the slice's sign-off
configuration, and the slice's timing views carry them to the top.

=============== ============================================ ============== ========== =========
Group           Ports                                        Counted from   func, bist shift
=============== ============================================ ============== ========== =========
Commands        ``cmd0_*``, ``cmd1_*``, ``cpl0_*``,          mean of clock  700 ps     3000 ps
                ``cpl1_*``, ``cmd_credit``
Home agent      ``harsp_*``, ``hasnp_*``, ``hareq_valid``,   mean of clock  700 ps     3000 ps
                ``hareq_data``, ``hasrsp_valid``,
                ``hasrsp_data``
Answers         ``rsp_valid``, ``rsp_data``                  mean of clock  700 ps     3000 ps
Snoops          ``snp_valid``, ``snp_data``                  mean of clock  700 ps     3000 ps
Ready           ``rsp_ready``, ``snp_ready``,                mean of clock  600 ps     3000 ps
                ``hareq_ready``, ``hasrsp_ready``
Status and test ``clock_stopped``, ``init_done``,            mean of clock  700 ps     3000 ps
                ``events``, ``bist_done``, ``bist_fail``,
                ``scan_in``, ``scan_out``
Reset           ``rst_n``                                    mean of clock  500 ps     3000 ps
Root gate       ``wake``, ``idle_en``                        ``clk`` pin    700 ps     3000 ps
Scan enable     ``scan_en``                                  mean of clock  section 3  3000 ps
Static          ``test_mode``, ``bist_en``                   none           section 3  section 3
=============== ============================================ ============== ========== =========

Drivers and loads are those of the top, ``BUFx4_ASAP7_75t_R`` and 10 fF.

6. Exceptions
=============

The exceptions are listed below. Each has its reason in a comment directly
above it in the SDC.

=============== ============================================== ===== ==================================
Exception       Command                                        Level Reason
=============== ============================================== ===== ==================================
Reset bound     ``set_max_delay 1000 -ignore_clock_latency``   top   ``rst_n`` and ``axil_rst_n`` are
                from ``rst_n`` and ``axil_rst_n``                    asynchronous and land only on the
                                                                     first stage of a two-flop
                                                                     synchronizer on ``clk``. The
                                                                     bound keeps that route within one
                                                                     core period.
Reset hold      ``set_false_path -hold`` from ``rst_n`` and    top   The synchronizer takes the pin's
                ``axil_rst_n``                                       change in any cycle, so a hold
                                                                     check has no meaning there.
Test pins       ``set_case_analysis`` on ``test_mode`` and     both  Section 3.
                ``bist_en``, and on ``scan_en`` in func and
                bist
AXI clock       ``create_generated_clock`` on the divider's    top   Section 2.2.
                two gates
=============== ============================================== ===== ==================================

There is no multicycle path, no false path inside one clock, no clock group
and no disabled arc, so no proof or testbench assertion is needed for one.
The longest ``set_max_delay`` of the sign-off SDCs is 1.0 ns, which the top's
configuration states as its bound.

7. Sign-off configuration
=========================

The timing part of each level's sign-off configuration lives in its own
file, which includes the specification's limits and is read by the main
configuration. Its entries are listed below.

=================== ========================================================
Entry               Content
=================== ========================================================
``[[mode]]``        func, shift and bist, each with its mode SDC and all
                    three corners
``[[timing.port]]`` the slice's budgets of section 5, the top's south pins
                    and shift budgets of section 4, drivers and loads
``[timing]``        top only, ``max_delay_ns = 1.0``
``[[crossing]]``    top ``reset`` for ``rst_n`` and ``axil_rst_n``, both
                    levels ``static`` for ``test_mode`` and ``bist_en``
``[[inserted]]``    scan flops and chains added after placement, with
                    ``scan_en`` held at 0 to compare the netlists
=================== ========================================================

The reset entry applies in every mode. No mode bypasses the synchronizers,
and a muxed scan flop keeps their two-stage structure. Shift mode holds the
capture paths as well, because ``scan_en`` is free there. Every functional port of the slice is timed against ``clk``,
so the slice has no crossing.

8. Use in the flow
==================

The flow must read the files as follows.

* Implementation reads ``LEVEL.flow.sdc``. It must source the SDC again after
  the clock tree is built, with ``clock_tree_built`` set to 1, so that the
  budgets take their reference registers from the built tree before timing
  repair. It is sourced once there, because a port delay with a reference
  register can't be replaced in the same session.
* Implementation has no ``scan_clk``. ``scan_en`` takes its shift budget
  against ``clk`` (3000 ps at the slice, 2000 ps at the top) with its hold
  check, and ``set_max_delay 10000`` from the pin, one ``scan_clk`` period,
  replaces the core cycle for setup. Repair then buffers its net to the
  scan-enable pins as shift mode times it. At the top ``test_mode`` and
  ``bist_en`` take the south edge's 500 ps and the same bound.
* The slice's timing views are written from ``roc_slice.views.sdc``, which
  leaves out ``roc_slice.drivers.sdc``, because ``write_timing_model`` would
  count the clock port's driver into every arc. Each view is written in a
  session with one corner loaded.
* The scan ports already stand in the RTL and are constrained by name in
  every mode, so the stitched netlist needs no further SDC. A chain must not
  end on a synchronizer's first stage.
* ``axil_clk_out`` is judged with one corner loaded, because a generated
  clock's latency mixes corners in a session that holds several. The
  forwarding path from the divider's gate to the port is balanced against the
  AXI registers by hand, since timing repair can fail where a clock is the
  data.
* The root gate of each slice must stay next to its ``clk`` pin, because the
  ``wake`` and ``idle_en`` budgets count from the clock there.

9. Verification status
======================

The early sign-off run was made at both levels on netlists that Yosys
synthesized from the current RTL with the ASAP7 RVT SS Liberty, the top with
its slices as black boxes. It judges the SDC, completeness and exceptions in
every mode at the SS, TT and FF corners, with ideal clocks and no parasitics.
Its results are shown below.

=============== ======== ====== =========== ============ ==================
Level           Mode     sdc    constrained exceptions   Verdict
=============== ======== ====== =========== ============ ==================
``roc_slice``   func     pass   pass        pass         PARTIAL, no fail
``roc_slice``   shift    pass   pass        pass         PARTIAL, no fail
``roc_slice``   bist     pass   pass        pass         PARTIAL, no fail
``roc_top``     func     pass   pass        pass         PARTIAL, no fail
``roc_top``     shift    pass   pass        pass         PARTIAL, no fail
``roc_top``     bist     pass   pass        pass         PARTIAL, no fail
=============== ======== ====== =========== ============ ==================

The crossing check passed in all three modes on the slice and on a flat
netlist of the top, with two reset crossings found and listed.

The following were not checked. The slice RTL was still a shell, so the slice
run covers its ports, root gate, BIST and output registers only. The slice
had no timing view yet, so the top's paths into and out of the slices were
not judged. Scan was not yet stitched, so the scan outputs and the paths of
the scan inputs were not judged. Slack, clock latencies, reference registers
and what a budget counts from are judged only by the whole run on a routed
database, which has not been made.
