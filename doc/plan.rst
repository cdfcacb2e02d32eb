.. ==========================================================================
.. plan.rst : Malachite-ROC structure, floorplan and budgets
.. ==========================================================================

===========================
Malachite-ROC specification
===========================

1. Design
=========

Malachite-ROC is the region ownership cache of one x16 CXL port. It records
which 4 KB regions of host memory the attached accelerator owns, so a DMA line
into an owned region is granted without a home-agent lookup. The link layer
sends up to two requests per cycle on two request ports, and every request is
answered on the grant port of the same number.

A router in the top hashes the region of each command onto one of eight
identical slices. A slice looks up its region tags, checks the line against
the lines in flight, and grants the line, parks the command, starts an
acquisition or answers retry. It acquires a region from the home agent on a
miss and recalls a region when the home agent snoops it. The top gathers the
slices' answers onto the grant ports, merges their back-invalidate snoops onto
the snoop port, and contains the credited home-agent port, the AXI4-Lite
registers, per-slice idle control and the memory BIST controller. A 576-bit
bus of a neighbouring block passes through the top in two flop stages.

The levels and their fixed names are listed below.

========================= ==================================================
Item                      Name or value
========================= ==================================================
Top level                 ``roc_top``, about 14,000 cells of its own
Hardened partition        ``roc_slice``, instances ``u_slice0`` to
                          ``u_slice7``
Slice content             about 24,000 cells and six SRAM macros
Sizing parameter          ``TRACKER_ENTRIES`` of ``roc_slice``, 40 (section
                          3.5), 24 to 48 accepted
Modes                     ``func``, ``shift`` (scan shift), ``bist``
                          (memory BIST at speed)
Sign-off corner           SS, 0.63 V, 100 C, 5% OCV, hold also at FF
========================= ==================================================

The ports, transfers and registers, and the outcome wherever two requests meet,
are defined in the Malachite-ROC interface specification. This document gives
the structure behind them, the floorplan, the power grid and the budgets.

Every size, power and wire count in this document is an estimate. The figures
are derived from the planned cell counts, the rates of section 7 and
the ASAP7 kit files that were read (the technology LEF, the track settings,
the tap cell and the three SRAM macro LEFs). No synthesis, floorplan, power
or IR run has produced any of them yet. They are replaced by measured figures
at RTL freeze, when the outline is fixed from the measured cell area.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

All clocks come from the port ``clk``, so none is asynchronous to another.
They are listed below. Every clock has 30 ps setup and 8 ps hold
uncertainty.

================ ====================================== ======== ===========
Clock            Source                                 Period   Modes
================ ====================================== ======== ===========
``clk``          port ``clk``                           1.0 ns   func, bist
``axil_clk``     clock-gate output in                   2.0 ns   func, bist
                 ``roc_clock_divider``
``axil_clk_out`` output port of that name               2.0 ns   func, bist
``scan_clk``     port ``clk``                           10 ns    shift
================ ====================================== ======== ===========

The AXI clock is ``clk`` passed by an ICG on every second cycle. It is
forwarded on ``axil_clk_out`` beside the register port, and the register
master uses it. Paths between ``clk`` and ``axil_clk`` are timed as
synchronous paths. ``test_mode`` opens the divider's gate in scan shift. The
core reset never opens it, so ``axil_clk`` never runs at the core frequency.

Each slice has one root ICG at its clock input. Its enable is the OR of the
terms below:

* a busy register on the ungated clock, which samples every incoming valid
  and the slice's own queues, pipeline, recall and initialization
* the wake from the top
* ``bist_en`` and ``test_mode``
* the synchronized core reset, through the busy register
* the inverse of the slice's ``IDLE_EN`` bit

The router registers the wake one cycle before the command reaches the slice
input register, and the home-agent port does the same for its messages. The
root gate is clocked ahead of the slice's insertion delay, so the wake path
from the top register is timed against the gate's own clock arrival. Behind
the root gate, fine-grained ICGs gate the queue, pipeline and tracker
registers (section 7.3). The
synchronized core reset is ORed into every clock-gate enable, so that gated
flops see their reset edges.

2.2 Resets
----------

