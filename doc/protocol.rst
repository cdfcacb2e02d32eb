.. ==========================================================================
.. protocol.rst : Murphi models of the slice protocol and pipeline
.. ==========================================================================

=============================
Malachite-ROC protocol models
=============================

1. Design
=========

The ownership protocol of a slice is checked in two Murphi models, both run
with Rumur by ``make model``. The message model ``roc_messages.m`` holds one
slice, the link layer with its accelerator, and the home agent with one other
owner (the host). The pipeline model ``roc_pipeline.m`` follows a slice cycle
by cycle from the arbiter at edge 3 to the decision at edge 5, with every table
that the decision reads or writes. Both are kept at the smallest size at which
requests meet on one line, one region, one set and one table entry.

In both models a message or event that the receiving state does not expect is
an error. The outcomes they check are those of the Malachite-ROC interface
specification, sections 3, 4 and 9.

1.1 Message model
-----------------

The slice has one set of one way, so two regions compete for it and every
miss in an owned set recalls a victim, once the commands parked before that
way's grant have been answered. A miss before then is answered ``retry``. The accelerator sends commands on one
request port, takes answers, sends line dones and answers back-invalidates,
each at any time. Every grant is treated as a write, so a line that the
accelerator holds is always modified and memory is stale until the line is
written back. The home agent grants or refuses an acquire of a free region,
refuses one of a host region, and snoops a region of the block when the host
asks for it. The host takes free regions, frees them and reads their lines.

The channels are modelled as the interface specification states them, shown
below. A completion is taken by the slice in the step in which the accelerator
sends it, because the accelerator alone chooses that step.

=========================== ================= ================================ =====
Channel                     Direction         Order                            Depth
=========================== ================= ================================ =====
request port (commands)     link to slice     accepted order                   2
completions                 link to slice     taken when sent                  none
grant port                  slice to link     decided order                    1
snoop port                  slice to link     none, answered in any order      1 per line
``ha_req``                  slice to home     own order                        2
``ha_rsp``                  home to slice     own order                        1
``ha_snp``                  home to slice     own order                        1
``ha_srsp``                 slice to home     own order                        1
=========================== ================= ================================ =====

The sizes of the message model are listed below.

=============================== ======= ===========================================
Item                            Size    Note
=============================== ======= ===========================================
regions                         2       one set, one way
lines per region                2
commands outstanding            2       two requester tags
tracker entries                 1
pending list                    2
acquire table                   1
recall engine                   1       with the snoop tag it answers
snoop tag per region            1 bit   home agent side
core resets                     1       reset, flush and active rise in one step
=============================== ======= ===========================================

1.2 Pipeline model
------------------

One rule of the pipeline model is one clock cycle. In each cycle the
environment does at most one of these: sends a command, sends a line done,
answers the running back-invalidate, grants or refuses an acquire, or sends a
snoop. The gather takes one answer in every cycle. The arbiter selects a
command, a replay, a recall step or a snoop lookup, and is idle only when none
can be selected.

The registers and tables follow the pipeline table of the Malachite-ROC
specification. The tag SRAM returns the contents from before the writes of
the edge at which it is read. The presence SRAM of the hit way is read at
edge 4, and the decision takes the queued row of that way instead when the
queue holds one. The decision at edge 5 compares the
region with the acquire table, the recall engine, the pending list and the tag
writes of the two previous edges, and allocates the tracker entry, the
presence write, the acquire entry and the answer. Grants decided while a
lookup is in flight reach its tracker match. The victim choice leaves out a
way that a granted acquire has made owned while any command parked for its
region before the grant still waits, as the slice does. The modelled set is
set 0, so the victim search starts at way 0.

The presence write queue follows the Malachite-ROC slice, sections 2.3 and
4.7. Every grant writes its row, which then stays dirty in the queue until
it drains in a cycle in which its way's SRAM is neither read nor zeroed. A
drained entry stays as a clean copy of the row, and a new row takes an empty
entry, else the lowest clean one. The read at edge 4 is skipped when the
queue holds the row and either the entry is dirty or the lookup in stage 2
cannot bring a new row. A region has one line, so a row is one bit that every
grant sets. The model therefore checks where a grant takes its row from, and
a grant whose row was neither read at edge 4 nor queued at the decision is
an error.

The base sizes of the pipeline model are listed below. Regions have one line
each, so a presence vector is one bit per way.

