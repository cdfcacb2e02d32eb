.. ==========================================================================
.. top.rst : micro-architecture of roc_top
.. ==========================================================================

=======================
Malachite-ROC top level
=======================

1. Design
=========

The top level ``roc_top`` joins the eight slices to the link layer, the home
agent, the register master and the pass-through bus. Every signal that leaves
the top for a port or a slice comes from a register, and every word that
reaches a slice is broadcast on its row's bus with a valid per slice. Slices
0 to 3 form the south row and slices 4 to 7 the north row, and each row has
its own command, completion, response and snoop buses.

The units are listed below with their size after the flow's synthesis (``make
build/flow/roc_top/synth.v``), read per unit from its Yosys report by ``tclsh
scripts/unit_sizes.tcl build/flow/roc_top/synth_stat.txt``. The counts are
ASAP7 cells of the flow's three threshold voltages at SS, with the flow's
clock gating, taken before floorplan, scan insertion, placement and repair.
The slices are black boxes and are not counted. A clock gate is counted with
the unit that instantiates it.

===================== ========================== ======= ====== ===========
Unit                  Module                     Cells   Flops  Clock gates
===================== ========================== ======= ====== ===========
Router                ``roc_router``             3,049   958    30
Gather                ``roc_gather``             1,920   348    10
Snoop merge           ``roc_snoop_merge``        873     121    2
Home-agent port       ``roc_ha_port``            3,060   1,277  44
Registers             ``roc_regs``               1,744   295    11
Idle control          ``roc_idle_ctrl``          117     36     0
BIST results          ``roc_mbist_ctrl``         182     50     1
Clock divider         ``roc_clock_divider``      8       1      2
Reset synchronizers   ``roc_reset_sync``         68      27     0
Pass-through          ``roc_passthrough``        2,346   1,154  36
Top shell             ``roc_top``                3       0      0
Total                                            13,370  4,267  136
===================== ========================== ======= ====== ===========

The clock divider holds the toggle register and two gates, the divider gate
that makes ``axil_clk`` and the handshake gate of section 4.1. The total is
below the estimate of 14,000 cells for the top in the Malachite-ROC
specification, section 7.5. Of the 4,267 flops, 4,112 (96.4%) sit behind a
clock gate other than the divider's two gates, as ``scripts/clock_gating.tcl``
counts them on the synthesized netlists. The divider's gates alone clock 9
flops, and 146 are on the ungated clock.

2. Pipeline
===========

2.1 Command and answer
----------------------

A command passes the registers below. The request is valid and ready on its
port in cycle 0, and edge *k* ends cycle *k*, as in the Malachite-ROC
specification, section 3.2.

====== =============== =========================================================
Edge   Unit            Registered result
====== =============== =========================================================
0      router          port register, one of two skid entries, and the
                       word's slice targets
1      router          command and completion slots on the target row, valid
                       per slice, credit count
1      idle control    wake of every slice that gets a word at edge 2
2 to 5 slice           input register to response queue
6      gather          grant port register
====== =============== =========================================================

An uncontended owned hit is granted in cycle 7. No register is added to the
command-credit loop or to the response-queue loop, so the credit returned by
a slice in a cycle is counted at the edge that ends it, and an answer is
taken in the cycle it is offered.

2.2 Other paths
---------------

The remaining paths are listed below with their registers in the top.

================================= ================================================ =========
Path                              Registers in the top                             Cycles
================================= ================================================ =========
completion slot to slice          port register, row register                      2
``ha_rsp`` to slice               landing register, steering register, row         3
                                  register and wake
``ha_snp`` to slice               4-entry queue, head register, row register and   3 or more
                                  wake
slice back-invalidate to          grant register, output register                  2
``lnk_snp``
slice acquire or release to       landing register, grant register, output         3
``ha_req``                        register
slice snoop answer to             landing register, grant register, output         3
``ha_srsp``                       register
``pt_in`` to ``pt_out``           stage 1, stage 2                                 2
================================= ================================================ =========

A snoop for a slice that has no room stays in the row register until the
slice takes it. The next snoop for the same row waits in the head register,
and the queue behind it waits too.

The four home-agent paths take one cycle more than in the first design,
because every word between the slices and the home-agent port passes a
register at the port's edge (section 3.4). None of these registers lies in a
credit loop. Outbound credits are spent at the grant, after the landing
register, and inbound credits are returned when a word leaves the ``ha_rsp``
landing register or the ``ha_snp`` queue, as before. A word that the home agent
sends in cycle *t* still adds to the owed count at edge *t* + 1 (for a snoop,
when the head register is free), and the credit pulse is loaded at edge
*t* + 2. The credit loops are as long as before, so the 4 inbound credits of
each channel need no change.

