.. ==========================================================================
.. integration.rst : what chip integration needs around Malachite-ROC
.. ==========================================================================

===============================
Malachite-ROC integration notes
===============================

1. Block at the boundary
========================

Malachite-ROC is placed once per x16 CXL port as the hard block ``roc_top``,
a rectangle of 528.480 x 330.060 um (174,430 um2) that holds eight
``roc_slice`` blocks. The outline was fixed at RTL freeze (commit
``53631d3``, run flow-slice-8) and is that of the routed database final-top-3.
The block uses every routing layer of ASAP7 over its whole area, M1 to M7 for
signals and M8 and M9 for its supply mesh, so no chip wire may cross it. The
only way across is the pass-through bus of section 7.

Each edge faces one neighbour, as listed below. Budgets are given in
section 5.

======= ======================= ===============================================
Edge    Neighbour               Ports
======= ======================= ===============================================
West    link layer              ``lnk_*``
East    home agent              ``ha_*``
North   register master,        ``s_axil_*``, ``axil_clk_out``, ``pt_out_*``
        pass-through receiver
South   clock, reset and test,  ``clk``, resets, ``test_mode``, ``scan_*``,
        pass-through source     ``bist_*``, ``pt_in_*``
======= ======================= ===============================================

2. Pins
=======

The signal pins of final-top-3 are listed below by edge and layer, with the
span that they take along the edge, measured from the lower left corner of
the block. Each pin is a shape of its layer's minimum width at the edge.

======= ================================ ========= ====== =====================
Edge    Ports                            Layers    Pins   Span (um)
======= ================================ ========= ====== =====================
West    ``lnk_*``                        M4, M6    366    y 45.0 to 279.4
East    ``ha_*``                         M4, M6    166    y 85.1 to 245.0
North   ``s_axil_*``, ``axil_clk_out``   M3        107    x 130.1 to 133.9
North   ``pt_out_*``                     M3, M5    577    x 64.3 to 454.8
South   ``pt_in_*``                      M3, M5    577    x 64.3 to 454.8
South   ``clk``, ``rst_n``,              M5        8      x 62.9 to 63.2
        ``axil_rst_n``, ``test_mode``,
        ``scan_en``, ``bist_*``
South   ``scan_in[7:0]``                 M5        8      x 83.7 to 456.7
South   ``scan_out[7:0]``                M7        8      x 78.8 to 451.9
South   ``scan_in[9:8]``,                M3        4      x 126.1 to 126.2 and
        ``scan_out[9:8]``                                 390.4
======= ================================ ========= ====== =====================

On the east edge ``ha_req_data`` stands at y 85.1 to 86.8 um and
``ha_srsp_data`` at y 243.0 to 245.0 um, and the other home-agent pins at
y 161.2 to 168.2 um. Every ``pt_out_data`` bit leaves on the same layer and
at the same x as the ``pt_in_data`` bit that it repeats. ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are always 0 because
a response is OKAY or SLVERR, stand apart at x 1.2 um.

The position of every pin is in ``roc_top.pins.txt`` and the abstract
``roc_top.lef`` of the hand-off (section 11).

3. Supply
=========

The block has one supply pair, VDD and VSS, and its power and IR drop are
analysed at the SS corner's 0.63 V. Its supply pins are the 21 vertical M9 straps of each rail, which run the full
height of the block (VDD from x 18.1 um, VSS from x 5.6 um). M8 and M9 carry
straps 1.6 um wide at a 25 um pitch over the whole block, and M7 straps land
on the slices' M6 straps and feed the channel rows through via stacks.

The block is analysed with one bump pattern per rail at a 50 um pitch, the
two grids half a pitch apart. VDD bumps stand at 25 um plus multiples of
50 um in x and y from the lower left corner of the block, and VSS bumps at
multiples of 50 um, which gives 77 VDD and 60 VSS sites over the outline.
The block's static IR budget (3% per rail at 1.25 times full-load power) is
taken from the bumps to the cells, so the drop in the package and the bumps
themselves is the chip's. The figures are in section 10.