=============================== ======= ===========================================
Item                            Size    Note
=============================== ======= ===========================================
sets and ways                   1 x 2
regions                         2       one line each
commands outstanding            2
tracker entries                 2
pending list                    2       one replay per region in flight
acquire table                   2
presence write queue            3       merged by way, clean rows kept
response queue                  4       reserved at selection
snoop queue                     1
tag write history               2       edges
=============================== ======= ===========================================

The base size cannot reach every hazard within five minutes, so the model is
run at six sizes. Each variant is a sed patch of the base model, shown below.

=================== ============================================ ===========================
Run                 Change from the base                         Reaches
=================== ============================================ ===========================
``roc_pipeline``    none, with the liveness property             deadlock, order, stale tags
``-wide``           3 regions, no liveness                       victim recalls
``-stream``         3 commands outstanding, no liveness          back-to-back lookups
``-queue``          1 queue entry, 3 commands, no liveness       the queue stall
``-slots``          1 region, 5 commands, no liveness            a full-rate stream
``-evict``          3 ways, 3 regions, 2 queue entries, snoops   eviction of a clean row
                    of region 0 only, no liveness                behind a lookup in flight
=================== ============================================ ===========================

A new row evicts a clean entry only when the queue has fewer entries than the
set has ways. The lookup that relies on that entry must be in flight behind
the one that brings the row, and with one entry the stall never lets two
lookups be in flight, so the hazard needs two entries and three ways. In the
``-queue`` run eviction happens, but never behind a lookup in flight. The
``-evict`` run takes snoops of one region only, to finish within the limit.

2. Properties
=============

The properties below are checked in every state, or at the step named.

=========================================== ========= ===================================================
Property                                    Model     Check
=========================================== ========= ===================================================
ownership                                   messages  a host region has no owned way, tracker entry,
                                                      open grant or grant in flight in the block
data                                        messages  no modified accelerator copy in a host region, and
                                                      a host read never finds one
presence                                    both      every line the accelerator holds has its region
                                                      owned and its presence bit set (queued bit included)
order                                       both      at a grant, no older command of the same line is
                                                      still unanswered
one grant per line                          both      open grants and grants in flight, at most one
deadlock                                    both      from every state the slice can reach a state with
                                                      no command, answer, parked entry, acquisition or
                                                      recall left (messages, base pipeline)
unexpected message                          both      assertions at every receiver
one way per region                          pipeline  no region in two ways, and acquisitions hold
                                                      distinct ways and regions
stale tag                                   pipeline  a grant finds its way owned in the current tag
                                                      array, and a victim's tag is unchanged since read
snoop answer                                pipeline  ``held`` = 0 is never sent for an owned region
queue and slots                             pipeline  no presence queue or response queue overflow, and
                                                      a stream with the gather ready never waits for a
                                                      response slot
presence row                                pipeline  a grant's row was read at edge 4 or is queued, a
                                                      row has at most one queue entry, and a clean entry
                                                      equals its SRAM row
=========================================== ========= ===================================================

3. Results
==========

``make model`` generates each checker with ``rumur --threads 4``, compiles it
with ``cc -std=c11 -O2 -mcx16``, and runs it with a limit of 300 s. It fails
if Rumur is missing, if a run reports an error, or if a run does not finish.
The ``-stream`` run ends close to the limit. The results of the last run are shown below. Times are wall-clock on a
15-core machine that other jobs also used.

========================= ============ ============= ========
Run                       States       Rules fired   Time
========================= ============ ============= ========
``roc_messages``          10,151,520   52,552,688    190 s
``roc_pipeline``          306,503      2,283,722     63 s
``roc_pipeline-wide``     3,553,120    27,446,725    235 s
``roc_pipeline-stream``   5,575,113    47,733,066    293 s
``roc_pipeline-queue``    3,582,801    33,975,342    176 s
``roc_pipeline-slots``    656,133      5,540,520     22 s
``roc_pipeline-evict``    1,193,484    8,778,015     79 s
========================= ============ ============= ========

No run found an error. The ``-stream`` run finished 7 s inside the limit, so
a slower machine can fail it. The liveness property was proved in the
message model and in the base pipeline model. It was not checked at the five
other pipeline sizes, because its proof there does not finish within the
limit.

