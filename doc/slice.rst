.. ==========================================================================
.. slice.rst : micro-architecture of roc_slice
.. ==========================================================================

===================
Malachite-ROC slice
===================

1. Design
=========

A slice (``roc_slice``) tracks the regions that the region hash gives it. It
takes commands, completions and home-agent words from the top, runs one
operation per cycle through a lookup pipeline, and answers from the head
register of its response queue. Every change to the ownership state of the
slice is made by the decision at edge 5. Recall steps, acquire responses and
snoops pass through the same pipeline as commands, so all decisions of a
slice fall in one order.

The units are listed below with their size after the flow's synthesis at
``TRACKER_ENTRIES`` = 40 (``make build/flow/roc_slice/synth.v``). The counts
are read per unit from the Yosys report of that synthesis by ``tclsh
scripts/unit_sizes.tcl build/flow/roc_slice/synth_stat.txt``, which fails
unless they add up to the report's own total. They are ASAP7 cells of the
three threshold voltages that the flow maps to, at SS, with a clock gate on
every enable that two or more flops share. They are taken before floorplan,
scan insertion, placement and repair, which add cells. The six SRAM macros are
not counted, and a clock gate is counted with the unit that instantiates it.

======================== ======================= ======= ====== ===========
Unit                     Module                  Cells   Flops  Clock gates
======================== ======================= ======= ====== ===========
Input queues, arbiter    ``roc_slice_input``     1,909   549    19
Lookup and decision      ``roc_lookup``          2,929   305    6
In-flight tracker        ``roc_tracker``         7,248   1,721  43
Pending list             ``roc_pending``         3,405   730    46
Acquire table            ``roc_acquire``         1,295   260    13
Recall engine, snoops    ``roc_recall``          2,815   407    13
Presence write queue     ``roc_presence_wq``     2,244   304    9
Outbound registers       ``roc_slice_output``    754     194    8
Memory BIST engine       ``roc_slice_mbist``     607     23     3
SRAM wrappers            ``roc_sram_tag``,       688     0      0
                         ``roc_sram_presence``,
                         ``roc_sram_pending``
Shell, root gate, busy   ``roc_slice``           124     10     3
Total                                            24,018  4,503  163
======================== ======================= ======= ====== ===========

Of the 4,503 flops, 4,376 (97.2%) sit behind a clock gate other than the
root gate, as ``scripts/clock_gating.tcl`` counts them on the synthesized
netlists. The root gate alone clocks 125 flops, and the busy and
clock-stopped flags are on the ungated clock.

The Malachite-ROC specification, section 3.5, sets ``TRACKER_ENTRIES`` to the
accepted size that brings the slice nearest its estimate of 24,000 cells. The
estimate is compared here with the count of the sizing sweep in the run record
"Tracker sizing at first synthesis", the total of the same report for
``roc_slice``, which adds the six SRAM macros to the 24,018 cells above. At 40
entries the slice has 24,024 cells by that count, 24 (0.1%) above the
estimate. The estimate is a target and not a limit. The limit is 48,000 cells
(Malachite-ROC specification, section 7.5), which the slice meets.

The size moves with the tracker as shown below. Each size was synthesized
from a copy of the RTL with only the parameter's default changed, and the
counts are those of the table above, without the macros.

=================== ======= ====== ===========
``TRACKER_ENTRIES`` Cells   Flops  Area (um2)
=================== ======= ====== ===========
24                  21,256  3,815  2,939
32                  22,424  4,159  3,144
40                  24,018  4,503  3,380
48                  25,189  4,847  3,579
=================== ======= ====== ===========

Of these sizes, 40 entries stay nearest the estimate. The sizes between them
were not synthesized on this RTL.

2. Pipeline
===========

2.1 Stages
----------

The registered result of each slice edge is listed below. Edge *k* ends
cycle *k*, as in the Malachite-ROC specification, section 3.2, so a command
is on ``cmd0_data`` or ``cmd1_data`` in cycle 1.

====== =========================================================================
Edge   Registered result
====== =========================================================================
2      command into its port's input queue, and completion slots, acquire
       response and snoop into their input registers
3      arbiter choice into stage 1, set address latched by the tag SRAM,
       line into the tracker's probe register, and line dones and
       back-invalidate answers applied
4      tag compare, victim candidates and tracker line match into stage 2,
       set address latched by the hit way's presence SRAM, and list,
       acquire and held-way matches of the region
5      decision, with the answer into the response queue and the tracker,
       presence queue, list, acquire, recall and snoop updates