4. Clocks
=========

The chip provides ``clk`` at 1.0 GHz on its south-edge pin (M5 at
x 63.1 um on final-top-3; the build that follows moves it to the die's centre
line at x 264.252 um, where the clock plan's trunk starts), and the same pin
carries the 100 MHz scan clock in scan shift. The block divides
it by two for its registers and forwards that clock on ``axil_clk_out``. The
register master must be clocked from ``axil_clk_out``, not from a divider of
its own, because the register port is timed against that phase.

The clock tree of final-top-3 reaches the top's registers 832.7 to 966.5 ps
after the ``clk`` pin at SS, 880.9 ps on average, and 542.7 ps on average at
FF. The registers behind each interface are listed below at SS, with their
spread about the mean of their clock.

=============== ============ ========= ========== ========== ========== =============
Interface       Clock        Registers Earliest   Mean       Latest     Farthest from
                                       (ps)       (ps)       (ps)       clock mean (ps)
=============== ============ ========= ========== ========== ========== =============
``lnk_*``       ``clk``      681       848.6      870.6      900.4      32.3
``ha_*``        ``clk``      305       871.5      902.6      963.5      82.7
``s_axil_*``    ``axil_clk`` 76        922.3      931.5      938.4      8.1
``pt_*``        ``clk``      1,154     838.4      868.2      891.5      42.5
``bist_*``      ``clk``      2         870.1      872.6      875.0      10.7
=============== ============ ========= ========== ========== ========== =============

These figures come from ``scripts/handoff_views.tcl`` on final-top-3 with the
SS corner alone loaded (run handoff-1, ``roc_top.port_registers.txt``), where
the mean of ``clk`` over all the top's registers reads 880.8 ps and that of
``axil_clk`` 930.3 ps. A register counts here when it
captures a path from an input of the interface or launches one to an output.
The home-agent registers spread farthest, up to 82.7 ps from the mean,
against the 50 ps that sign-off allows (section 12).

5. Port budgets
===============

A budget sets the input or output delay of a port from 0 to the figure
below, counted from the mean clock arrival at the registers of the block
(the Malachite-ROC constraints, section 4, defines it). The hand-off SDC of
each mode names the register whose clock pin stands for that mean
(``-reference_pin``). The budgets by mode are listed below.

======================================== ================== ========== =========
Ports                                    Counted from       func, bist shift
======================================== ================== ========== =========
``lnk_*``                                mean of ``clk``    400 ps     2000 ps
``ha_*``                                 mean of ``clk``    550 ps     2000 ps
``s_axil_*``                             ``axil_clk_out``   900 ps     2000 ps
``pt_*``                                 mean of ``clk``    500 ps     2000 ps
``bist_done``, ``bist_fail``             mean of ``clk``    500 ps     2000 ps
``scan_in``, ``scan_out``                mean of ``clk``    500 ps     2000 ps
======================================== ================== ========== =========

In shift every port counts from the mean arrival of ``scan_clk``, the 10 ns
clock on ``clk``. The reset pins are bounded to one core period from the pin
to their synchronizers and carry no budget. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

6. Partners of the block
========================

6.1 Link layer
--------------

The link layer must meet the obligations below. The interface specification
defines each one in the section given.

========= ================================================================
Section   Obligation
========= ================================================================
3.4       While ``lnk_active`` is low, drop every grant, snoop and
          completion outstanding with the block
3.4       After a core reset, lower ``lnk_flush_done``, write back and
          invalidate every line held under the block's grants, then raise
          ``lnk_flush_done``
3.1       Send every line done and back-invalidate answer within a bounded
          time that never depends on the answer to another command
3.3       Answer every back-invalidate exactly once, in any order
3.1       Send a line done for every granted line
3.2       Take up to two grants per grant port per cycle, without
          back-pressure
3.2       Send again every command answered ``retry``
========= ================================================================

The block takes the flush as complete only after it has seen
``lnk_flush_done`` low and then high while ``lnk_active`` is low. A link layer
that holds ``lnk_flush_done`` high throughout keeps the block closed after
every core reset.

6.2 Home agent
--------------

The home agent must meet the obligations below.

========= ================================================================
Section   Obligation
========= ================================================================
4.2       While ``ha_active`` is low, drop every message and credit
          outstanding with the block
4.2       When ``ha_active`` rises after a core reset, treat every region
          recorded as owned by the block as released
8.1       Complete no snoop that was dropped while ``ha_active`` was low
          before ``ha_active`` rises
4.3       Answer an acquire without waiting for any snoop answer
4.3       Take an acquire as the answer to any unanswered snoop of its
          region, and ignore the ``ha_srsp`` word that still follows
4.3       Send at most one snoop per region until it is answered
4.3       Accept ``held`` = 0 for a region whose release has not yet
          arrived, and treat that release as the end of ownership
4.1       Return outbound credits without waiting for any snoop answer,
          and grant no more than 31 on each outbound channel
========= ================================================================

7. Pass-through
===============

A neighbour's 576-bit bus with its valid enters along the south edge at
x 64.3 to 454.8 um and leaves at the same x on the north edge, two cycles
later (interface specification, section 6). The neighbour below must place its pins under
``pt_in_*`` and the neighbour above over ``pt_out_*``. The data is undefined
while the valid is low, and the valid is low during a core reset and for two
cycles after it.

8. Resets
=========

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain.
Both are asynchronous and active low, and either may be applied alone. Each
is taken through a two-flop synchronizer on ``clk``, so ``clk`` must run
while a reset is applied. Power-up must assert both, because the AXI4-Lite
outputs are unknown until the AXI domain has been reset. The sequence of each
domain is listed below in ``clk`` cycles (interface specification, section 8).

=================== ==========================================================
Step                Core domain (``rst_n``)
=================== ==========================================================
Assert              ``lnk_req*_ready`` low from the fourth ``clk`` edge;
                    ``lnk_active`` and ``ha_active`` low
Hold                at least two ``clk`` periods while ``clk`` runs; a
                    synchronized reset of one cycle is stretched to two
                    inside the block
Release             the slices write their tags invalid and their presence
                    rows zero in 256 cycles
Flush               the link layer lowers and then raises ``lnk_flush_done``
                    while ``lnk_active`` is low
Open                ``lnk_active`` and ``ha_active`` rise in one cycle; the
                    request ports accept a word in that cycle, and the block
                    returns 4 credits on ``ha_rsp_credit`` and on
                    ``ha_snp_credit`` in the first four cycles
=================== ==========================================================

=================== ==========================================================
Step                AXI4-Lite domain (``axil_rst_n``)
=================== ==========================================================
Assert              the ready and valid outputs of the register port low,
                    ``IDLE_EN`` back to its reset value
Hold                at least two ``clk`` periods while ``clk`` runs
Release             the domain stays in reset 8 more ``clk`` cycles (4
                    ``axil_clk`` edges); a transfer offered from the first
                    ``axil_clk`` edge is accepted at most 8 ``axil_clk``
                    edges after the release
=================== ==========================================================

A core reset alone leaves the AXI domain and ``axil_clk`` running, and an
AXI reset alone leaves the core traffic untouched. The register master must
not start a transfer before ``axil_rst_n`` is released.

9. Test
=======

9.1 Scan
--------

``test_mode`` is static and holds every clock gate open, the AXI clock
divider's included. ``scan_en`` selects shift, and the chains shift on
``clk`` at 100 MHz. The block has ten chains of muxed scan flops, each from
``scan_in[k]`` to ``scan_out[k]`` on the south edge. Chain ``k`` for ``k``
from 0 to 7 runs through ``u_slice<k>``, and chains 8 and 9 through the top's
own registers. The chains below were traced on final-top-2 by run
checks-scan-9, which shifted a pattern through every chain; final-top-3 has
not been traced. A chain that inverts gives the inverse of its input at its
output.

=========== ============ ========== =========
Chain       Through      Flops      Inverts
=========== ============ ========== =========
0 to 7      slice ``k``  4,423 each yes
8           top          2,132      no
9           top          2,131      yes
=========== ============ ========== =========

Four flops of the top are on no chain (checks-scan-9). The functional
inputs are free during shift.

9.2 Memory BIST
---------------

Memory BIST is run by raising ``bist_en`` with the core domain out of reset
and holding it static. Every slice then runs a March C- test on its six SRAMs
at the core clock, and ``lnk_active`` and ``ha_active`` fall. ``bist_done``
rises when all 48 SRAMs are tested, with ``bist_fail`` high if any failed.
Both hold until ``bist_en`` falls. The result of each SRAM stays in the
registers ``BIST_FAIL0`` (0x010, SRAMs 0 to 31) and ``BIST_FAIL1`` (0x014,
SRAMs 32 to 47) until the next run or core reset, where SRAM ``6s + k`` is
SRAM ``k`` of slice ``s`` (0 the tag array, 1 to 4 presence ways 0 to 3, 5
the pending list). The SRAMs hold test patterns afterwards, so a core reset
must follow a BIST run before functional traffic.

10. Power and IR drop
=====================

The power of the block at the SS corner, in mode ``func`` with the
pass-through bus idle, is listed below in mW. It was measured on the routed
netlists of final-slice-9 and final-top-3 with their SPEF and the
testbench's activity (run checks-power-19), and the block counts eight
slices at the power of ``u_slice0``. The SRAMs are the specification's power
at one access per cycle scaled by their enable duty in the same run, so
they are estimates. The reports of the hand-off (section 11) break each
figure down by class and by unit.

=========== ============ ============ ============ ============ ============
Load        Slice cells  Top's own    Block cells  Block SRAMs  Block
                         cells                     (estimate)
=========== ============ ============ ============ ============ ============
Full        3.268        11.405       37.553       38.166       75.719
Quarter     1.259        6.082        16.158       9.126        25.284
Idle        0.317        3.407        5.943        0            5.943
=========== ============ ============ ============ ============ ============

The specification limits standard-cell power at idle to 15% and at quarter
load to 40% of full load. The slice meets both (9.7% and 38.5%), and the
block does not (15.8% and 43.0%), because the top's clock tree draws
2.574 mW of the top's 3.407 mW at idle.

Static IR drop at 1.25 times full-load power, with the bumps of section 3,
is listed below (run checks-ir-11). The slice is fed at the crossings of the
top's M7 straps. A cell of a slice sees the top's drop at the slice's supply
terminal plus the slice's own drop, and the block's figure is the larger of
that sum over the eight slices and the top's own worst drop.

====== ================= ================= ================= ======================
Rail   Slice (share      Top (share        Block (limit      Worst point of the
       0.75%)            2.25%)            3%)               block
====== ================= ================= ================= ======================
VDD    0.861%            2.103%            2.103%            top clock buffer at
                                                             (1.1, 163.9) um
VSS    0.637%            2.341%            2.341%            top input buffer at
                                                             (0.7, 140.4) um
====== ================= ================= ================= ======================

Both worst points lie in the top's own rows at the west edge. The slice's
worst drop is at the supply terminal of its pending register file, and the
worst slice with the top's drop at its terminal reads 1.872% (VDD,
``u_slice4``) and 1.816% (VSS, ``u_slice0``). The SRAM power in these figures
is an estimate, and M8 and M9 are given 0.01 ohm per square, since the kit
gives them no resistance.