``make model-faults`` applies each sed patch in ``model/murphi/faults`` to a
model and requires the checker to report an error. The faults and the errors
they gave are listed below.

=============================== ====================================================== ======================================================
Fault                           Broken rule                                            Error reported
=============================== ====================================================== ======================================================
``roc_messages-dr02``           recall ends with lines still present                   presence covers every line the accelerator holds
``roc_messages-case2``          back-invalidates sent before the tracker drains        back-invalidate for a line in an open transaction
``roc_messages-case3``          link layer keeps its lines across a core reset         presence covers every line the accelerator holds
``roc_messages-dr05-acquire``   snoop meeting a sent acquire answered at once          ownership
``roc_messages-dr05-release``   snoop meeting a victim recall answered at once         ownership
``roc_messages-dr06``           new command looked up past parked commands             grant overtakes an older command of its line
``roc_messages-srsp``           home agent takes a late snoop answer after an acquire  held for a region the block does not own
``roc_pipeline-dr03``           victim choice ignores the two previous allocations     victim tag changed since it was read
                                and the kept way
``roc_pipeline-dr06``           new command looked up past parked commands             grant overtakes an older command of its line
``roc_pipeline-case1``          freed region unblocked at its tag write                grant from a stale tag
``roc_pipeline-case4``          queue stall ignores lookups in flight                  presence write queue overflow
``roc_pipeline-case6``          three response slots                                   response slots throttle a stream
``roc_pipeline-match``          tracker match misses grants decided in flight          second grant of a line
``roc_pipeline-drain``          recall reads presence before the tracker drains        back-invalidate for a line in an open transaction
``roc_pipeline-evict``          at the ``-evict`` size, a clean queued row replaces    presence row neither read nor queued
                                the read while stage 2 can bring a new row
``roc_pipeline-tagwrite``       victim end and acquire response block no region        snoop answered not held for an owned region
=============================== ====================================================== ======================================================

4. Findings
===========

Each finding below gave a rule, and each has a directed case in
``tests/cases/protocol_counterexamples.rst``.

4.1 Acquire ahead of a snoop answer
-----------------------------------

A snoop of region R starts a recall, which ends with ``held`` = 1 on
``ha_srsp``. A command parked for R is then replayed, finds R not owned and
sends an acquire of R on ``ha_req``. The two channels keep no mutual order, so
the acquire can reach the home agent while it still records R as the block's
and waits for the snoop answer. The rule of the Malachite-ROC interface
specification, section 4.3, closes this: the acquire ends the snoop, and the
late answer is dropped by its snoop tag.

4.2 An acquire must end the home agent's record of ownership
------------------------------------------------------------

With the rule of section 4.1 in place, the model found the case below. The
home agent snoops R while a release of R is on its way. The block then asks
for R again, and the home agent takes the acquire as the end of that snoop and
grants R. The old snoop reaches the block after the grant, so the block
recalls R and answers ``held`` = 1, which the home agent drops by its tag. The
home agent still records R as the block's when the block, which owns nothing
of R, sends its next acquire of R. The model now has the home agent take every
acquire of a region it records as the block's as the end of that ownership.
This is safe because the block acquires a region only when it owns no part of
it. The rule is not yet in the interface specification.

4.3 Second snoop of a region being acquired
-------------------------------------------

Because an acquire ends the home agent's snoop, the home agent may snoop the
region again before its acquire response reaches the block, while the acquire
table still holds the first snoop. The model keeps the second snoop at the
head of the snoop queue until the first is answered. The interface
specification does not yet state this.

4.4 Tag writes of a victim recall and of an acquire response
------------------------------------------------------------

At three regions the pipeline model found a snoop lookup that read the tag of
a victim way before the recall end wrote it with the new region. The acquire
of the new region was granted before the snoop was decided, so the snoop found
neither the region in its old tag read nor an acquisition, and was answered
``held`` = 0 for an owned region. The rule of the Malachite-ROC interface
specification, section 9.7, closes this: every tag write blocks its region
until the lookups that read the tag before it are decided. The model applies
it to the victim recall end and to both acquire responses, and the fault
``roc_pipeline-tagwrite`` shows the case again when both are removed.

4.5 Hazards confirmed
---------------------

The faults of section 3 show that each rule below is needed. The case that
each gave is in the directed cases.

- A recall ends only when presence, queued writes included, is zero and no
  tracker entry of the region is valid (DR-02).