Both reset pins are asynchronous, and each passes through a two-flop
synchronizer on ``clk``. Flops are reset synchronously, because the kit's scan
flops have no reset. The interface specification, section 8, gives what each
reset does at the ports. The mechanisms behind it are listed below.

===================== =======================================================
Event                 Mechanism
===================== =======================================================
Core reset ends       each slice writes its 256 tag sets invalid and its
                      presence rows zero, then ``lnk_active`` and
                      ``ha_active`` wait for the flush handshake
BIST run ends         ``lnk_active`` and ``ha_active`` stay low until the
                      next core reset
AXI reset ends        a counter on ``clk`` holds the AXI-domain reset for
                      8 more core cycles (4 ``axil_clk`` edges)
Both resets asserted  the divider is held and ``axil_clk`` stops, while the
                      gate of the AXI port's ready and valid registers
                      passes ``clk`` until they are cleared
Either reset ends     the divider restarts, and the same counter holds the
                      AXI domain in reset for 8 core cycles from the restart
===================== =======================================================

The divider is held only while both synchronized resets are asserted. Both
synchronizers are clocked by ``clk``, because a synchronizer on the divided
clock would see no edge while the divider is held.

The synchronized core reset is registered once more beside each slice and
each unit of the top (``roc_reset_copy``), and the divider alone takes the
synchronizer's output. From the synchronizer at the south edge to the slices'
inner edges a single flop took 654 to 661 ps at SS after placement (run
flow-top-13), against 628 ps allowed by the 342 ps setup of the slice's
reset pin. The copies all load from the second synchronizer stage at the
same edge, so the core domain still enters and leaves reset in one cycle, one
cycle later than with a single flop. Copies of the second stage itself would
save that cycle, but a first stage that is still settling could then be read
differently by different copies.

2.3 Modes
---------

The three modes are shown below.

=========== ============================= ===================================
Mode        Selected by                   Operation
=========== ============================= ===================================
``func``    ``test_mode``, ``scan_en``    traffic at 1.0 GHz, registers at
            and ``bist_en`` low           500 MHz
``shift``   ``test_mode`` and             ten scan chains shift at 100 MHz,
            ``scan_en`` high              one per slice and two in the top
``bist``    ``bist_en`` high              March C- on all 48 SRAMs at 1.0 GHz
=========== ============================= ===================================

Scan uses muxed scan flops (SDFH), swapped in and stitched by the project's
scripts, and no chain crosses a level. The RTL's own clock gates open with
``test_mode``. The gates that synthesis infers from register enables open
with ``scan_en``, so every gate is open in shift, and with ``test_mode`` high
and ``scan_en`` low the netlist keeps the register enables of the RTL.

3. Slice
========

3.1 Units
---------

A slice does one lookup per cycle. Its units and their storage are listed
below.

======================== ======================== ===============================
Unit                     Module                   Storage
======================== ======================== ===============================
Input queues, arbiter    ``roc_slice_input``      4 commands per port in flops
Lookup pipeline          ``roc_lookup``           tag array in one
                                                  ``fakeram_256x128`` (4 ways of
                                                  32 bits), presence vectors in
                                                  one ``fakeram_256x64`` per way
In-flight tracker        ``roc_tracker``          ``TRACKER_ENTRIES`` line
                                                  entries in flops
Pending list             ``roc_pending``          64 parked commands in one
                                                  ``fakeregfile_64x64``, linked
                                                  per region
Recall engine            ``roc_recall``           one running recall and a queue
                                                  of waiting snoops
Acquire table            ``roc_acquire``          4 regions being acquired
Presence write queue     ``roc_presence_wq``      4 entries of set, way and
                                                  64-bit mask
Response queue           ``roc_slice_output``     4 answers in flops
Memory BIST engine       ``roc_slice_mbist``      none
SRAM wrappers            ``roc_sram_tag``,        none
                         ``roc_sram_presence``,
                         ``roc_sram_pending``
======================== ======================== ===============================

A tag entry holds the 26-bit stored tag, the region state and parity. Each
tracker entry is gated by its own write enable.

3.2 Pipeline and latency
------------------------

An uncontended hit to an owned region passes the stages below. The request is
valid and ready on its port in cycle 0, and edge *k* ends cycle *k*.

