.. ==========================================================================
.. interface.rst : ports, transfers and registers of Malachite-ROC
.. ==========================================================================

=====================================
Malachite-ROC interface specification
=====================================

1. Design
=========

Malachite-ROC is the region ownership cache of one x16 CXL port. It records
which 4 KB regions of host memory the attached accelerator owns, so a
streaming DMA line into an owned region is granted without a home-agent
lookup. The block ``roc_top`` contains eight identical slices (``roc_slice``,
instances ``u_slice0`` to ``u_slice7``) and the logic that routes requests to
them and gathers their answers.

This document defines every port of ``roc_top`` and of ``roc_slice``, the
transfers on them, the outcome wherever two requests meet on one address or
resource, the behaviour of each reset, and the registers. The Malachite-ROC
specification (the plan) gives the internal structure, sizing, floorplan and
clocking.

1.1 Addresses
-------------

Addresses are 46-bit host physical addresses (HPA). The fields below are used
throughout.

=================== ============== ======== =====================================
Field               HPA bits       Width    Use
=================== ============== ======== =====================================
line address        HPA[45:6]      40       names a 64-byte line
region address      HPA[45:12]     34       names a 4 KB region (line[39:6])
line in region      HPA[11:6]      6        line[5:0]
set index           HPA[19:12]     8        region[7:0]
stored tag          HPA[45:20]     26       region[33:8]
=================== ============== ======== =====================================