- A back-invalidate leaves only after the line done of the last grant of its
  line (section 3.3).
- The link layer writes back every line before the active outputs rise after
  a core reset (section 3.4).
- A snoop that meets a sent acquire waits for the acquire response, and one
  that meets a victim recall waits until the way is freed (sections 9.7 and
  9.8).
- A new command for a region with parked commands joins the list (section
  9.2).
- The victim choice leaves out ways that the two previous decisions
  allocated (section 9.3). In the base pipeline model the kept way of a
  granted acquire covers the same case, because a response may arrive in
  the cycle after its allocation and the command parked with it then keeps
  the way. With the allocations alone ignored the model finds no error, so
  the fault drops both.
- A freed region stays blocked until the lookups that read its tag are
  decided (section 9.2).
- A lookup starts only while the presence queue entries that are not dirty
  outnumber the entries that the lookups in flight can take, and four
  response entries sustain one lookup per cycle (Malachite-ROC
  specification, sections 3.3 and 3.4).
- A clean queued row replaces the presence read only when the lookup in
  stage 2 cannot bring a new row, because that row can evict it at the edge
  that ends stage 1 (Malachite-ROC slice, section 4.7).
- The tracker match includes grants decided while the lookup is in flight
  (section 9.1).

5. Decisions
============

The plan and the interface specification leave the points below open. The
models take them as stated, and the slice RTL must do the same.

- Back-invalidate answers never write the presence SRAM (Malachite-ROC
  specification, section 3.3). The recall end zeroes the way's presence row in
  its own pipeline slot and drops the queued row of that way, so the queue
  stall counts lookups only.
- A response entry freed by the gather at an edge can be reserved again one
  edge later at the earliest, the slower of the two cases in the Malachite-ROC
  specification, section 3.4. Three entries then give three lookups in four
  cycles, which the fault ``roc_pipeline-case6`` shows.
- A grant can merge into an entry that drains at the same edge, and the entry
  stays dirty. A new row never takes an entry that drains at that edge,
  because the entry is chosen from the state before the edge.
- A snoop is looked up through the arbiter like a command. If the decision
  finds the region under recall, blocked by a tag write, or in an old tag read
  as being acquired, the snoop stays at the head of its queue and is looked up
  again.
- A parked command leaves the pending list when its replay is decided, not
  when it is selected, so a new command decided in between still finds the
  region's list non-empty. A region has one replay in flight at a time.
- A snoop held by the acquire table is answered with the tag it arrived with,
  and a granting response marks the commands then parked. Only those are
  replayed before the recall starts.
- The victim's release and the acquire of the new region are sent after the
  recall end, when ``ha_req`` has room, and the snoop answers never wait for
  them (section 4.1).

6. Limits
=========

The models leave out the items below. Each is covered elsewhere or has no
effect on the properties at these sizes.

- One slice, one request port and one set. The two ports' free order and the
  gather across slices are left to the bench.
- Grant id phases and snoop serials. The modelled link layer never repeats a
  completion, and the message model asserts that no back-invalidate is
  outstanding when a recall ends, so a late answer cannot occur in it.
- Credits. Each channel has the depth in section 1.1, and a full channel
  holds its sender.
- Reads, tag parity, memory BIST and the AXI4-Lite domain.
- A core reset is one step with the flush and the rise of the active outputs,
  and happens at most once.
- In the pipeline model the home agent and host are not modelled: snoops
  arrive for any region, one at a time per region. An acquire response may
  arrive in the cycle after its acquire is allocated, which is sooner than the
  real round trip.
- One line per region in the pipeline model. With it, a stale row loses no
  other line's bit, so the model checks only that a grant's row was read or
  queued. The bits of the bypass are covered by the directed bench run of
  DR-15, not by the model.
- A lookup that misses claims a queue entry in the model and needs no row.
  The slice registers the claim and the use of a queued row from way 0 for
  such a lookup, which can only drop a claim or a read for a lookup that
  writes nothing.
- Tag SRAM port conflicts between reads and writes in one cycle.
- The arbiter may replay any region that is ready, so the slice's turn order
  between lists is not modelled. The deadlock property asks only that a
  drained state can be reached, so it cannot show a replay that holds the
  slice on one list. More regions than ways meet in a set only in the
  ``-wide`` run, and no fault of the models shows that the kept way of a
  granted acquire is needed at these sizes.