====== ====== ====== ==========================================================
Cycle  Level  Edge   Result registered at the edge
====== ====== ====== ==========================================================
0      top    0      port register (skid buffer of two words), with the slice
                     targets that the hash and slot decode give
1      top    1      steering onto the row, wake register of the slice
2      slice  2      slice input register, clocked because the wake opened the
                     root gate
3      slice  3      arbiter choice, tag SRAM address, tracker match of the line
4      slice  4      4-way tag compare, presence SRAM address of the hit way
5      slice  5      decision, tracker entry, answer into the response queue
6      top    6      gather, grant port register
7      top    none   grant valid on ``lnk_gnt0`` or ``lnk_gnt1``
====== ====== ====== ==========================================================

Seven register stages (edges 0 to 6) give a grant in cycle 7, which is 7
cycles by the counting rule of the interface specification, section 11. At
most two register stages may be added for wire pipelining, which gives the
specification's limit of 9 cycles. None is planned. Such a stage must stay
outside the command-credit and response-queue loops (section 3.4), so it can
only go between the port register and the steering or after the gather has
taken the answer. The registers at the edge of the home-agent port lie on
the acquire, release and snoop paths, not on this one.

3.3 Lookup rules
----------------

The arbiter chooses among the two input queues, replays from the pending list
and recall steps. It starts a lookup only when both conditions below hold:

* a response queue entry is free, and the lookup reserves it at once
* the presence write queue has more free entries than the lookups selected
  and not yet decided can take, where a lookup in cycle 5 whose set and hit
  way were already queued at edge 4 takes none, because its grant merges
  into that entry

The tracker compares the 40-bit line address against every entry in one
cycle, and also against the grants still in cycles 4 and 5, so two commands
for one line are never both granted. The recall engine's region match uses the
same entries.

While a region has parked commands, a new command for that region is appended
to its list instead of being looked up. Parked commands are replayed in
arrival order when the acquisition or recall ends.

A miss allocates a way and sends an acquire, and the command is parked until
the response. An owned victim is recalled and released first. The victim
choice leaves out every way that the acquire table or the recall engine holds,
and every way that a decision of the previous two cycles allocated in the same
set, because the tag read at edge 3 does not yet show them. It also leaves out
a way that a granted acquire has just made owned, until the commands parked
for its region before the tag write have been answered. Parked lists are
replayed in turn, and the replay moves to the next list after a replay is
answered retry, so a replay that waits for a victim never holds up the list
that would free one.

A recall runs in the steps below.

1. The engine marks the region. From that cycle the decision at edge 5 blocks
   grants in the region, because it compares against the recall engine's
   region in the same cycle.
2. The engine waits until no tracker entry of the region is valid, so every
   granted line has had its line done.
3. It copies the presence vector, queued writes included, and sends a
   back-invalidate for every line set in its copy.
4. It clears a bit of its copy for every back-invalidate answer, and waits
   until the copy is zero.
5. It writes the way invalid and zeroes the way's presence row.
6. It answers the home agent, or queues the release of a victim, and the
   region's parked commands are replayed.

Every write to a way's tag, whether it frees the way or makes it owned,
blocks the region for commands and snoops until every lookup that read the
tag before the write has been decided. Commands among those lookups park.
This closes the window in which a decision at edge 5 would use a tag read at
edge 3 that has since changed.

Snoops that meet an acquisition or a victim recall wait in the acquire table
or the recall engine, with the outcomes of the interface specification,
sections 9.7 and 9.8. A snoop answer never waits for an ``ha_req`` credit.
Every snoop id carries the slice's 7-bit recall serial, so a late answer
cannot match the next recall.

Presence bits are set when a line is granted. They are written through the
presence write queue in cycles when that way's SRAM has no read, and a lookup
takes queued bits by bypass. Entries merge by set and way, so a stream into
one region uses one entry. Back-invalidate answers never write the presence
SRAM, because the recall engine clears its own copy and the row is zeroed
when the way is freed or allocated.

3.4 Response queue
------------------

A response queue entry is reserved when a lookup is selected (edge 3) and
freed when the gather takes the answer (edge 6). It is therefore held for
three cycles, or four if a freed entry can only be reserved one edge later.
The table below gives the lookup rate that each depth sustains.

