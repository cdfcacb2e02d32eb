.. ==========================================================================
.. 2026-12-24-set-livelock.rst : set livelock and snoop wait on a replay
.. ==========================================================================

==========================================
Set livelock and a snoop waiting on replay
==========================================

Two traffic patterns left commands, and in the second also snoops, without
an answer for good. Both were run at the top level in a scratch copy of the
testbench, with stimulus written in the build folder only, on the RTL before
(``788b8d1``) and after (``27680a4``) the change. The commands and snoops of
each pattern are those below, each line done, back-invalidate answer,
acquire response and resent retry following at the fixed delay given.

=============== ============================================== ===================================
Pattern         Traffic                                        Delays (cycles)
=============== ============================================== ===================================
set livelock    seven regions of one set of slice 3, port 0    line done 5, back-invalidate 1,
                on region k mod 7 and port 1 on (k + 3) mod 7, acquire granted 10, retry 0
                four lines each, at most 24 commands open,
                new commands for 3,000 cycles
snoop wait      five regions of one set of slice 5, both ports line done 6, back-invalidate 2,
                at 0.7 per cycle over four lines each, at most acquire granted 25, retry 1
                40 open, for 6,000 cycles; a snoop at 0.08
                per cycle, three in four for a region whose
                granting response is still queued
=============== ============================================== ===================================

1. Cause
========

**Set livelock.** The victim choice left out only the ways that the acquire
table and the recall engine held. Once the tag write of a granted acquire
had freed its acquire entry, the way was an ordinary owned way, and the next
miss in the set could take it as a victim before the replay of its parked
commands had started. The first replay then found the region under recall
and stopped the list. With more regions than ways and fixed delays, every
region lost its way in turn, and no command was granted. The testbench's
answer check reads as below.

.. code-block:: text

   ERROR cycle 5056: tag 00000177 (port 0, line 0a7fc69342) unanswered after 4000 cycles (3.2)
   ERROR cycle 5120: tag 0000017a (port 1, line 0a7fc69343) unanswered after 4000 cycles (3.2)

**Snoop wait.** A snoop of a region whose acquire is granted waits at the
head of the snoop queue until the commands parked before the tag write have
been replayed, and while it waits no victim recall may start. The replay
engine stayed on its current list while that list was ready. A replay of it
that missed in a full set needed a victim, was answered ``retry`` and left
the list, and the resent command was appended to the same list. The list
never emptied, and the list that the snoop waited for was never replayed.
The same wait arises without a lost way, for a list whose region a snoop has
just recalled in a full set.

.. code-block:: text

   ERROR cycle 6656: tag 0000037e (port 0, line fc8a442303) unanswered after 4000 cycles (3.2)
   ERROR cycle 6848: tag 000003a5 (port 0, line fc8a442302) unanswered after 4000 cycles (3.2)

2. Fix
======

The granted acquire that releases a list now records the way and the list's
empty end in the list table. Until the entry parked last before the tag
write is answered, the list keeps that way out of the victim choice. The way
is also given up when the list stops, when it is freed, or when a snoop
starts a recall of the region. The kept ways of the set are registered with
the lookup at edge 4, beside the recall engine's way, so the decision at
edge 5 reads one register as before. No bypass is needed for the decision
one stage ahead, because the arbiter never selects a tag read in the cycle
after a tag write.

The replay engine now takes the ready lists in turn, from the list after the
one it last replayed, and leaves a list after a replay of it is answered
``retry``. It takes a new list only while no replay is in the pipeline, so
the list head it loads already counts every answered entry. A replay that
waits for a victim therefore no longer holds the engine, and the list that a
waiting snoop needs, or whose kept way the victim waits for, is reached
within one turn of the lists.

Two other mends were weighed for the second case. Serving the list that
the head snoop waits for first would leave the wait on a kept way, which the
first fix adds. Parking a replay that has no victim instead of answering it
``retry`` needs a new event to restart the list, and a list stopped without
one is a new deadlock. Both fixes here leave the order rules of the Malachite-ROC
interface specification, sections 9.2 and 9.7, as they were: entries of a list are
still replayed in the order they were parked, a replay that parks again keeps
its place, and the commands parked before a granting response are replayed
before the recall of a waiting snoop. Only the order between lists changes,
which no rule fixes.

3. Results
==========

The scratch runs before and after the change (scratch-set-1 and -2 of the
runs table) are compared below.