11. Hand-off files
==================

``make handoff`` writes the files below into ``build/handoff`` from the final
databases of both levels and the outputs of ``make checks``, with
``MANIFEST.txt`` naming for each file its run, its commit and its checksum,
and what in it rests on an estimate.

=========================================== ==================================================
File                                        Content
=========================================== ==================================================
``roc_top/roc_top.gds``                     layout of the block, slices included
``roc_top/roc_top.lef``                     abstract of the block, pins and obstructions
``roc_top/roc_top.v``                       routed netlist, slices as ``roc_slice`` instances
``roc_top/roc_top.spef``                    parasitics of the top, ending at the slice pins
``roc_top/roc_top.MODE.sdc``                constraints of ``func``, ``shift`` and ``bist``
``roc_top/roc_top.pins.txt``                every pin shape with its edge and layer
``roc_top/roc_top.port_registers.txt``      clock arrival at the port registers (section 4)
``roc_slice/roc_slice.gds``                 layout of the slice
``roc_slice/roc_slice.lef``                 abstract of the slice as the top reads it
``roc_slice/roc_slice_CORNER.lib``          timing views at ``ss``, ``tt`` and ``ff``
``roc_slice/roc_slice.v``, ``.spef``        routed netlist and parasitics of the slice
``roc_slice/roc_slice.MODE.sdc``            constraints of the slice's three modes
``power/LEVEL_LOAD.rpt``                    power of ``roc_slice``, ``roc_top`` (its own
                                            cells) and ``block`` at ``full``, ``quarter``
                                            and ``idle`` load