======== ================================ ================================
Entries  Reused at the edge it is freed   Reused one edge later
======== ================================ ================================
2        2 lookups in 3 cycles            1 lookup in 2 cycles
3        1 lookup per cycle               3 lookups in 4 cycles
4        1 lookup per cycle, 1 spare      1 lookup per cycle
======== ================================ ================================

Four entries hold one lookup per cycle under either reuse, with no entry to
spare when a freed entry is reused one edge later. No register stage may
therefore be added to the loop from the arbiter through the gather and back.
Because every lookup owns its entry from selection, an answer is never
dropped when the gather is slow. The arbiter stops instead.

3.5 Tracker size
----------------

With traffic spread over regions, each slice takes a quarter of the two
requests per cycle, so grants arrive at a rate of 0.25 per cycle. An entry is
held from its grant to its line done, for the line completion time *T*. By
Little's law the mean number of valid entries is 0.25 *T*. A command that
finds every entry valid is answered retry. Treating those commands as lost,
the retry fraction for *N* entries is the Erlang loss formula, which depends
only on the mean of *T*:

.. math::

   B(N, A) = \frac{A^N / N!}{\sum_{k=0}^{N} A^k / k!}, \qquad A = 0.25\,T

The table below gives the offered load at which *B* reaches 1%, and the mean
completion time that this allows, across the accepted range.

==================== ================= ================================
``TRACKER_ENTRIES``  *A* at 1% retry   Mean *T* allowed (cycles)
==================== ================= ================================
24                   15.3              61
28                   18.6              75
32                   22.0              88
36                   25.5              102
40                   29.0              116
48                   36.1              144
==================== ================= ================================

At 32 entries and *T* = 128 cycles, *A* = 32 and *B* = 12.9%. Synthesis sets
``TRACKER_ENTRIES`` to the value within 24 to 48 that brings the slice nearest
24,000 cells. The synthesis sweep of the run record "Tracker sizing at first
synthesis" gave 23,879 cells at 40 entries, the nearest value, so
``TRACKER_ENTRIES`` is 40 and a mean line completion time below 116 cycles
keeps retries under 1%. The workload run must show a mean line completion
time below that bound.

4. Top
======

The top contains the units below.

====================================== ========================
Unit                                   Module
====================================== ========================
Port registers, hash, steering, wake   ``roc_router``
Answer gather, two grant ports         ``roc_gather``
Back-invalidate merge to ``lnk_snp``   ``roc_snoop_merge``
Credited home-agent port               ``roc_ha_port``
AXI4-Lite registers                    ``roc_regs``
Per-slice idle control                 ``roc_idle_ctrl``
Memory BIST controller                 ``roc_mbist_ctrl``
Clock divider, AXI clock forwarding    ``roc_clock_divider``
Reset synchronizers, copies, stretch   ``roc_reset_sync``
Pass-through, two stages               ``roc_passthrough``
====================================== ========================

The router holds a two-word skid buffer per request port and a count of free
input queue entries per slice and port. It drives each row's command buses
with a select and a wake per slice. The gather takes up to two answers per
grant port per cycle and keeps the answers of one slice in order. The gather
and the snoop merge add the slice number to every grant id and snoop id that
leaves a slice. The home-agent port takes each
slice's requests and snoop answers into registers of its own before it
arbitrates among them, and broadcasts responses and snoops to each row with a
valid per slice. The pass-through has
577 flops per stage, and its data flops are gated by the valid of the stage
before, through one clock gate per group of 32 bits. Shared wrappers are ``roc_clock_gate`` (ASAP7 ICG), ``roc_sync``
(two-flop synchronizer) and the SRAM wrappers.

5. Floorplan
============

5.1 Slice outline
-----------------

A slice is sized at 53% utilization, counted as cells, taps and macros over
the slice area. Flops are counted at the size of their scan twin. The macro
sizes are those of the kit's LEF files. The area at the planned 24,000 cells
of about 0.12 um\ :sup:`2` is derived below.

======================== ======= ====================== ===========
Item                     Count   Size (um)              Area (um2)
======================== ======= ====================== ===========
Standard cells           24,000  0.12 um2 each          2,880
Tap and end-cap cells    4,410   0.108 x 0.27           129
``fakeram_256x128``      1       16.72 x 84.0           1,404
``fakeram_256x64``       4       16.72 x 42.0           2,809
``fakeregfile_64x64``    1       8.36 x 28.0            234
Placed total                                            7,456
Slice at 53%                                            14,068
======================== ======= ====================== ===========