A region belongs to exactly one slice. The slice number is the XOR of the
twelve 3-bit groups of the region address, with region bits 34 and 35 taken
as zero::

    slice = region[2:0] ^ region[5:3] ^ region[8:6] ^ ... ^ region[32:30] ^ {2'b00, region[33]}

1.2 Conventions
---------------

A valid/ready channel transfers a word in every cycle in which both valid and
ready are high at the rising edge of its clock. Valid never waits for ready,
and once valid is high the word holds until it is taken. A credited channel
has no ready: the sender may assert valid only while it holds a credit, spends
one credit per word, and the receiver returns one credit in each cycle in which
its credit signal is high. Every output of ``roc_top`` comes from a register,
and every input lands on a register, except the forwarded clock
``axil_clk_out`` and the scan outputs, whose chains the flow stitches.

2. Ports of roc_top
===================

The table below lists the ports by edge. Budgets are input and output delays
counted from the mean clock arrival at the port registers.

=========================== ===== ======== ========= ======== ==========================================
Port                        Dir   Width    Edge      Clock    Description
=========================== ===== ======== ========= ======== ==========================================
``lnk_req0_valid``          in    1        west      clk      request port 0 valid
``lnk_req0_ready``          out   1        west      clk      request port 0 ready
``lnk_req0_data``           in    96       west      clk      request word (section 3.1)
``lnk_req1_valid``          in    1        west      clk      request port 1 valid
``lnk_req1_ready``          out   1        west      clk      request port 1 ready
``lnk_req1_data``           in    96       west      clk      request word
``lnk_gnt0_valid``          out   2        west      clk      grant port 0, one bit per slot
``lnk_gnt0_data``           out   56       west      clk      two grant slots (section 3.2)
``lnk_gnt1_valid``          out   2        west      clk      grant port 1, one bit per slot
``lnk_gnt1_data``           out   56       west      clk      two grant slots
``lnk_snp_valid``           out   1        west      clk      back-invalidate snoop valid
``lnk_snp_ready``           in    1        west      clk      back-invalidate snoop ready
``lnk_snp_data``            out   50       west      clk      snoop word (section 3.3)
``lnk_active``              out   1        west      clk      block ready for link traffic
``lnk_flush_done``          in    1        west      clk      link layer holds no line of this block
``ha_req_valid``            out   1        east      clk      home-agent request valid
``ha_req_data``             out   36       east      clk      acquire or release (section 4.1)
``ha_req_credit``           in    1        east      clk      request credit return
``ha_rsp_valid``            in    1        east      clk      home-agent response valid
``ha_rsp_data``             in    36       east      clk      acquire response
``ha_rsp_credit``           out   1        east      clk      response credit return
``ha_snp_valid``            in    1        east      clk      conflict snoop valid
``ha_snp_data``             in    42       east      clk      conflict snoop
``ha_snp_credit``           out   1        east      clk      snoop credit return
``ha_srsp_valid``           out   1        east      clk      snoop response valid
``ha_srsp_data``            out   43       east      clk      snoop response
``ha_srsp_credit``          in    1        east      clk      snoop response credit return
``ha_active``               out   1        east      clk      block ready for home-agent traffic
``s_axil_awvalid``          in    1        north     axil_clk write address valid
``s_axil_awready``          out   1        north     axil_clk write address ready
``s_axil_awaddr``           in    12       north     axil_clk write byte address
``s_axil_wvalid``           in    1        north     axil_clk write data valid
``s_axil_wready``           out   1        north     axil_clk write data ready
``s_axil_wdata``            in    32       north     axil_clk write data
``s_axil_wstrb``            in    4        north     axil_clk write byte strobes
``s_axil_bvalid``           out   1        north     axil_clk write response valid
``s_axil_bready``           in    1        north     axil_clk write response ready
``s_axil_bresp``            out   2        north     axil_clk write response
``s_axil_arvalid``          in    1        north     axil_clk read address valid
``s_axil_arready``          out   1        north     axil_clk read address ready
``s_axil_araddr``           in    12       north     axil_clk read byte address
``s_axil_rvalid``           out   1        north     axil_clk read data valid
``s_axil_rready``           in    1        north     axil_clk read data ready
``s_axil_rdata``            out   32       north     axil_clk read data
``s_axil_rresp``            out   2        north     axil_clk read response
``axil_clk_out``            out   1        north     axil_clk forwarded AXI4-Lite clock
``pt_in_valid``             in    1        south     clk      pass-through valid in
``pt_in_data``              in    576      south     clk      pass-through data in
``pt_out_valid``            out   1        north     clk      pass-through valid out
``pt_out_data``             out   576      north     clk      pass-through data out
``clk``                     in    1        south     clk      core clock, 1.0 GHz
``rst_n``                   in    1        south     none     core reset, active low, asynchronous
``axil_rst_n``              in    1        south     none     AXI4-Lite reset, active low, asynchronous
``test_mode``               in    1        south     static   holds clock gates open, bypasses nothing else
``scan_en``                 in    1        south     clk      selects scan shift
``scan_in``                 in    10       south     clk      scan chain inputs
``scan_out``                out   10       south     clk      scan chain outputs
``bist_en``                 in    1        south     static   starts and holds memory BIST
``bist_done``               out   1        south     clk      memory BIST finished
``bist_fail``               out   1        south     clk      some SRAM failed memory BIST
=========================== ===== ======== ========= ======== ==========================================

The budgets per interface are listed below.

================== ============ ====================================================
Interface          Budget       Note
================== ============ ====================================================
``lnk_*``          400 ps       link layer beside the west edge
``ha_*``           550 ps       home agent across the die
``s_axil_*``       900 ps       against ``axil_clk``, 2.0 ns
``pt_*``           500 ps       each edge
``scan_*``         2.0 ns       in scan shift, against ``scan_clk`` (10 ns)
``bist_done/fail`` 500 ps       read by the tester after the run
================== ============ ====================================================

Scan chain ``k`` for ``k`` from 0 to 7 runs through slice ``k``. Chains 8
and 9 run through the top's own registers.

3. Link interface
=================

3.1 Request word
----------------

Each request port carries one 96-bit word per transfer. A word holds one
command and two completion slots, and any of the three may be empty. A word
whose command and slots are all empty is accepted and has no effect.

================ ========== ====== ===================================================
Field            Bits       Width  Meaning
================ ========== ====== ===================================================
opcode           [95:94]    2      0 no command, 1 read line, 2 write line, 3 reserved
tag              [93:78]    16     requester tag, returned in the grant
line             [77:38]    40     line address HPA[45:6]
slot 1           [37:19]    19     completion slot 1
slot 0           [18:0]     19     completion slot 0
================ ========== ====== ===================================================

Read and write commands are handled alike. A command with the reserved
opcode is answered ``denied`` and counted as a protocol error. Each
completion slot has the layout below.

================ ========== ====== ===================================================
Field            Bits       Width  Meaning
================ ========== ====== ===================================================
valid            [18]       1      slot holds a completion
kind             [17:16]    2      0 line done, 1 back-invalidate done (clean),
                                   2 back-invalidate done (data written back),
                                   3 reserved (ignored, counted as a protocol error)
id               [15:6]     10     grant id (line done) or snoop id (back-invalidate)
line             [5:0]      6      line in region of the completed line
================ ========== ====== ===================================================

A line done ends the accelerator's transaction on a granted line and frees its
tracker entry. The accelerator must send the line done of every grant, and
the answer to every back-invalidate, within a bounded time that never depends
on the answer to another command, because a recall waits for both. The accelerator still holds the line afterwards, until a
back-invalidate for it is answered. A back-invalidate done tells that the
accelerator no longer holds the line and that any data has reached memory.

The grant id and the snoop id are laid out as follows.

=========== ============================== =========================================
Id          Bits                           Meaning
=========== ============================== =========================================
grant id    [9] phase, [8:6] slice,        phase toggles at each allocation of the
            [5:0] tracker entry            entry, so a stale line done is detected
snoop id    [9:3] recall serial,           serial counts the recalls of that slice,
            [2:0] slice                    modulo 128
=========== ============================== =========================================

A line done is taken only if its slice and entry name a valid tracker entry
whose phase and line in region equal the slot's. A back-invalidate done is
taken only if its serial is that of the slice's running recall and a
back-invalidate for that line is outstanding. Any other completion is ignored
and counted as a protocol error.

3.2 Grant ports
---------------

Every command is answered exactly once, on the grant port with the number of
the request port that carried it. A grant port has no back-pressure and
carries up to two answers per cycle. Slot 0 is filled first, so
``lnk_gntN_valid[1]`` implies ``lnk_gntN_valid[0]``. Slot ``k`` occupies
``lnk_gntN_data[28k+27:28k]``.

================ ========== ====== ===================================================
Field            Bits       Width  Meaning
================ ========== ====== ===================================================
tag              [27:12]    16     tag of the command
status           [11:10]    2      0 granted, 1 retry, 2 denied (3 is never sent)
id               [9:0]      10     grant id when granted, zero otherwise
================ ========== ====== ===================================================

``granted`` gives the accelerator the line until its line done. ``retry``
means that the command was not taken and must be sent again; it leaves no
state behind. ``denied`` means the command will never be granted: the opcode
was reserved, or the home agent refused the region.

3.3 Snoop port
--------------

The block sends a back-invalidate for each line that the accelerator may hold
in a region under recall. The snoop word is shown below.

================ ========== ====== ===================================================
Field            Bits       Width  Meaning
================ ========== ====== ===================================================
id               [49:40]    10     snoop id
line             [39:0]     40     line address to write back and invalidate
================ ========== ====== ===================================================

The accelerator answers every snoop exactly once with a back-invalidate done
that carries the snoop id and the line in region, in any order and after any
delay, whether or not it holds the line. The block sends a back-invalidate for
a line only while no tracker entry for that line is valid, that is after the
line done of its last grant. The grant and snoop ports therefore need no
mutual order.

3.4 Active and flush
--------------------

``lnk_active`` is low while the core domain is in reset, during the
initialization that follows, and until the flush handshake below is complete. While it is
low, ``lnk_req0_ready`` and ``lnk_req1_ready`` are low, no grant or snoop is
sent, and the link layer must drop every grant, snoop and completion that is
outstanding with this block. The link layer may withdraw a request word that
it offers while ``lnk_active`` is low. The link layer must then lower ``lnk_flush_done``, write back
and invalidate every line that the accelerator holds under this block's
grants, and raise ``lnk_flush_done`` when that is complete. The block takes
the flush as complete only when it has seen ``lnk_flush_done`` low and then
high, both while ``lnk_active`` was low, so a level left high from an earlier
flush is never taken for a new one. The block reads ``lnk_flush_done`` only
while ``lnk_active`` is low. A low level seen while the core reset is applied
counts, and the record of it is unknown at power-up until ``lnk_flush_done``
is first seen low.

``lnk_active`` and ``ha_active`` rise in the same cycle, once every slice has
written its tag array invalid and its presence vectors zero (256 cycles after
the synchronized reset ends) and the flush is complete. At the pins,
``lnk_active`` rises at the 262nd rising edge of ``clk`` at which ``rst_n`` is
high, counting the first such edge as the first, when the flush is complete
by then. After a BIST run they
stay low until the next core reset. The request ports can accept a word in that
first cycle.

4. Home-agent interface
=======================

4.1 Channels
------------

Four credited channels connect the block to the home agent. They are separate
message classes with separate credits, so a snoop is never blocked behind a
request. Each channel keeps its own order. No ``ha_srsp`` word ever waits for
an ``ha_req`` credit or for an ``ha_req`` word to leave.

=========== ===== ============================================== ===============
Channel     Dir   Data                                           Credits held by
=========== ===== ============================================== ===============
``ha_req``  out   [35:34] op (1 acquire, 2 release),             block, returned
                  [33:0] region                                  by home agent
``ha_rsp``  in    [35:34] op (1 acquire granted, 2 acquire       home agent, 4
                  refused), [33:0] region
``ha_snp``  in    [41:34] snoop tag, [33:0] region               home agent, 4
``ha_srsp`` out   [42] held, [41:34] snoop tag, [33:0] region    block, returned
                                                                 by home agent
=========== ===== ============================================== ===============

An ``ha_rsp`` word with op 0 or 3, or for a region that no slice is
acquiring, is dropped and counted as a protocol error. The home agent must
return outbound credits without waiting for any snoop answer. The home agent may grant
up to 31 credits on each outbound channel.

4.2 Credits and activity
------------------------

While ``ha_active`` is low the block holds no outbound credit and sends
nothing, and the home agent must drop every message and credit that is
outstanding with this block. When ``ha_active`` rises, the block returns its 4
credits on ``ha_rsp_credit`` and on ``ha_snp_credit``, one in each of the first
four cycles, and afterwards one for each word it takes. Credits freed during
those four cycles are returned after them. The home agent starts returning
outbound credits when ``ha_active`` rises. When
``ha_active`` rises after a core reset, the home agent must treat every region
that it recorded as owned by this block as released. This is safe because
``ha_active`` rises only after ``lnk_flush_done``, when the accelerator holds
no line of this block.

4.3 Snoops, acquires and releases
---------------------------------

A snoop asks the block to give up a region. The block answers each snoop
exactly once on ``ha_srsp`` with its snoop tag and region. ``held`` is 1 if
the region was owned and has been recalled, and 0 if it was not owned. The
home agent sends at most one snoop per region until it has the answer.

The block sends an acquire only for a region that it does not own and of
which the accelerator holds no line. An acquire therefore also ends any
snoop of that region to this block that the home agent has not yet seen
answered: the home agent must take the acquire as the answer to that snoop,
and ignore the ``ha_srsp`` word that still follows for it. For the same
reason the home agent must take an acquire for a region that it records as
owned by this block as the end of that ownership, because the block may have
given the region up in a snoop answer that the home agent dropped. The home agent
sends an acquire response without waiting for any snoop answer.

A release is sent after a victim region has been recalled, when its way is
taken for a new region. The acquire for the new region follows the release on
``ha_req``, so the home agent sees them in that order. The home agent must
take ``held`` = 0 for a region whose release it has not yet received, and
treat the release that follows as the end of ownership.

5. AXI4-Lite registers
======================

The register slave is clocked by ``axil_clk``, the core clock divided by two,
which the block forwards on ``axil_clk_out`` for the register master to use.
It accepts one write and one read at a time, takes the write address and data
in either order, and answers a write once it has both. Address bits [1:0] are
ignored. An access to an address not listed, and a write to a read-only
register, is answered SLVERR (``2'b10``) and has no effect, and such a read
returns zero. All other accesses are answered OKAY.

The register map is shown below. Counters are 32 bits wide, wrap, and are
cleared by the core reset. Bits not listed read as zero and ignore writes.

========= ============== ===== ========== ==================================================
Address   Name           Type  Reset      Content
========= ============== ===== ========== ==================================================
0x000     ``ID``         RO    0x524F0100 identification and version
0x004     ``STATUS``     RO    0x00000000 [0] lnk_active, [1] ha_active, [2] bist_done,
                                          [3] bist_fail, [15:8] slice clock stopped,
                                          [23:16] slice initialized
0x008     ``IDLE_EN``    RW    0x000000FF [7:0] slice may stop its clock when idle
0x010     ``BIST_FAIL0`` RO    0x00000000 [31:0] SRAMs 0 to 31 failed memory BIST
0x014     ``BIST_FAIL1`` RO    0x00000000 [15:0] SRAMs 32 to 47 failed memory BIST
0x020     ``GRANTS``     RO    0x00000000 commands answered granted
0x024     ``RETRIES``    RO    0x00000000 commands answered retry
0x028     ``DENIALS``    RO    0x00000000 commands answered denied
0x02C     ``ACQUIRES``   RO    0x00000000 acquires sent to the home agent
0x030     ``RECALLS``    RO    0x00000000 recalls started (snoops and victims)
0x034     ``ERRORS``     RO    0x00000000 protocol errors (sections 3.1, 4.1, 9.9)
========= ============== ===== ========== ==================================================

``ERRORS`` rises by one for each word or message that carries a protocol
error, and by at most one per source per cycle, so two bad slots of one word
may count once. The sources are each request port, the home-agent port and
each slice. A slice counts one error per cycle and holds up to 15 more, so
errors that reach one slice faster than that are counted only up to that
backlog. SRAM number ``6s + k`` is SRAM ``k`` of slice ``s``: 0 the tag array, 1 to 4
presence ways 0 to 3, 5 the pending list. A write to ``IDLE_EN`` uses byte
strobe 0 only. ``STATUS``, the BIST results and the counters read their
reset values while the core domain is in reset.

6. Pass-through
===============

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and
``pt_in_data`` exactly two cycles later. The data registers load only when
the valid of the stage before them is high, so data is undefined while valid
is low. While the core domain is in reset, and in the first two cycles after
it, ``pt_out_valid`` is low.

7. Test and memory BIST
=======================

``test_mode`` is static. It holds every clock gate open, including the AXI
clock divider's, and is low in functional operation. ``scan_en`` selects
scan shift, during which the chains shift on ``clk`` at 100 MHz.

``bist_en`` is static during a BIST run. When it rises with the core domain
out of reset, every slice runs a March C- test on its six SRAMs through their
wrappers at the core clock, and the link and home-agent ports stop taking
traffic (``lnk_active`` and ``ha_active`` fall). ``bist_done`` rises when all
48 SRAMs are tested, at the 2,562nd rising edge of ``clk`` at which
``bist_en`` is high, counting the first such edge as the first, and
``bist_fail`` is high with it if any SRAM failed.
Both hold until ``bist_en`` falls, and the per-SRAM results stay in
``BIST_FAIL0`` and ``BIST_FAIL1`` until the next run or core reset. The SRAMs
hold test patterns afterwards, so a core reset must follow a BIST run before
functional traffic.

8. Resets
=========

Both reset pins are asynchronous and are each taken through a two-flop
synchronizer on ``clk``. Each pin must be low for at least two ``clk``
periods while ``clk`` runs. A synchronized core reset of a single cycle is
held low for a second cycle, because a slice whose clock is stopped opens its
root gate at the first edge of its reset and resets its registers at the
second. A longer reset ends at the same edge as without that stretch. The
slice's ``rst_n`` must therefore be low at two edges or more. The core reset
is then registered once more beside each slice and each unit of the top, because a single flop cannot
carry it across the die to every slice within one cycle at the slow corner.
All copies load at the same edge, so every register of the core domain enters
and leaves reset in the same cycle. All registers are reset synchronously. No
port accepts a transfer while the logic behind it is in reset.

8.1 Core reset alone
--------------------

While the synchronized ``rst_n`` is low, every register of the core domain
is reset: all slice state (tracker, queues, pending lists, acquire tables,
recall engines), the router, gather, snoop merge, home-agent port, idle
control, BIST controller and counters. The outputs then hold the values below.

========================================== ==========
Output                                     Value
========================================== ==========
``lnk_req0_ready``, ``lnk_req1_ready``     0
``lnk_gnt0_valid``, ``lnk_gnt1_valid``     0
``lnk_snp_valid``                          0
``lnk_active``, ``ha_active``              0
``ha_req_valid``, ``ha_srsp_valid``        0
``ha_rsp_credit``, ``ha_snp_credit``       0
``pt_out_valid``                           0
``bist_done``, ``bist_fail``               0
========================================== ==========

The AXI4-Lite domain keeps its clock and its registers (``IDLE_EN`` keeps its
value), and it keeps answering accesses. After the reset the slices write
their tag arrays invalid, and the ports open as section 3.4 states. Lines
that the accelerator held before the reset are written back by the link
layer before ``lnk_active`` rises, and the home agent takes this block's
regions as released when ``ha_active`` rises. Snoops that the home agent
dropped while ``ha_active`` was low must not be completed before it rises.
``lnk_req0_ready`` and ``lnk_req1_ready`` are low from the fourth ``clk`` edge
after ``rst_n`` falls, which is two synchronizer stages and the copy register.
Words taken before then are lost with the rest of the state, as the link
layer drops everything when ``lnk_active`` falls.

8.2 AXI4-Lite reset alone
-------------------------

While the AXI reset is applied, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low,
and ``IDLE_EN`` returns to its reset value. The core domain and its traffic
are not affected, and ``axil_clk`` keeps running. The reset applied to the AXI
domain is the synchronized ``axil_rst_n`` held for 8 further core cycles (4
``axil_clk`` edges). A transfer that is offered from the first ``axil_clk``
edge after ``axil_rst_n`` is released is held until the ready outputs rise,
at most 8 ``axil_clk`` edges later, and is then accepted.

8.3 Both resets
---------------

While both synchronized resets are low, the clock divider is held and
``axil_clk`` stops. When either ends, the divider restarts, and the AXI domain
stays in reset for 8 core cycles (4 ``axil_clk`` edges) after the restart, so
its registers are reset by clock edges even if both pins were released
together. The divider's clock gate is not opened by the core reset, so
``axil_clk`` never runs at the core frequency. While ``axil_clk`` is stopped
the AXI4-Lite outputs keep their values, which are unknown at power-up, so
power-up must assert both resets and the register master must not start a
transfer before ``axil_rst_n`` is released.

9. Outcomes where requests meet
===============================

The rules below state the outcome wherever two requests meet on one address
or resource. Where the order is free, both orders are correct and a testbench
must accept either.

9.1 One line
------------

At most one grant of a line is outstanding at any time: a line is granted only
while no tracker entry holds it and no grant of it is still in the slice's
pipeline. A command for a line with an outstanding grant is answered
``retry``. A command that reaches the slice in the same cycle as the line done
of that line may be answered ``granted`` or ``retry`` (free). Commands from one
request port to one slice are looked up in the order they were accepted.
Commands from the two ports in the same cycle are looked up in a free order.

9.2 One region
--------------

A region is owned when its tag is valid and owned. A command for an owned
region that is not under recall is granted, subject to sections 9.1 and 9.4. A
command for a region that is being acquired or recalled, or that already has
parked commands, is parked in the pending list and is answered when it is
replayed. A command with the reserved opcode is denied at once, also while its
region has parked commands. Parked commands of a region are replayed in the
order they were parked, after the acquisition or recall ends, and a command
that arrives while they wait is parked behind them, so it never overtakes
them. A recall blocks grants in its region from the cycle it starts. A command
whose tag was read before a recall freed its region is parked and replayed,
and is never granted from that stale tag.

A command for a region that is not owned starts an acquisition: a way of its
set is allocated, an acquire is sent, and the command is parked. When the
acquire is granted the way becomes owned and the parked commands are
replayed. When it is refused, every command on the region's list, including
any appended while the refusal is handled, is answered ``denied``, and the
next command for the region starts a new acquisition. A replayed command
that must park again keeps its place at the head of the list, and the replay
stops until the region is free again.

9.3 One set
-----------

A victim way is chosen among the ways of the set that no acquisition or
recall holds and that no decision of the two cycles before allocated. An
invalid way is taken first, else an owned way, which is then recalled and
released before its new region is acquired. Two misses to one set therefore
never take the same way. If no way is available, the command is answered
``retry``. Which of several eligible owned ways is taken is free.

9.4 Resources full
------------------

A command is answered ``retry``, and leaves no state, when it needs a tracker
entry and all are valid, when it must be parked and the pending list is
full, when it needs an acquisition and the acquire table is full, or when its
victim must be recalled while a recall is running. Back-pressure on a request
port never waits for a recall, so the completions that share a word with a
command always reach their slice within a bounded time.

9.5 One tracker entry
---------------------

A tracker entry is allocated by a grant and freed by its line done. Which free
entry is allocated is free. The entry's phase changes at each allocation, so
a second line done for the same grant is ignored and counted as an error.

9.6 One grant port
------------------

Up to two answers leave each grant port per cycle. Answers of one slice leave
in the order that slice decided them. Answers of different slices leave in a
free order.

9.7 Snoop against acquire
-------------------------

A snoop for a region whose acquire has been sent and not yet answered waits
until the acquire response, because the home agent may have granted the
region and snooped it again before the response arrives. If the acquire was
granted, the commands parked before the response are replayed first, and the
region is then recalled and the snoop answered ``held`` = 1. A snoop for a
region whose acquire has not yet been sent (its victim is still being
recalled) is answered ``held`` = 0 at once. An acquire counts as sent once its
slice has passed it to the home-agent port. If the acquire was refused, the
snoop is answered ``held`` = 0 and the parked commands are denied. Because an
acquire ends a snoop, the home agent can snoop the region again while the
first snoop still waits. The second snoop then waits at the head of the
slice's snoop queue until the first is answered. A slice sends no acquire for
a region while a snoop of that region waits in its snoop queue, so that snoop
is answered ``held`` = 0 first and never recalls the newly granted region. A
snoop that still waits in the home-agent port when the acquire leaves its
slice is handled as a snoop of a sent acquire.

Every write to a way's tag blocks its region, for commands and snoops alike,
until every lookup that read the tag before the write has been decided. This
holds for the write that owns a way after an acquire, the write that frees it
at the end of a recall, victim recalls included, and the write after a
refusal. A
lookup is therefore never decided from a tag that a later write has changed.

9.8 Snoop against release
-------------------------

A snoop for a victim region whose recall is running waits until the recall
has freed the way, and is then answered ``held`` = 0 without waiting for the
release to leave on ``ha_req``. A snoop for a region under a snoop-started
recall cannot arrive, because the home agent sends one snoop per region at a
time.

9.9 Protocol errors
-------------------

A reserved opcode, a reserved completion kind, a completion that names no
valid entry or running recall, and an ``ha_rsp`` word with op 0 or 3 or for a
region that no slice is acquiring are protocol errors. Each is counted in
``ERRORS`` and otherwise has no effect, except that a reserved opcode is
answered ``denied``. A tag parity error found by a lookup is counted in
``ERRORS``, and the command is answered ``retry``.

10. Ports of roc_slice
======================

The slice is hardened once and placed eight times. Its ports are listed
below. Commands, completions, wakes, answers and home-agent traffic use its
outer edge, which faces the north or south channel. Back-invalidate snoops,
clock, reset, test, BIST, idle control and status use its inner edge, which
faces the spine between the rows. The slice number is not an input: the top adds it to every grant id and
snoop id that leaves the slice.

=================== ===== ===== ===== ==========================================
Port                Dir   Width Edge  Description
=================== ===== ===== ===== ==========================================
``clk``             in    1     inner core clock, into the slice's root gate
``rst_n``           in    1     inner core reset, the top's copy for this
                                      slice, synchronous, active low, low for
                                      at least two cycles
``test_mode``       in    1     inner holds clock gates open
``scan_en``         in    1     inner scan shift
``scan_in``         in    1     inner scan chain input
``scan_out``        out   1     inner scan chain output
``bist_en``         in    1     inner run memory BIST
``bist_done``       out   1     inner BIST of all six SRAMs finished
``bist_fail``       out   6     inner per SRAM: [0] tag, [4:1] presence ways,
                                      [5] pending list
``idle_en``         in    1     inner root gate may close when idle
``wake``            in    1     outer registered wake, high with every valid
                                      for this slice
``clock_stopped``   out   1     inner root gate closed in the last cycle
``init_done``       out   1     inner tags invalid and presence zero after reset
``cmd0_valid``      in    1     outer command from request port 0
``cmd0_data``       in    58    outer opcode, tag and line (word [95:38])
``cmd1_valid``      in    1     outer command from request port 1
``cmd1_data``       in    58    outer as ``cmd0_data``
``cmd_credit``      out   2     outer one input queue entry freed, per port
``cpl0_valid``      in    2     outer completion slots of port 0 for this slice
``cpl0_data``       in    30    outer slot k at [15k+14:15k]: [14:13] kind,
                                      [12:6] id without slice ({phase, entry} or the recall serial), [5:0] line
``cpl1_valid``      in    2     outer completion slots of port 1
``cpl1_data``       in    30    outer as ``cpl0_data``
``rsp_valid``       out   1     outer answer valid
``rsp_ready``       in    1     outer answer taken by the gather
``rsp_data``        out   26    outer [25] port, [24:9] tag, [8:7] status,
                                      [6:0] grant id without slice
``snp_valid``       out   1     inner back-invalidate valid
``snp_ready``       in    1     inner back-invalidate taken
``snp_data``        out   47    inner [46:40] recall serial, [39:0] line
``hareq_valid``     out   1     outer acquire or release valid
``hareq_ready``     in    1     outer taken by the home-agent port
``hareq_data``      out   36    outer as ``ha_req_data``
``hasrsp_valid``    out   1     outer snoop response valid
``hasrsp_ready``    in    1     outer taken by the home-agent port
``hasrsp_data``     out   43    outer as ``ha_srsp_data``
``harsp_valid``     in    1     outer acquire response for this slice
``harsp_data``      in    36    outer as ``ha_rsp_data``
``hasnp_valid``     in    1     outer conflict snoop for this slice
``hasnp_ready``     out   1     outer snoop queue has room
``hasnp_data``      in    42    outer as ``ha_snp_data``
``events``          out   6     inner one-cycle pulses: [0] grant, [1] retry,
                                      [2] denial, [3] acquire, [4] recall,
                                      [5] protocol error
=================== ===== ===== ===== ==========================================

The top holds, for each slice and request port, a count of free input queue
entries. It starts at 4 after reset, falls by one for each command sent, and
rises by one for each ``cmd_credit`` pulse. Completions need no credit: a slice
takes up to four completions per cycle. A harsp word is always taken. The
top drives ``wake`` high in every cycle in which a ``cmd``, ``cpl``,
``harsp`` or ``hasnp`` valid for the slice is high, which is one cycle before
the word reaches the slice's input register, and the slice keeps its clock running while
any of its queues, pipeline stages, recall or initialization is busy.

11. Latency and throughput
==========================

Latency is counted in cycles from the cycle in which a request is valid and
ready on its port to the first cycle in which its answer is valid on the grant
port. A command to an owned region that meets no other command, recall or
full resource is granted in 7 cycles, and never in more than 9. No stage
may be added to the loops of the command credits (4 per port) or of the
response queue (4 entries), which are sized for their 4-cycle round trips. The two
request ports together take two words per cycle, 128 GB/s of 64-byte lines,
for traffic spread over regions. The lines of one region all map to one
slice, which does one lookup per cycle.

The rate holds while recalls stay within what the snoop port and the
completion slots carry. ``lnk_snp`` carries one back-invalidate per cycle for
the whole block, and each back-invalidate answer takes a completion slot
beside the two line dones per cycle. A stream that keeps evicting regions
whose lines are all present needs one back-invalidate per line granted, so
the rate falls to half once the working set exceeds the 32 MB that the eight
slices track (8 slices, 256 sets, 4 ways, 4 KB). The sustained workload
keeps its working set within that capacity, with recalls mixed in.