====== =========================================================================

The answer is on ``rsp_data`` from the head register of the response queue in
cycle 5 and the gather registers it at edge 6. An uncontended owned hit is
therefore granted in 7 cycles, the figure of the Malachite-ROC interface
specification, section 11.

The tables that the decision reads are matched against the region at edge 4
and corrected for the decision one stage ahead, which takes effect at the
same edge. The recall engine's region is compared in the decision cycle
itself, so a recall blocks grants from the cycle it starts.

2.2 Operations
--------------

The arbiter fills stage 1 with one of the operations below.

=================== ================= ====================== ======================== =======================================
Operation           Source            Tag SRAM               Presence SRAM            Decided at edge 5
=================== ================= ====================== ======================== =======================================
command             input queue       read at 3, not for a   hit way read at 4        grant, park, acquire, retry or deny
                                      reserved opcode
replay              pending list      read at 3, not for a   hit way read at 4        as a command, and the entry leaves its
                                      denied list                                     list only when answered
snoop               snoop queue       read at 3              none                     start a recall, wait, or answer not
                                                                                      held
recall scan         recall engine     none                   none                     (tracker entries of the region taken
                                                                                      at edge 4)
recall presence     recall engine     none                   recalled way read at 4   copy of the vector, queued writes
                                                                                      included
recall end          recall engine     read at 3, written     recalled way's row       way freed, region released
                                      at 4                   zeroed at 4
acquire granted     acquire table     read at 3, written     none                     way owned, parked commands released
                                      at 4
acquire refused     acquire table     none                   none                     parked commands released for denial
=================== ================= ====================== ======================== =======================================

A tag write reads the set at edge 3 and writes the merged set at edge 4,
because the macro has no write mask. In the cycle after it selects a tag
write, the arbiter selects nothing that reads the tag array, so the writes
are serialized and never meet a read. The operation just ahead of a tag write
reads the set one edge earlier and is decided one edge before it, so every
lookup with an older tag read is decided by the time the tag write itself is.

2.3 Arbiter
-----------

The arbiter takes its sources in this order: acquire-response operations,
recall steps, the head of the snoop queue, replays, and the two input queues,
which alternate when both wait. The turn passes only in a cycle in which one
of the queues is taken. Nothing is selected until the arrays are
initialized. A command or replay starts only when both conditions below hold:

* the response queue has more free entries than there are commands and
  replays in stages 1 and 2
* the presence write queue has more entries that are not dirty than the
  commands and replays in stages 1 and 2 can take, where one in stage 2 whose
  row was dirty in the queue at the edge that ended stage 1, and stayed dirty
  there, takes none

Both counts are those of the cycle before the edge, so an entry freed at an
edge is reserved again one edge later at the earliest. Four response entries
still sustain one lookup per cycle (Malachite-ROC specification, section 3.4).
A command leaves its input queue when it is selected, and its credit leaves on
``cmd_credit`` from a register at that edge.

3. Storage
==========

The storage of a slice is listed below.

====================== ======================= ================ =============================================
Store                  Where                   Size             Content
====================== ======================= ================ =============================================
input queues           flops                   4 per port       opcode, tag, line
completion registers   flops                   4 slots          kind, id, line in region
tag array              ``fakeram_256x128``     256 x 4 ways     stored tag, owned, parity
presence               ``fakeram_256x64`` x 4  256 rows per way one bit per line of the region in that way
tracker                flops                   40 entries       valid, phase, line
pending list           ``fakeregfile_64x64``   64 entries       parked command and link
list table             flops                   8 lists          region, head, tail, ready, deny, kept way
acquire table          flops                   4 entries        region, way, list, state
recall engine          flops                   1 recall         region, way, serial, tracker entries, lines
                                                                to send, lines outstanding
release register       flops                   1                victim region and its acquire entry
snoop queue            flops                   2 snoops         snoop tag, region, state of the head
presence write queue   flops                   4 entries        valid, dirty, set, way, 64-bit vector
response queue         flops                   4 answers        port, tag, status, grant id
====================== ======================= ================ =============================================

Each 32-bit way of the tag array is laid out as shown below.

=========== =====================================================
Bits        Field
=========== =====================================================
[25:0]      stored tag, HPA[45:20]
[26]        owned
[27]        parity, so that bits [27:0] have even parity
[31:28]     zero, not read
=========== =====================================================

A way in the array is either invalid or owned. A way being acquired stays
invalid in the array and is held by its acquire entry, and a way under recall
stays owned and is held by the recall engine. The tag array is written only
when an acquire is granted and when a recall ends, and never on a hit.