The die holds the slices in four columns and two rows and is 1.6 times as
wide as high. The channels between slices, the spine included, are 12 um
wide, and so are the west and east edge channels. The north and south edge
channels are 14 um wide to carry their load (section 5.4). The die width is
therefore 4 *w* + 60 um and its height 2 *h* + 40 um, so the slice shape
follows *w* = 0.8 *h* + 1.0 um. With *w* *h* = 14,068 um2 this gives
*h* = 132.0 um and *w* = 106.6 um. The height is rounded up to the 0.54 um
grid (two rows) and the width to the nearest 0.432 um (eight sites or nine
M5 tracks), which gives the outline below.

===================== ======================= ==================
Item                  Size (um)               Note
===================== ======================= ==================
Slice                 106.704 x 132.30        52.8% utilized
Die                   486.82 x 304.60         aspect 1.598
Top area in channels  35,350 um2              die less slices
===================== ======================= ==================

The table below shows how the outline moves with the slice cell count.

============= ================== ================= ===============
Slice cells   Slice (um)         Die (um)          Macro columns
============= ================== ================= ===============
22,200        104.976 x 130.14   479.90 x 300.28   just fit
24,000        106.704 x 132.30   486.82 x 304.60   fit
28,000        110.160 x 136.62   500.64 x 313.24   fit
32,000        113.184 x 140.40   512.74 x 320.80   fit
============= ================== ================= ===============

These are estimates. The outline is fixed at RTL freeze from the measured cell
area and then joins the specification's limits.

The edge channels were later widened, because global routing of the placed
top overflowed where the router's wires turn into the north channel and
beside the home-agent port (runs flow-top-13 to flow-top-22). The west and
east edge channels are 21.6 um and the north and south 19.71 um, which keeps
the die at an aspect of 1.6, and the channels between slices stay at 12 um.
The die is then 4 *w* + 79.2 um wide and 2 *h* + 51.42 um high, so the slice
shape follows *w* = 0.8 *h* + 0.77 um. With the slice of run flow-slice-5
(111.888 x 138.780 um) the die is 526.752 x 328.980 um.

At RTL freeze the outline was fixed from the frozen RTL (run flow-slice-8).
The slice synthesizes to 23,974 cells with 3,667.4 um2 of cells at their scan
twins' size, and the six macros take 4,447.5 um2. With about 128 um2 of taps,
(3,667.4 + 4,447.5 + 128) / 0.53 = 15,553 um2. The slice's outline script
now uses the top's channel widths, so *w* = 0.8 *h* + 0.77 um, and with the
grid rounding of section 5.1 this gives the fixed outline below. It is set
in the slice's floorplan settings and no longer follows the cell area.

===================== ======================= ==================
Item                  Size (um)               Note
===================== ======================= ==================
Slice                 112.320 x 139.320       15,648 um2
Die                   528.480 x 330.060       aspect 1.601
Die area              174,430 um2             ``die_area_um2``
===================== ======================= ==================

The height check of section 5.2 holds: the macro columns need 130.0 um and
the slice is 139.32 um high.

5.2 Macros
----------

In a slice the tag SRAM and presence way 0 stand in a column on the west side,
and presence ways 1 to 3 in a column on the east side. The kit macros have all
pins on one long edge, so the west column is mirrored and both columns face
the logic in the middle. The pending SRAM stands beside the east column near
the outer edge. Every macro has a 2 um halo. The columns set the minimum slice
height as shown below.

============================== =========================== ==========
Column                         Content                     Height (um)
============================== =========================== ==========
West                           84.0 + 42.0                 126.0
East                           3 x 42.0                    126.0
Minimum slice height           126.0 + 2 x 2.0 halo        130.0
============================== =========================== ==========