=================================== ======================== ====================================
Figure                              ``788b8d1``              ``27680a4``
=================================== ======================== ====================================
set livelock, commands made         100                      554
set livelock, unanswered at the end 24, stuck                0, 182 cycles after the last
set livelock with five regions      not run                  0, 142 cycles after the last
snoop wait, commands made (seed 1)  405                      904
snoop wait, unanswered at the end   40, stuck                0, 212 to 289 cycles after the last
                                                             (seeds 1 to 7)
snoops left waiting                 not counted              0 (seeds 1 to 7)
=================================== ======================== ====================================

The project's own checks on ``27680a4`` are listed below, each run with
three threads. The protocol models ran on ``47c586d`` and the reset check on
``5ecfb50``, which change only documents, the models and the alignment of
one block of the lookup. The synthesis is the flow's own of ``roc_slice``,
before (``788b8d1``) and after. The runs table holds them as bench-set-top-1,
bench-set-slice-1, bench-mut-set-top-1, bench-mut-set-slice-1, model-set-1,
rtl-set-0 and rtl-set-1.

======================================= ===========================================================
Check                                   Result
======================================= ===========================================================
``make bench``, both levels             all runs pass, coverage passes (top 99.9% lines, 98.9%
                                        branches; slice 99.8%, 98.7%); 128.0 GB/s, hit latency 7
                                        cycles, no workload retry
``make mutants``, top                   29 of 30 (bar 26), 20 of 20 in control logic (bar 14)
``make mutants``, slice                 29 of 30 (bar 26), 20 of 20 in control logic (bar 14)
``make model``                          all six runs pass within 300 s (Malachite-ROC protocol
                                        models, section 3)
``make model-faults``                   14 of 15 faults found; ``roc_pipeline-dr03`` found no
                                        error, and finds one once it also drops the kept way
``make reset-xcheck``                   pass, no unknown output after reset
slice synthesis, cells                  23,974 before, 24,283 after (``roc_pending`` 3,060 to
                                        3,364, ``roc_lookup`` 2,948 to 2,960)
synthesized netlist in OpenSTA, SS,     worst +54.2 ps before, +34.3 ps after, at the
``func``, ideal clocks and no wires     ``init_done`` port in both; worst through ``u_pending``
                                        +232.7 ps before, +225.4 ps after
======================================= ===========================================================

The ``init_done`` path holds no changed logic. Its register drives a
buffer tree that the two syntheses built differently (a fanout of 6 at the
register after the change, against 1 before). The netlists were not resized,
as the placed flow does, so these slacks do not compare with the slice's
placed margin.

The top's survivor is new and sits in the new logic: mutant 30 inverts bit 1
of the kept ways of ``u_slice0``, which no run of the testbench notices. The
slice's survivor is mutant 13, the root gate's test pin stuck at 0, as
before.

.. code-block:: text

   30,all,survived,,"bit 1 of the value after 'kept_ways[keep_way[list]] = 1'b1;' inverted in 'or',
      in the logic of u_slice0.u_pending.kept_ways (Yosys's $or, pin A, bit 1 of 4)"

The testbench's own steps for both cases (seven regions in one set in the
crossings run, a snoop waiting for a replay in the cases run) were merged
onto the change in a scratch branch. On the RTL of ``788b8d1`` both runs
fail, and on the change the whole bench passes at both levels.

.. code-block:: text

   ERROR cycle 11166: seven regions in one set: command for line fa76161681 not granted 1000 cycles
      after it was first sent, 17 retries (3.2, 9.2)
   ERROR cycle 11486: snoop waiting for a replay: snoop tag 26 not answered 300 cycles after it was
      sent, home agent holds 4 snoop credits (4.3)

4. Logic added
==============

The list table gains 75 flops: a kept flag, way and end entry for each of
the eight lists, the leave flag and two flags of replays in flight. The
decision at edge 5 gains no level on its own paths. In the RTL its retry of
a replay drives the leave flag through one AND term, and its removal of a
replay clears a kept flag through one AND term with a comparison of
registered entry numbers. The kept ways of the set are compared during
stage 1, eight 8-bit set comparisons beside the pending list's existing
34-bit region match, and join the registered held ways through one OR
input. The leave flag acts on the replay engine's active register only, so
the replay request and the arbiter's path into the tag SRAM address are
unchanged.

5. Not checked
==============

The scratch stimulus is not part of the tree. Both patterns were run at the
top level with 32 tracker entries only, not with 24 or 40 and not on the
slice alone. The slice has not been placed or timed with the change, so its
margin of under 1 ps at SS is not confirmed. The gate-level runs, the
equivalence check and the flow beyond synthesis were not run, and the
timing figures come from a scratch OpenSTA session, not from a flow stage. No fault of
the protocol models shows the kept way to be needed at their sizes.