3. Units
========

3.1 Router
----------

Each request port has a skid buffer of two entries. The incoming word is
written into the entry at the write pointer, beside one-hot slice targets of
its command and of its two completion slots, which are decoded from the
incoming word ahead of the register. The send, steering and wake decisions of
the next cycle therefore start from registered targets and take no hash.
``lnk_reqN_ready`` is a register that is high when an entry will be free and
``lnk_active`` will be high in the next cycle. The head word leaves when it
carries no command or when its command's slice holds a credit for that port.
Nothing else holds a word back, so completion slots never wait behind a
recall. An entry's word and targets are loaded through four clock gates with
one enable (section 4.3).

The router keeps a credit count per slice and port. It is 4 after reset,
falls by one for each command sent and rises by one for each ``cmd_credit``
pulse. A register beside each count holds whether it is nonzero, so the send
decision reads no compare. A command goes to the slice given by the region hash of the interface
specification, section 1.1. A line done goes to slice ``id[8:6]`` and a
back-invalidate done to slice ``id[2:0]``, and the slice number is removed
from the id. A slot of kind 3 is dropped. A word that carries one or two such
slots raises ``ERRORS`` by one.

The row register holds, per port, the 58-bit command and the two 15-bit
slots. It loads only when one of its slices gets a word, and a slot of the
word that goes to the other row is loaded with valid low. Commands from one
port to one slice keep their order, because each port sends its head word
only.

3.2 Gather
----------

Each slice answer lands in a one-word skid register when it loses
arbitration, so ``rsp_ready`` is a register that is high while that skid
register is empty. Each grant port takes at most one answer per row per
cycle, chosen round robin among the row's four slices. Slot 0 takes the south
row's answer when there is one, and the north row's otherwise, so
``lnk_gntN_valid[1]`` implies ``lnk_gntN_valid[0]``. The grant id is
``{phase, slice, entry}`` for a granted answer and zero otherwise. An answer
held in a skid register leaves before the next answer of its slice.

Because a command port takes at most one command per cycle, one answer per
row is enough for the sustained rate of a grant port. A burst in which all
eight slices hold answers for one port drains at two answers per cycle.

3.3 Snoop merge
---------------

The snoop merge grants one slice per cycle, round robin, and the grant is a
register that is given only to a slice whose back-invalidate is already
waiting. The granted word crosses its row's shared bus into the output queue,
whose head is the ``lnk_snp`` register. A grant is given only when the queue
will have room, so every grant is a transfer. The snoop id is
``{serial, slice}``. One slice can send a back-invalidate every second cycle,
and two slices together fill the port.

3.4 Home-agent port
-------------------

The port is placed in the east channel, which spans the die height, so the
rows' wires reach it at opposite ends. Every path into the port therefore
ends at a register of the port after a few gates, and the arbitration, the
output multiplexers, the row loads and the wakes start from the port's own
registers.

Each slice's ``hareq`` and ``hasrsp`` words first land in a register of their
own, one per slice and channel. The ready to a slice is a register that is
high while that landing register is empty or its word is granted. The
outbound channels ``ha_req`` and ``ha_srsp`` are arbitrated separately, round
robin among the landed words, so a snoop answer never waits for ``ha_req``.
The grant is a register, given one cycle ahead to a landed word, and it
spends a credit when it is given. The granted word is loaded into the output
register at the end of the grant cycle. A slice can send a word every second
cycle, and each channel carries one word per cycle. Each channel has a credit
count of up to 31, which is zero while ``ha_active`` is low and rises with
each ``ha_req_credit`` or ``ha_srsp_credit`` pulse.

An ``ha_rsp`` word lands in one register, its slice is decoded into a
steering register in the next cycle, and the word reaches its slice's row
register in the cycle after that. No stage holds a word back, so one landing
register serves all four credits. A word with op 0 or 3 is dropped at the
steering register and counted in ``ERRORS``.

An ``ha_snp`` word enters a 4-entry queue, whose entries are loaded through
two clock gates each (section 4.3). The oldest word moves into a head
register, which also holds its slice decoded, when the head is empty or is
passed on in the same cycle. The head moves into its row's register when no
snoop valid of that row is registered high. The slices' ready pins are not
used for this choice, so a row takes a new snoop at most every second cycle,
while a snoop for the other row can pass. Both inbound words go to the slice
given by the region hash, and the wake of that slice is loaded with the row
register. The snoop wake is taken from the head and row registers, so a slice
is also woken while its snoop waits at the head and for one cycle after it
takes the snoop.