A slice 130 um high is 105.0 um wide and 13,650 um2 in area, which holds
about 22,200 cells at 53%. Below that count the fallback arrangement is used.
The tag SRAM stands alone on the west side, presence ways 0 and 1 form the
east column, and ways 2 and 3 stand back to back between the columns. No
column is then taller than 84 um, so the slice needs 88 um. The outer edge
takes 377 pins (commands, completions, wakes, answers and home-agent
channels), which need about 37 um of edge at two M5 tracks apart. The
back-to-back pair therefore stands at mid-height, away from the outer edge,
which keeps about 50 um of that edge free of macros.

5.3 Slice placement and data flow
---------------------------------

The south row of slices is placed R0 and the north row MX. Each slice has its
outer edge on the north or south channel and its inner edge on the central
horizontal channel (the spine). Commands, completions, wakes, answers and
home-agent traffic use the outer edge. Back-invalidate snoops, clock, reset,
test, BIST, idle control, status and events use the inner edge. Pins sit
between the macro columns, facing the logic. On the outer edge the link-side
pins (commands, completions, wakes, answers) stand west of the home-agent
pins, which keeps the busiest cut of the outer channels to the one counted in
section 5.4.

The router and the gather sit in the west channel beside the link pins, and
the gather takes each row's answers from the west end of its outer channel.
The snoop merge's output queue is fenced in the west end of the spine, with
the link's snoop pins in the middle 100 um of the west edge. Each row's snoop
word passes from slice to slice westwards through a chain stage beside each
slice, so one word per row runs along the spine. The home-agent port sits in the east channel. The registers and the divider sit at the west end of the
north channel. The top routes on M1 to M7 and the slices on M1 to M6, so the
top can cross a slice only vertically on M7.

5.4 Channel wire budget
-----------------------

Horizontal top wiring runs in the three horizontal channels on M2, M4 and M6.
The tracks follow from the kit's track settings, as shown below for the two
channel widths. M4 and M6 are derated by a quarter for the via stacks that
feed the channel rows from M7, pin access at the slice edges and detours. M2
is derated by half, because the channel's own cells need it for pin access.

======= ============================ ======= ======= ======= ======= =======
Layer   Pitch                        Tracks  Tracks  Derate  Usable  Usable
                                     12 um   14 um           12 um   14 um
======= ============================ ======= ======= ======= ======= =======
M2      7 per 0.27 um row, 1 under   266     311     50%     133     155
        the followpin
M4      0.048 um                     250     291     75%     187     218
M6      0.064 um                     187     218     75%     140     163
Total                                703     820             460     536
======= ============================ ======= ======= ======= ======= =======

The north and south channels each carry the traffic of one row of four slices,
with the widths of the interface specification, section 10. The home-agent
request and snoop-answer buses are shared by the row, and the response and
snoop buses are broadcast to it. The busiest cut lies between the first and
second columns, where the link-side wires of three slices and the home-agent
wires of one slice remain. The count is listed below.

================================================= ======= ==========
Traffic                                           Whole   Busiest
                                                  row     cut
================================================= ======= ==========
Commands, 2 ports x 58 bits                       116     116
Completion slots, 2 ports x 2 slots x 15 bits     60      60
Command valids and credits, 4 per slice           16      12
Completion valids, 4 per slice                    16      12
Wakes                                             4       3
Answer buses, 26 bits with valid and ready        112     84
Home-agent requests, snoop answers (36 + 43)      79      79
Home-agent responses, snoops (36 + 42)            78      78
Home-agent valids and readies, 7 per slice        28      7
Total                                             509     451
================================================= ======= ==========

The spine carries the inner-edge traffic of all eight slices towards the
west. The table below counts it for all eight slices and for the cut between
the first and second columns, which the six slices of columns 2 to 4 cross.

================================================= ======= ===========
Traffic                                           All 8   Columns
                                                  slices  2 to 4
================================================= ======= ===========
Snoop buses, one per row, 47 bits                 94      94
Snoop valids and readies                          16      12
Events, 6 per slice                               48      36
Idle enable, clock stopped, init done             24      18
BIST done and fail, 7 per slice, and ``bist_en``  57      43
Scan in and out, ``scan_en``, ``test_mode``       18      14
Core reset                                        1       1
Total                                             258     218
================================================= ======= ===========

The budget per channel is summarized below.

