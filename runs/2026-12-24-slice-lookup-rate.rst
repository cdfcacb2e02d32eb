.. ==========================================================================
.. 2026-12-24-slice-lookup-rate.rst : presence queue stall and queue turn
.. ==========================================================================

==========================================
Slice lookup rate and the input-queue turn
==========================================

Two faults of the slice arbiter held back its lookups. The presence-queue
stall kept a slice below one lookup per cycle for hits spread over a few
regions, and the turn between the two input queues went back to port 0
whenever a replay took a cycle. Both were found at ``roc_top`` with the
testbench's agents and a throw-away stimulus at slice 2, then checked with
the testbench runs written for them. The slice has been synthesized with
the changes but not laid out.

1. Presence-queue stall
=======================

A lookup started only when the presence write queue had more free entries
than there were lookups in stages 1 and 2. Hits to way 0 read that way's
SRAM in every cycle, so the entries of way 0 never drained. Two regions in
way 0 of two sets kept two entries, two were free, and a lookup started in
two cycles of three. The stall itself is needed (design review R2-04), but it
counted an entry for a lookup in stage 2 that would merge into an entry
already queued.

The queue now reports, for the set in stage 1, the ways that have a valid
entry. The lookup registers at edge 4 whether its hit way is among them, and
a lookup in stage 2 with that flag claims no entry in the stall. The entry
cannot leave before the merge, because its way is read in stage 1 and its
set and way are held back from draining in stage 2, and a drop comes only
from a free operation, which is not a lookup. The lookup in stage 1 and the
one being selected still count one entry each, since their ways are not
known in time.

This claim rule alone made the workload run worse. The queue held back
every entry of the way that the decided lookup could write, whatever its
set. With three rows of way 0 queued and one entry free, the arbiter
stalled while stage 1 held a lookup and started one while stage 2 held a
merging lookup. Way 0 was then read by stage 1 or held back by stage 2 in
every cycle, none of the three rows drained, and the slice ran at one
lookup in two cycles until the traffic moved on. A trace of slice 3 at
seed 2 shows the pattern (queue entries as set/way):

.. code-block:: text

   4385  stage 1 set 203  free 1  claims 1  no start   queue 180/0 39/0 203/0
   4386  stage 2 set 203  free 1  claims 0  start      queue 180/0 39/0 203/0
   4387  stage 1 set 203  free 1  claims 1  no start   queue 180/0 39/0 203/0
   4388  stage 2 set 203  free 1  claims 0  start      queue 180/0 39/0 203/0

The rule before the change stalled until both stages were empty, and way 0
drained in that gap. Now only the entry of the decided lookup's own set and
way is held back, and other sets of that way drain beside it. The set match
for each entry is registered at edge 4 from the set in stage 1, and an
entry filled at that edge takes the set of the lookup that fills it.

The logic added is one 8-bit set compare per entry from registers and a
4:1 selection by the hit way ahead of one stage 2 flop, the changed count
into the arbiter's existing compare, and one more 8-bit compare with four
flops for the registered set match, which adds one AND input to the drain
condition. Nothing is added between the tag SRAM's output and an SRAM pin.

2. Input-queue turn
===================

The turn register loaded in every cycle in which both queues waited, and
took ``take_port[0]``. When a replay or recall step took the cycle, that was
0, and port 0 won the next free cycle again. It now loads only in a cycle in
which a queue is taken. The round-robin pointers of the gather, the
home-agent port and the snoop merge were read for the same pattern. Each
moves only in a cycle in which its pick is served.

3. Results
==========

The stimulus at slice 2 sends 400 commands from both ports, a new line of
each region in turn, with every line done 10 cycles after its grant. The
rates below are lookups per cycle from the first to the last lookup.

==================================== ======== ========
Stream                               Before   After
==================================== ======== ========
one region                           1.000    1.000
two regions of one set               0.802    1.000
two regions in way 0 of two sets     0.669    1.000
eight regions in way 0 of eight sets 0.446    0.573
==================================== ======== ========