A pending-list entry is laid out as shown below.

=========== =====================================================
Bits        Field
=========== =====================================================
[63]        1 for a write command, 0 for a read
[62:47]     requester tag
[46:7]      line address
[6]         request port
[5:0]       next entry of the list
=========== =====================================================

Every list ends in an empty entry. An append writes the command into that
entry with a link to a newly taken empty entry, so it is one full-word write
and never rewrites an earlier link. A new list takes two entries. The model
``tb/models/fakeregfile_64x64.sv`` has the ports of the kit's Liberty and LEF.
Its write enable, read enable and write mask are active high, and the slice
writes every word whole.

4. Units
========

4.1 Input queues and completions
--------------------------------

Each request port has a 4-entry queue in flops, written at edge 2 and read
at its head by the arbiter in the same cycle. The top sends a command only
against a credit, so a queue is never written while full. The four completion
slots land in registers at edge 2. A line done goes to the tracker and a
back-invalidate answer to the recall engine. The top drops slots of the
reserved kind, so any other kind is a back-invalidate answer.

4.2 Lookup and decision
-----------------------

The decision for a command or a replay is taken in the order below, and the
first row that applies decides.

=============================== ======================================= =========================================
Condition                       Command                                 Replay
=============================== ======================================= =========================================
reserved opcode                 denied, protocol error                  not possible
list being denied               not possible                            denied, leaves the list
region has a list               appended, or retry without a free       not possible
                                entry
replay's list stopped           not possible                            keeps its place
region under recall             new list, or retry without room         keeps its place, list stopped
parity error in the set         retry, protocol error                   retry, leaves the list, protocol error
hit                             granted, or retry when the line is      the same, and leaves the list
                                busy or the tracker full
miss, a way free and invalid    acquire, new list                       acquire, list stopped
miss, a way free and owned,     victim recall and acquire, new list     victim recall and acquire, list stopped
engine free
any other miss                  retry                                   retry, leaves the list
=============================== ======================================= =========================================

The terms of the table are used as follows. A line is busy when a tracker
entry holds it or when the decision one stage ahead granted it. A way is free
when neither the acquire table nor the recall engine holds it and no list
keeps it (section 4.4). The victim is the first free invalid way, else the
first free owned way, in the order that starts at way (set mod 4) and wraps
from way 3 to way 0, so the first regions of neighbouring sets use different
presence SRAMs. The engine is
free when the recall engine is idle and no snoop waits for it. A new list
needs a free list slot and two free entries, and an append needs one. A miss
also needs a free acquire entry.

A snoop is decided in the order below.

=============================================== =====================================
Condition                                       Outcome
=============================================== =====================================
an acquire of the region has been sent          waits until the acquisition ends
an acquire of the region has not yet been sent  answered ``held`` = 0
engine busy, and the region is owned or under   waits for the engine
recall
region owned                                    recall starts
otherwise                                       answered ``held`` = 0
=============================================== =====================================

A snoop ignores a way whose parity fails, and counts the error.

4.3 Tracker
-----------

The line of a command, replay or recall scan is loaded into the tracker's
probe register at edge 3. In the next cycle it is compared with every entry,
40 bits for the line and 34 for the region, and nothing else sits on that
path. The line match is registered at edge 4 and the region match goes into
the recall engine's register at the same edge. A grant takes the lowest free
entry and toggles its phase. A line done is taken when its entry number is
below ``TRACKER_ENTRIES``, the entry is valid, its phase and line in region
match, and no earlier slot of the same cycle named it. Any other line done is
a protocol error.

4.4 Pending list
----------------

A region has at most one list, created by the command that first parks for
it. The list is stopped while an acquisition or recall holds the region and
ready once it is released. The replay engine takes one ready list at a time
and reads its entries in order, one every two cycles. An entry leaves its
list only when its replay is answered, so a replay that must park again keeps
its place and stops the list. When the last entry is answered the list and
its empty entry are freed. A refused acquire marks the list denied, and
every entry on it is then answered ``denied``, including entries appended
while the denial runs.

The engine takes the ready lists in turn, starting after the list it last
replayed, and only while no replay is in the pipeline. It leaves a list after
a replay of it is answered ``retry`` and goes on to the next ready list. Such
a replay may wait for a victim that only another list's replay can free: a
way that list keeps, or the recall engine while the head snoop waits for that
list (section 4.6).

The granted acquire that releases a list records its way and the list's
empty end. The list keeps that way from the victim choice until the entry
parked last before the tag write is answered. The way is also given up when
the list stops or is freed, or when a snoop starts a recall of the region.