=================== ======= ============ ======== ======== ==============
Channel             Width   Busiest cut  Usable   Load     On M2
=================== ======= ============ ======== ======== ==============
North or south      12 um   451          460      98%      124 wires
North or south      14 um   451          536      84%      70 wires
Spine               12 um   218          460      47%      none
=================== ======= ============ ======== ======== ==============

At 12 um the outer channels would be nearly full, so they are 14 um wide. The
70 wires that need M2 there run at full speed, with repeaters in the channel
rows, and are the first to move if the congestion map shows overflow. The
spine fits on M4 and M6 alone. The counts are checked at the first top
floorplan and against the global-route congestion map, and traffic is moved
or narrowed where a channel runs over.

5.5 Pass-through
----------------

The pass-through bus enters on pins that span 400 um at the middle of the
south edge and leaves on pins at the same x on the north edge. The bits are
dealt in order to 40 slots of 10 um, so that the pins spread evenly over the
span. Both stages
sit in the spine between the two rows of slices, and each stage flop stands
at the x of its own pin, so every bit runs straight up on M7 over the slices
it passes. The inverter or buffer that each stage flop
drives stands beside it, because the scan flop has only an inverted output.
The spine keeps the 1,154 flops out of the vertical channels, which carry no
rows beside the inner slices.

With 0.25 of M7 held back, the global router gave M7 over a slice about
three tracks per gcell of 0.57 um. A span of 120 um was too narrow for the
bus (run flow-top-8), so the span became 220 um and the top holds back 0.1 of
M7, since M7 carries long straight runs there with few vias. At 220 um the
stage flops and their via stacks from M7 crowded the spine's centre, and
global routing overflowed there (run flow-top-21), so the span is now 400 um
(run flow-top-22). The figures of
the placed top are estimates until the top is routed.

6. Power grid and IR drop
=========================

The power grid uses the layers below.

=========== ======= ========================================================
Layer       Level   Use
=========== ======= ========================================================
M1, M2      both    followpins on every row, slices and channel rows
M5          slice   vertical straps
M6          slice   horizontal straps and the slice supply pins
M7          top     vertical straps that land on the slices' M6 straps, and
                    via stacks into the channel rows
M8, M9      top     mesh fed from bumps at a 50 um pitch over the whole block
=========== ======= ========================================================

The channels carry no M5 or M6 straps. At least 54 bump sites of the 50 um
grid lie over the 487 x 305 um die, whatever its alignment.

Static drop scales with current, so the specification's limit of 3% per rail
at 1.25 times full-load power is 2.4% at full-load power. A cell in a slice
sees the top's drop to the slice's M6 pins plus the slice's own drop, so the
two shares add. The split below gives the top the larger share, because it
carries the current of all eight slices from the bumps.

=========== =========================== ============================
Level       At full load (of 0.63 V)    At 1.25 times full load
=========== =========================== ============================
Slice       0.6%, 3.78 mV               0.75%, 4.73 mV
Top         1.8%, 11.34 mV              2.25%, 14.18 mV
Sum         2.4%, 15.12 mV              3.0%, 18.90 mV
=========== =========================== ============================

The SRAM power used for IR is listed below for one access per cycle. The
analysis scales each instance by the enable duty that the workload run
measures.

======================= =============== ========== ============ ============
Macro                   Per access      Per slice  Slice at     Block at
                        per cycle                  duty 1       duty 1
======================= =============== ========== ============ ============
``fakeram_256x128``     8 mW            1          8 mW         64 mW
``fakeram_256x64``      5 mW            4          20 mW        160 mW
``fakeregfile_64x64``   4 mW            1          4 mW         32 mW
Total                                              32 mW        256 mW
======================= =============== ========== ============ ============

7. Budgets
==========

7.1 Throughput
--------------

The two request ports take two requests per cycle, which at 1.0 GHz and
64 bytes a line is 128 GB/s, for traffic spread over regions. The load on
each shared resource at that rate is estimated below.

======================= =================== ==================== =========
Resource                Capacity            Load at full rate    Use
======================= =================== ==================== =========
Request ports           2 words per cycle   2 words per cycle    100%
Slice lookups           1 per cycle         0.25 per cycle       25%
Grant slots             4 per cycle         2 per cycle          50%
Completion slots        4 per cycle         about 2.06 per cycle 52%
Tracker, 32 entries     32                  22 at *T* = 88       69%
Response queue          4 entries           1 at 0.25 lookups    25%
======================= =================== ==================== =========