Each inbound channel keeps a count of credits owed to the home agent. The
count is 4 while ``ha_active`` is low, so the first four cycles of
``ha_active`` return the four credits, and each word that leaves the
``ha_rsp`` landing register or the ``ha_snp`` queue adds one more. One
credit is returned per cycle. The queue and the head register are emptied
and the count set back to 4 whenever ``ha_active`` falls.

3.5 Registers
-------------

The register slave runs on ``axil_clk`` and holds the write address, the
write data and the read address in registers that load only on a transfer.
A write is done once both have arrived, and ``bresp`` is OKAY only for
``IDLE_EN``. ``rvalid`` rises at the ``axil_clk`` edge after the one that takes the read
address.
``IDLE_EN`` takes ``wdata[7:0]`` when ``wstrb[0]`` is set.

The six event counters are core-domain registers. The pulses of one event
are added up in one cycle and added to the counter in the next, so a counter
reads its events about two cycles late. ``ERRORS`` adds the slices' error
pulses to one pulse per request port and one from the home-agent port.
``STATUS``, the BIST results and the counters are read directly from
core-domain registers that the core reset clears, on the one-cycle path
from ``clk`` to ``axil_clk``.

3.6 Idle control and port activity
----------------------------------

The wake of a slice is the OR of the router's and the home-agent port's
requests for it, registered at the edge that loads the word's row register.
The home-agent port forms its requests from its steering, head and row
registers, so only a few gates and the wire from the east channel lie before
the wake register on that side.
The idle enables are ``IDLE_EN`` registered on ``clk``. The slices'
``clock_stopped`` and ``init_done`` are registered for ``STATUS``.

``lnk_active`` and ``ha_active`` are loaded from one register that runs a
cycle ahead of them, which the router and the home-agent port also use for
their readies and credits. It rises when all slices are initialized,
``bist_en`` is low, no BIST has run since the core reset, and the flush is
complete. The flush is complete when ``lnk_flush_done`` is high after it has
been seen low while ``lnk_active`` was low. That record of the low is not
cleared by the core reset, because the link layer may lower and raise
``lnk_flush_done`` while the core reset is still applied. It is cleared
while ``lnk_active`` is high.

3.7 BIST results
----------------

``bist_done`` is high while ``bist_en`` is high and every slice is done, and
``bist_fail`` is high with it when any SRAM failed. Each slice's six results
are loaded into bits ``6s`` to ``6s + 5`` of ``BIST_FAIL0`` and
``BIST_FAIL1`` while ``bist_en`` is high, as zero until that slice is done,
and are held after ``bist_en`` falls.

3.8 Pass-through
----------------

Each stage has a valid register, reset by the core reset, and 576 data
registers in 18 groups of 32 bits. Each group has a clock gate in each stage,
enabled by the valid of the stage before (section 4.3). The output is
therefore low during a core reset and in the two cycles after it.

4. Clocks and resets
====================

4.1 AXI clock
-------------

A register on ``clk`` toggles every cycle and enables the divider's clock
gate, whose output is ``axil_clk``, so each edge of ``axil_clk`` falls on an
edge of ``clk``. The same net drives ``axil_clk_out``. ``test_mode`` opens the
gate. The toggle register is held only while both synchronized resets are
asserted, and the core reset is not ORed into the gate's enable.