The register-file write of a park leaves from a register one edge after the
decision. The replay engine never reads an entry while it is written, because
the entry being filled was the list's empty end.

4.5 Acquire table
-----------------

An acquire entry passes through the states below.

=========== ======================================================= ==================
State       Meaning                                                 Leaves on
=========== ======================================================= ==================
victim      its way's owned region is being recalled                release taken
send        acquire to be sent                                      acquire taken
sent        waiting for the acquire response                        response
granted     response granted, tag write to be selected              operation offered
refused     response refused, release of the list to be selected    operation offered
ending      operation in the pipeline                               its decision
=========== ======================================================= ==================

The victim's release goes ahead of any acquire on ``hareq``, so the acquire of
the new region always follows it. An acquire waits while a snoop of its region
is in the snoop queue. That snoop is answered ``held`` = 0 first, so its answer
never reaches the home agent between the acquire and the response. An
acquire response that matches no sent entry is a protocol error. An entry
holds its way until its own decision at edge 5.

4.6 Recall engine and snoop queue
---------------------------------

A recall runs the steps below, one recall at a time.

===== ============================================================================
Step  Action
===== ============================================================================
1     started by a decision: the region is blocked from the next decision on,
      and the recall serial counts up
2     scan: the tracker entries of the region are taken at edge 4
3     drain: wait until none of those entries is valid
4     presence: the way's vector, queued writes included, is copied
5     send: one back-invalidate per set bit, with the serial, on ``snp``, and
      each answer clears its line
6     end: once nothing is left to send or outstanding, the way is written
      invalid and its row zeroed, and the region's list is released
===== ============================================================================

A back-invalidate answer is taken when its serial is the running recall's and
its line is outstanding, once per cycle and line. Any other answer is a
protocol error. The end of a victim recall waits until the previous release
has left, and loads the release of the victim. A victim recall starts only
while no snoop waits for the engine.

Snoops are answered in arrival order. The head of the queue stays while it
waits for an acquisition, for the engine, for the replay of its region's list
or for its own recall, and its answer leaves from the queue. After a granted
acquire whose region a snoop waits for, only the commands parked up to the
tag write of that acquire are replayed. The list then stops, and the snoop's
recall takes it over. ``hasnp_ready`` is low when both entries are full and
while the slice is in reset.

4.7 Presence write queue
------------------------

Every grant writes the whole new vector of its set and way into the queue,
merged with an entry of the same set and way if there is one, and the entry
is then dirty. One dirty entry of each way drains in a cycle when that way's
SRAM is neither read nor zeroed, and stays in the queue as a clean copy of
the row. A new row takes an empty entry, else the lowest clean one, and the
arbiter's stall leaves one for it (section 2.3).

A lookup takes the queued vector instead of the SRAM's when one matches. The
hit way's presence SRAM is not read at all when the queue holds the row at
the edge that ends stage 1 and either the entry is dirty or stage 2 holds no
lookup that can bring a new row (none, or one that uses a row the queue
held), since then no entry can give way before the decision. A stream into up to four rows of one way therefore runs
at one lookup per cycle once its rows are held in the queue. Each row of
that way that the queue does not hold costs a read and a drain of the way's
single-port SRAM. A stream into five or more rows of one way runs slower
(0.625 lookups per cycle for five such rows and 0.571 for eight), and so can
one whose rows share the queue with rows of other ways, since a new row
takes the lowest clean entry whether or not that row is still in use
(0.833 for three rows of one way, one of another and commands answered
retry; 0.857 and 0.800 for new rows of one way beside two or three held
rows of another). These figures were measured with stimulus outside the
testbench. The recall end zeroes its row directly and drops a queued row of
that set and way.

4.8 Outbound registers
----------------------

The response queue holds 4 answers, and entry 0 drives ``rsp_data``. The
``hareq`` register takes a release before any acquire, and ``hasrsp`` takes the
answer of the snoop queue's head. ``events`` is a register of one-cycle pulses.
Protocol errors can arise from both completion words, an acquire response and
a decision in one cycle. They are counted in a backlog of up to 15 and leave
one per cycle on ``events[5]``. Errors beyond the backlog are lost, so 80 bad
completion words in 40 cycles give 55 pulses.

4.9 Clocking, initialization and BIST
-------------------------------------