Replays and recall steps add lookups above 0.25 per cycle. The rate holds
while the working set stays within the 32 MB that the slices track, as the
interface specification, section 11, states. The lines of one region all map
to one slice, so one region takes at most one line per cycle, and no more
than ``TRACKER_ENTRIES`` / *T* lines per cycle (0.36 at 32 entries and
88 cycles).

7.2 Power
---------

Standard-cell power is measured at SS on the routed netlist with testbench
activity and the pass-through idle. Idle must be at most 15% of full load and
quarter load at most 40%. If idle power is a fixed floor and the rest scales
with load, 15% idle gives 15% + 0.25 x 85% = 36% at quarter load, so the
quarter-load limit holds only as far as clock power scales with work.

The root gates alone do not make it scale. At quarter load a slice sees about
0.0625 commands and 0.0625 line dones per cycle. At about four clocked cycles
for each, the root gate is open about 39% of cycles, against about 86% at full
load, a ratio of 45%. The fine-grained gates must therefore carry the
quarter-load budget. These rates are estimates that assume arrivals spread at
random.

In idle every root gate is closed, and what remains is leakage, the top's
clock tree and ungated registers, and each slice's busy register and root
gate. No SRAM is enabled in an idle cycle.

7.3 Clock gating and SRAM enables
---------------------------------

Every slice has a root gate, and at least 90% of all flops sit behind a gate
other than a root gate. While the root gate is open, every clock gate behind
it draws power at its clock pin whether or not it opens, and a register
whose enable synthesis cannot share with others runs on the root clock.

Unit gates between the root gate and the fine-grained gates of the
occasional units (pending list, acquire table, recall engine, BIST engine,
tracker entries, queues) were tried and taken out again. Their enables take
input ports and the core reset in the same cycle, while a unit gate is
clocked about one subtree ahead of its registers. After the clock tree the
recall gate's enable from ``hasnp_valid`` missed setup by 301.7 ps at SS and
hold repair ran out of buffers (run back-cts-10). A unit gate needs an
enable from registers outside its own domain.

The same holds at the top for a gate whose enable comes straight from an
input port. The pass-through stages, the router's skid entries and the
home-agent port's snoop queue entries are therefore gated in groups of at
most 32 registers, one gate per group with the shared enable, so that each
gate is placed with its registers and takes its clock near theirs. One gate
per stage or entry had been clocked 190 to 330 ps ahead of its registers,
and its enable from ``pt_in_valid``, ``lnk_req0_valid`` or ``ha_snp_valid``
missed setup at SS by up to 125.9 ps on final-top-3 (signoff-top-4).

At the top, the router's skid, steering and
credit registers and the home-agent port's channel, credit, response, snoop
queue and credit-return registers load only when their port or channel has
work, so synthesis gives them inferred gates. They had run on the ungated
clock in every cycle.

The SRAM enables follow the rules below.

===================== ========================================================
SRAM                  Enabled for
===================== ========================================================
Tag array             a selected lookup, a tag write (allocation, acquire
                      response, end of recall, initialization), BIST
Presence way          the hit way of a lookup, a queued write in a cycle with
                      no read of that way, zeroing of the row when the way is
                      freed or allocated, initialization, BIST
Pending list          a park, a replay, BIST
===================== ========================================================

No SRAM is enabled in an idle cycle, and at most one presence way is read per
lookup.

7.4 Threshold voltage
---------------------

At most 35% of cells may be SLVT. Flops and clock buffers and gates are kept
off SLVT, and SLVT is used only on paths that need it. An SLVT flop leaks
about 130 nW at SS 100 C, so every 1,000 SLVT flops add about 0.13 mW that
does not fall with load and counts in full against the idle budget.

7.5 Size
--------

The size budgets are listed below.

=================== ================================= ======================
Item                Estimate                          Limit
=================== ================================= ======================
Slice cells         24,000 at 40 tracker entries      48,000
Top cells           14,000, with 1,154 pass-through   28,000
                    flops
Macros              48, six per slice                 48
Slice outline       106.704 x 132.30 um               fixed at RTL freeze
=================== ================================= ======================