``ir/LEVEL_ir_NET.png``, ``LEVEL_ir.log``   IR maps of VDD and VSS and the figures
=========================================== ==================================================

The flow extracts one parasitic corner, because the kit has one set of
extraction rules, so one SPEF per level serves SS, TT and FF. The SRAM
macros have typical-only timing views and no layout in the GDS, and their
power in the reports and maps is the specification's estimate, as the
manifest states.

12. Open items
==============

The block is not signed off. The slice passes sign-off (SIGNOFF PASS, run
signoff-slice-13 on final-slice-9), and the top's last database,
final-top-3, leaves the items below open. They stand in ``signoff/pending``.

=================== ===================================================== =================
Item                Figure                                                Run
=================== ===================================================== =================
Setup at SS         -125.9 ps on 397 endpoints, from ``lnk_req0_valid``   signoff-top-4
                    into a router entry gate's enable                     (stopped)
Hold                -14.6 ps at FF on ``pt_in_data`` into stage 1;        signoff-top-4
                    -96.8 ps at SS in shift on ``s_axil_wdata`` and       (stopped)
                    ``s_axil_awaddr``
Port registers      up to 98.9 ps from the mean at SS (limit 50 ps);      signoff-top-3;
                    82.7 ps on the home-agent registers of final-top-3    handoff-1