The workload run was repeated with ``+seed`` 1 to 12. The table gives the
stalled request-port cycles on the RTL before the change, with the claim
rule alone, and with the claim rule and the drain by set.

======== ======== ============ ==========
Seed     Before   Claim rule   After
======== ======== ============ ==========
1        0        0            0
2        0        13           0
3        0        2            0
4        0        0            0
5        0        17           0
6        0        6            0
7        0        10           0
8        0        0            0
9        0        6            0
10       0        14           0
11       0        13           0
12       0        4            0
======== ======== ============ ==========

With the claim rule alone, every seed with stalls failed with fewer than
6000 lines granted from the window, for example:

.. code-block:: text

   workload: 5987 lines granted from the window, 0 retries, 13 stalled port cycles, ...
   ERROR cycle 4636: workload: 5987 lines of 6000 granted from the window; both
     ports must take a word every cycle (11)

After the change every seed grants 6000 lines. The stalls before the change
were read at 788b8d1 with the same bench.

For the turn, 40 commands parked behind an acquire are replayed while both
ports offer hits. The table gives the lookups of each port during the replay
and the longest wait for an answer.

=================================== ============= =============
Replay beside both ports            Before        After
=================================== ============= =============
lookups of port 0 and port 1        43 and 6      25 and 25
longest wait, port 0 and port 1     20 and 135    25 and 25
=================================== ============= =============

The testbench's own checks of both faults, in the latency and gather runs,
were run on the design before and after the change:

.. code-block:: text

   before:
   ERROR cycle 4525: lookup rate, two regions of two sets in way 0: 200 grants of slice 3
     took 300 cycles (0.667 per cycle), over 202; a slice does one lookup per cycle (11)
   ERROR cycle 27119: replay beside ports: ports 0 and 1 had 38 and 0 lookups during the
     replay; the input queues alternate when both wait (slice datasheet, 2.3)
   after:
   lookup rate: slice 3, two regions of two sets in way 0: 200 grants in 200 cycles, 1.000 per cycle
   replay beside ports: 40 replays in 79 cycles, hits of ports 0 and 1 20 and 19, longest
     waits 25 and 25 cycles
   ERROR cycle 5749: lookup rate, eight regions of eight sets in way 0: 200 grants of slice 3
     took 350 cycles (0.571 per cycle), over 202; a slice does one lookup per cycle (11)

Before the change the latency run had three errors (two sets, one set, eight
sets) and the gather run two. After it the gather run passes and the latency
run has the one error above.

The flow's synthesis of the slice with the change (rtl-rate-1) gives 23,978
cells, against 23,974 at flow-slice-11.

4. Eight rows of one way
========================

The eight-region stream stays below one lookup per cycle, and the latency
run fails on it. Every grant writes a whole presence row, because the macro
has no write mask, so a row that leaves the queue costs a write when it
drains and a read at its next lookup, both on way 0's single port. Of eight
rows visited in turn, a row that stays queued holds an entry for all eight
cycles and one that leaves holds an entry for at least one, so with four
entries at most three rows stay. The other five need ten accesses in eight
lookups, which bounds the rate at 0.8 however the queue drains. The drain
by set gives 0.573, and a trial that also left out the SRAM read of a
queued row gave the same. One lookup per cycle for this stream needs a
larger queue, reads of queued rows left out, and a claim rule that knows
the way of the lookup in stage 1. That is a change of the plan's queue and
is left open.

5. Not done
===========

- The slice was not placed, routed or timed with the change, so its effect
  on the 1.0 GHz slack is not known.
- The pipeline model still starts a lookup only while the free entries
  outnumber the lookups in flight, the rule before this change. It was not
  run again.
- Equivalence and gate-level simulation were not run on the new RTL.
- The workload run was checked with ``+seed`` 1 to 12 only. No property
  proves that a queued row of another set always drains.