The root gate's enable is the OR of ``wake``, ``bist_en``, the inverse of
``idle_en`` and the busy register. The busy register is set while ``rst_n``
is low, so the gate opens from the second edge of a core reset and stays
open in the first cycle after it. The busy register
and ``clock_stopped`` run on the ungated clock. The busy register samples
``wake``, every incoming valid and the busy flags of the units, which cover
the queues, the pipeline, replays, queued presence writes, the acquire table
except entries waiting for a response, the recall engine, the snoop queue,
the outbound registers, pending event pulses and the BIST engine while it is
not idle. The last keeps the gate open for the edge on which the engine leaves
its done state after ``bist_en`` falls, so that a second BIST run without a
core reset tests every SRAM again with idle gating on. Tracker entries and sent
acquires wait for words that arrive with ``wake``, so they keep no clock
running. ``test_mode`` drives the gate's test enable, and ``clock_stopped`` is
high after a cycle in which the gate was closed.

Registers with a reset take it inside their enable, so synthesis can put
them behind clock gates, and the core reset opens every gate.

After reset the slice writes one set per cycle, tags invalid and presence
rows zero, and raises ``init_done`` after 256 cycles. While ``bist_en`` is high
the SRAM wrappers take the BIST engine's port. The engine runs March C- with
solid patterns on the tag and presence arrays over 256 addresses and on the
pending list over its 64. It raises ``bist_done`` at the 2,561st rising edge
of ``clk`` at which ``bist_en`` is high, counting the first such edge as the
first, and holds it and the per-SRAM ``bist_fail`` until ``bist_en`` falls.

5. Decisions
============

The points below were open in the Malachite-ROC specification and the
Malachite-ROC interface specification, and were decided here.

* A way being acquired is not written into the tag array. The acquire entry
  holds it until the tag write of the granted response is decided, and that
  decision also ends the block of the region, so no lookup with an older tag
  read is decided after it (Malachite-ROC interface specification, sections
  9.2 and 9.7).
* The victim choice reads the acquire table and recall engine as changed by
  the decision one stage ahead. This covers the allocations of the two
  previous decisions (Malachite-ROC interface specification, section 9.3).
* Every grant writes the presence queue, even when its bit is already set,
  so the write does not wait for the bit to be picked from the vector. The
  cost is an SRAM write per merged entry when a stream meets lines already
  present.
* A tag parity error in the set answers a command or replay ``retry`` and
  counts a protocol error, as the Malachite-ROC interface specification,
  section 9.9, states. The set stays unusable until the next core reset. A snoop ignores
  the failing way, so a corrupted way can leave the region unrecalled.
* The replay bound for a snoop that waits for an acquire is taken at the tag
  write of the granting response, a few cycles after the response. Commands
  parked in between are replayed before the recall, where the Malachite-ROC
  protocol models, section 5, replay them after it.
* An acquire waits while a snoop of its region is queued. A snoop that was in
  the queue when the home agent took the acquire is therefore always answered
  before the acquire leaves.
* Snoops are answered in arrival order from a queue of two.
* Replays run one list at a time, at one entry every two cycles, and the
  lists take turns. The list
  table has 8 slots, and a command that would need a ninth list is answered
  ``retry``, as for a full pending list.
* A victim recall waits while a snoop needs the engine, and its end waits
  for the previous release to leave. Both cases answer the missing command
  ``retry`` or delay the recall, and neither is reached by the workload.

6. Checks
=========

The checks below were run on the slice RTL.

========================================== =========================================================
Check                                      Result
========================================== =========================================================
``verilator --lint-only -Wall``, 24, 32    clean, except unused parameters of the shared package
and 48 tracker entries
Yosys elaboration with ``read_slang``      no latch, no multiply driven net, no check problem
Synthesis at 24, 32, 40 and 48 entries     section 1
Top-level bench, all twelve runs           pass: 128 GB/s, 7-cycle hits, no workload retry,
                                           line completion time 20 cycles
Bench line and branch coverage             pass
Icarus elaboration and reset               no control output unknown after reset
Register paths of the synthesized netlist  all close at 1.0 GHz at SS, the worst by 0.3 ps
========================================== =========================================================

The timing figure comes from the synthesized netlist resized without
placement, so without wire load or clock skew. It is an estimate that rests
on the typical-only SRAM models. The longest paths run from the presence
queue's bypass match to the presence SRAM address, and from the list and
acquire matches through the decision into the list table. Placed timing,
gate-level simulation and the scan chain are not yet checked.

The kit's SRAM simulation models OR each write into the old word, which the
tag and presence initialization and BIST cannot pass. Simulations of the
slice use models that write the whole word, as the macros do.