A second gate, ``u_handshake_gate``, clocks the registers of
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` (``axil_handshake_clk``). Its enable is the toggle
register, ORed with the held divider while the AXI-domain reset is applied.
Those registers then load zero at every ``clk`` edge, so they are low during
a power-up reset although ``axil_clk`` has no edge.

4.2 Resets
----------

The resets made in the top are listed below. All are synchronous, and all are
active low.

======================= ================================= ===========================
Reset                   Source                            Used by
======================= ================================= ===========================
core reset              ``rst_n`` through two flops       divider
                        on ``clk``
core reset copies       one register per slice and per    that slice or unit
                        unit, loaded from the core reset
AXI pin reset           ``axil_rst_n`` through two        divider, AXI reset stretch
                        flops on ``clk``
AXI-domain reset        stretch counter on ``clk``        AXI registers, divider
AXI open                stretch counter on ``clk``        AXI ready registers
======================= ================================= ===========================

The stretch counter starts when the synchronized ``axil_rst_n`` rises and
counts core cycles. The table below gives the state after each core edge.

========================= ============================== ========================
Core edges after the      AXI-domain reset               Ready registers
synchronized pin rises
========================= ============================== ========================
0 to 6                    applied                        held low
7                         applied                        may load high
8 and later               released                       follow the slave
========================= ============================== ========================

The AXI registers therefore see four ``axil_clk`` edges in reset after the
pin is synchronized, also when both pins are released together, and a
transfer can be taken at the fifth. When ``axil_rst_n`` is asserted, the
ready registers fall at the first ``axil_clk`` edge and the reset is applied
from the second, so no transfer is taken at an edge that resets the
registers behind it.

4.3 Clock gates with enables from input ports
---------------------------------------------

A clock gate takes its clock ahead of its registers by the insertion delay
of the tree below it. Where the gate's enable comes from an input port in the
same cycle, that lead is lost from the port's input budget. On the routed top
of final-top-3 the gates of whole pass-through stages and of whole router and
snoop queue entries were clocked 190 to 330 ps ahead of their registers, and
``lnk_req0_valid``, ``ha_snp_valid`` and ``pt_in_valid`` missed setup at SS
by 125.9, 101.1 and 80.6 ps (signoff-top-4).

These registers are therefore loaded through gates of at most 32 bits each,
which share the enable of the register they replace, so that each gate is
placed with its registers and takes its clock near theirs. No register stage
and no cycle is added. The group width is the parameter ``GROUP_W`` of each
module. The groups are listed below, with the names by which a gate and its
registers are matched (``k`` is the group).

===================== ====================== ============= ========================================== ========================================
Registers             Enable                 Groups        Gate of group ``k``                        Registers of group ``k``
===================== ====================== ============= ========================================== ========================================
pass-through stage 1  ``pt_in_valid``        18 of 32 bits ``g_group[k].u_stage1_gate``               ``stage1_data[32k+31:32k]``
pass-through stage 2  ``stage1_valid``       18 of 32 bits ``g_group[k].u_stage2_gate``               ``pt_out_data[32k+31:32k]``
router entry ``e`` of accepted word at the   3 of 32 bits, ``g_port[p].g_entry[e].g_group[k].u_gate`` ``g_port[p].g_entry[e].g_group[k].bits``
port ``p``            write pointer          1 of 24 bits
snoop queue entry     ``ha_snp`` word at the 2 of 21 bits  ``g_snp_entry[e].g_group[k].u_gate``       ``g_snp_entry[e].g_group[k].bits``
``e``                 write pointer
===================== ====================== ============= ========================================== ========================================

Groups 0 to 2 of a router entry hold the word and group 3 its command and slot
targets. The pass-through's registers keep the names ``stage1_data`` and
``pt_out_data`` because the flow places each of them at the x of the pin of
the same bit. Group ``k`` of stage 2 holds the same bits as group ``k`` of
stage 1, although its enable comes from a register.

4.4 Clock distribution
----------------------

The clock enters on the south edge at the die's centre line. A trunk of
strong buffers, placed by the flow at fixed points, carries it up the central
column channel to the die's centre and along the spine in an H to one point
above each slice column. Each column point drives the clock pins of its two
slices and a tap for the top's own clock gates and register groups in that
quarter of the die, so that a slice and the top's registers beside it share
the clock down to the column point. The trunk's nets are routed at twice the
default spacing from M4 up, at the layers' minimum widths, because the kit
allows no other width below five times the minimum.

The tree builder builds only the nets below the taps, each as a tree of its
own. A gate's subtree that comes out early is brought to the mean of the
top's registers by buffers between the gate and its registers, which stop
with the gate, and a late one has its gate's clock moved up the tree. The
slices' registers sit at the clock pin's arrival plus the slice's own mean
latency, and buffers after a column point bring them to the top's mean if
they fall short.

The divider gate of ``axil_clk`` and the handshake gate beside it share one
clock net, which is moved up the tree until the AXI4-Lite registers reach the
core registers' mean. Buffers below the handshake gate bring its five
registers to the mean of the AXI4-Lite registers. The figures of the tree
stage are listed below.

=============================================== ==================== ==================== ====================
Figure at SS, tree stage                        back-top-cts-10      back-top-cts-13      back-top-cts-18
=============================================== ==================== ==================== ====================
Mean register latency                           883.1 ps             527.4 ps             515.0 ps
Register latency range                          834.0 to 996.8 ps    483.9 to 601.0 ps    475.3 to 601.6 ps
Slice clock pins                                485.3 to 525.0 ps    260.6 to 269.5 ps    246.2 to 252.7 ps
Delay buffers ahead of the gates                165                  0                    0
Clock cells ahead of the gates, with the gates  2.539 mW             2.274 mW             not measured
Hold buffers                                    7,333                3,832                3,378
=============================================== ==================== ==================== ====================

4.5 Straps and column channels
------------------------------

Each M7 strap over the rows drops to the rails through a via stack at every
rail, with one cut per level, so that its pads on M3 to M6 leave nearly
every track under the strap open. The straps stand at an offset of
2.0 um, which puts the first VDD strap 7.5 um from the west edge and keeps
the static drop of the rails there within the sign-off limit. The column channels
between the slices of a row have no rows, so the global router holds back
0.9 of M3 and of M5 there and the long runs from the spine to the edge
channels go up to M7.

5. Decisions
============

The points below were left open by the interface specification or were
changed from the Malachite-ROC specification, and were decided as stated.

* ``ha_rsp`` has one landing register instead of a 4-entry queue, because
  every response moves on in the next cycle. The home agent still holds
  4 credits.
* The gather takes one answer per row per grant port each cycle, because an
  eight-way choice of two answers was 13 gate levels from the slice pins.
  Two answers per port and cycle remain possible, one from each row.
* The snoop merge grants a slice one cycle ahead, for a word that is already
  waiting, and both outbound home-agent channels grant one cycle ahead for a
  word that has landed. Their readies are then registers, at the cost of one
  transfer every second cycle per slice.
* Every word between the slices and the home-agent port passes a register at
  the port's edge, and the port's wakes start from its own registers. The
  first placement of the top took slice pins through the arbitration and the
  row merge to the output registers in one cycle, along the full height of
  the east channel, and missed setup by 741.6 ps. The four home-agent paths
  are one cycle longer for it, and the hit latency is unchanged.
* Inbound credits are returned from an owed count. Credits freed during the
  first four cycles of ``ha_active`` follow the initial four, so at most one
  credit is returned per cycle.
* The AXI ready registers have their own release, one ``axil_clk`` edge
  ahead of the AXI-domain reset. A ready formed from the reset by a gate would
  put a ``clk`` to ``axil_clk_out`` path of one core cycle on the output.
* A request word with two bad slots counts once in ``ERRORS``, as the
  interface specification, section 5, allows.

6. Checks
=========

Verilator lint with all warnings is clean on the top's own files, with the
slice shell, except for one MULTIDRIVEN warning on ``pt_out_data``. Each
group of the pass-through writes its part of that vector from its own gated
clock, and the vector is kept whole for the flow (section 4.3).
Synthesis finds no latch and no net with more than one driver. With the
slice as a black box and ideal wires, OpenSTA at SS gives the worst top path
66 ps of slack. It also leaves the margin below for the wire from a slice
pin to the top register, with the slice's output budget of 700 ps of the
cycle. These figures assume buffered high-fanout nets, because the reset and
several selects are not yet buffered in the synthesized netlist.

=================================== ===============
From slice pin                      Slack (ps)
=================================== ===============
``rsp_valid``, ``rsp_data``         161
``events``                          174
``hareq_valid``                     189
``hasrsp_valid``                    169
``snp_valid``                       234
``hasnp_ready``                     285
=================================== ===============

The slack figures of the home-agent pins predate the port's landing
registers. After that change the synthesized top was timed again at SS with
ideal wires (run rtl-ha-1, against rtl-ha-0 on the RTL before it). The
longest paths of the home-agent port are listed below as the number of cells
between start and end point.

=================================================== ======== ========
Path                                                Before   After
=================================================== ======== ========
Slice pin into a register of the port               10       4
Slice ready pin to a wake register                  11       none
Snoop read pointer to a wake register               13       none
Port register to a wake register                    13       5
Port register to a register of the port             12       11
Grant register to ``ha_req`` or ``ha_srsp`` data    6        5
=================================================== ======== ========

The longest paths that remain start and end inside the port (snoop queue
pointer to the head register, 11 cells, and row valids to the owed credit
count, 9 cells), so they carry no wire from a slice.

A four-state Icarus run of the top with the slice shell leaves no control
output unknown once both resets are released and the flush handshake is
done. The flush record of section 3.6 is unknown at power-up until
``lnk_flush_done`` is first seen low. The answers, snoops and home-agent
requests of real slices have not yet been run through the top, because the
slice does not yet answer commands.