Slew                149 pins over 320 ps at SS, worst 550.1 ps            signoff-top-4
Routing             163 router markers, 128 in one 20 um square of the    back-top-route-7
                    home-agent port's fence
LVS                 19 shorts                                             signoff-top-4
DRC                 2 markers of M4.S.2 in the windows read, on           signoff-top-3
                    final-top-2; not read on final-top-3
Flat timing         func setup -211.5 ps at SS, hold -69.6 ps at FF, on   checks-flat-4
                    final-top-2
Power ratios        block idle 15.8% and quarter 43.0% of full load       checks-power-19
                    (limits 15% and 40%)
IR drop             slice VDD 0.861% (share 0.75%) and top VSS 2.341%     checks-ir-11
                    (share 2.25%); the block's 2.341% is within 3%
=================== ===================================================== =================

The setup miss includes ``pt_in_valid`` into the clock gate of the
pass-through's stage 1, -80.6 ps against the south edge's 500 ps budget with
no hold buffer on the path. No flow change reaches it, so it needs an RTL
change or a smaller budget from the neighbour below.

Sign-off's own IR check passed at both levels on the previous databases
(slice 0.421%, run signoff-slice-10; top VDD 1.686% and VSS 1.562%, run
signoff-top-3). The top's sign-off run on final-top-3 (signoff-top-4) was
stopped before its end, so its DRC, routing, clock and IR checks were not
read on that database. The top's GDS of final-top-3 holds the slice layout
of final-slice-8, since final-slice-9 was finished after it, and the
manifest says so.
