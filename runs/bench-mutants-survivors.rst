.. ==========================================================================
.. bench-mutants-survivors.rst : bench steps for the mutant survivors
.. ==========================================================================

=====================================
Bench steps for the mutant survivors
=====================================

The mutant runs of the clock-gating RTL (``469b3a5``, runs bench-mut-slice-2
and bench-mut-top-2) met both bars at both levels but left seven survivors in
the slice and eight in the top. The RTL has not changed since. Both levels
were drawn again at ``d23f203`` with ``make mutants-slice`` and
``make mutants-top`` on two threads, which gave the same draw. This time the
command set slice mutant 96 and top mutant 90 aside by its own rule. The
survivors to answer were slice 9, 25, 29, 96, 100, 101 and 108 and top 1, 4,
9, 100, 102, 110 and 111.

Each survivor was reproduced alone from the saved mutated netlist with
``+signoff_mutant=N``, on a bench built from the changed testbench, before the
full mutant runs were repeated.

1. Survivors and their fate
===========================

The survivors are listed below with the change that each makes and the step
that now catches it. Slice mutants sit in ``u_slice0`` and top mutants in the
slice named.

===== ====== ================================================== ==================================================
Level Number Change                                             Fate
===== ====== ================================================== ==================================================
slice 9      presence write queue drains a second entry of a    caught by the crossings run, hits per way (slice
             way in one cycle, or an entry whose way is busy,   clocks never stop)
             without writing it
slice 25     pending list gives entry 42 instead of 46 as the   survives, see section 3
             highest free entry
slice 29     pending list never gives back entry 37 when it     caught by the gather run, refill (answers out of
             ends a list                                        order)
slice 96     slice busy flag without the input unit's command   equivalent, see section 3
             credit term
slice 100    presence write queue holds back one entry of the   caught by the crossings run, hits per way (slice
             last lookup's way while no lookup is decided       clocks never stop)
slice 101    freed way 3 keeps its presence row                 caught by the crossings run, freed ways reused
                                                                (back-invalidate for a line never held)
slice 108    BIST read check never loads                        caught by the BIST run (stuck bit not reported)
top   1      replay picks list 6 when list 7 is the only ready  caught by the gather run, all eight lists in use
             list, slice 7                                      (command never answered)
top   4      tag array address bit 0 inverted at every          equivalent, see section 3
             functional access, slice 2
top   9      March test ends after its first element, slice 3   caught by the BIST run (SRAM 23 not reported)
top   100    acquire entry takes the last answer again without  caught by the crossings run, acquire again (grant
             a new one, slice 6                                 before the home agent's)
top   102    March test without reads, slice 7                  caught by the BIST run (SRAM 47 not reported)
top   110    BIST engine of slice 5 stays done once ``bist_en`` caught by the BIST run, second run (results of the
             falls                                              first kept)
top   90     pending list's last created slot loaded at every   equivalent, see section 3
             clock edge, slice 4
top   111    one presence way of slice 6 read in every cycle    caught by the crossings run, hits per way (slice 6
                                                                clock never stops)
===== ====== ================================================== ==================================================

2. Steps added
==============

All steps were added to existing runs, so the bench keeps its twelve runs.

* Crossings run, acquire again. The answer to the second acquire of a region
  is held for 150 cycles while another command for the region is looked up.
  Mutant 100 then takes the previous answer, still in the slice's response
  register, as the new one:

  .. code-block:: text

     ERROR cycle 8212: line 36bd2c9ec1 granted in region 0daf4b27b, which the home agent has not granted (9.2)

* Crossings run, freed ways reused. After the recall of all eight ways of two
  sets in every slice, eight new regions take the freed ways with one new
  line each and are recalled. A presence row left from the old region sends
  back-invalidates for lines that the accelerator never held (mutant 101).
* Crossings run, presence every way. In every slice five sets are filled.
  For each way a region of the fifth set is recalled, so the recall engine
  last worked on that way, and then that way of the other four sets takes
  one hit per cycle, which piles four queued writes of one way. Every slice
  clock must then stop. Hits to all ways in turn follow, and every region is
  recalled. Mutants 9, 100 (slice) and 111 (top) leave a queued write that
  never drains, and the stop check fails:

  .. code-block:: text

     ERROR cycle 29862: presence every way, one way: STATUS reads 00ffee03, not every slice clock stopped while idle (5)

* Gather run, pending lists. One list per slice of every length from 1 to the
  capacity found before (60), so that every entry in turn ends a list, then a
  full list half emptied by one replay followed by a new region's list and
  more commands for the regions still waiting, then one list of 40 replaying
  while seven more regions park one command each, so that all eight lists of
  a slice are in use. Mutant 29 leaks entry 37 in the sweep, and the refill
  then links two lists through one entry. Mutant 1 never replays list 7.

  .. code-block:: text

     ERROR cycle 19986: tag 000043cc on port 0 answered 0 ahead of an earlier command for region 1bdb84b67 (9.2 order)
     ERROR cycle 22017: pending every list: command 17753 not answered within 1500 cycles

* BIST run. The model of the pending-list SRAM (``tb/models``) gained a flag
  that makes every instance read bit 0 of word 9 as 1. The first BIST run
  sets it and must see ``bist_fail`` high with exactly the eight pending-list
  SRAMs (6s + 5) in ``BIST_FAIL0`` and ``BIST_FAIL1``. The second run,
  without the fault and without a core reset, must take at least 2,560
  cycles (ten accesses per word of a 256-word array) and clear the results.
  ``bist_done`` and ``bist_fail`` must be low 20 cycles after ``bist_en``
  falls. Both runs are made with ``IDLE_EN`` at zero, for the reason in
  section 4.

  .. code-block:: text

     test=bist, mutant 9:   ERROR cycle 3340: BIST with a stuck bit, BIST_FAIL0: read of 010 gave 20020820, expected 20820820 under mask ffffffff (5)
     test=bist, mutant 110: ERROR cycle 5981: BIST again: bist_fail is 1, expected 0 (7)

3. Survivors left
=================

Top mutant 4 is equivalent at the ports. It inverts bit 0 of the inner
multiplexer ``s1_tag_write ? s1_set : select_line[...]`` in
``roc_lookup``, which addresses every functional read and write of the tag
SRAM. Initialization (outer multiplexer, ``init_set``) and BIST (the
wrapper's ``bist_address``) do not pass through it. Every functional access
to set ``s`` therefore goes to row ``s ^ 1``, a fixed one-to-one map of rows.
The stored word holds the tag, the owned bit and the parity over both, and
nothing of the set index, so a word means the same in either row. Every
functional access follows the initialization, which writes zero to all 256
rows after each core reset, and after a BIST run the ports stay closed until
a core reset. By induction over the accesses, row ``s ^ 1`` of the mutant
holds in every cycle what row ``s`` holds in the design, so every tag read
returns the same word. The presence SRAMs are addressed from ``s1_set``
directly and do not change. The mutant changes only the address pins of the
tag macro, which no port shows. The sign-off command's proof did not finish
within its minute, so the command still counts it as a survivor.

Slice mutant 25 survives. It gives entry 42 instead of 46 as the highest
free entry when entry 46 is free and every entry above it is taken, so a new
list may take an entry in use as its empty tail. Entries above 46 are taken
from the top only as the empty tails of new lists, and from the bottom as
the list fills, so the state needs a nearly full list from which lists have
been replayed in another order than they were filled. A scratch model of
the allocation alone (not kept), with up to eight lists created, filled and
replayed at random, reached it in 10 of 400 sequences of 3,000 steps. No run
of the bench builds such a history, and a random stress of the pending list
was not written in this work.

Slice mutant 96 is equivalent at the slice's ports. It drops the term
``cmd_credit != 2'b00`` from the input unit's busy flag, which feeds only the
slice's busy register and so the root gate and ``clock_stopped``. A
``cmd_credit`` bit is high in a cycle only if the arbiter took a command
from that port's queue in the cycle before (``cmd_credit <= queue_pop`` and
``queue_pop = take_port``). Taking a command is a selection, so the same
clock edge that raises the credit loads ``s1_valid``, and the lookup's busy
flag (``init_running || s1_valid || s2_valid``) is high in every cycle in
which a credit is. The slice's busy term is the OR of both, so dropping the
credit term never changes it. The draw at ``d23f203`` had set this mutant
aside by the command's rule, and the final draw counted it as a survivor.

Top mutant 90 is equivalent at the ports for the same reason of use. It
loads ``last_slot`` with ``free_slot`` at every edge of the list clock
instead of only when a list is created. ``last_slot`` is read only while
``last_created`` is high, and ``last_created`` is high exactly in the cycle
after an edge at which a list was created. At that edge the design loads
the same value, so every read of ``last_slot`` returns the same slot. This
mutant, too, had been set aside in the draw at ``d23f203``.

4. RTL miss found
=================

The second BIST run, made first with ``IDLE_EN`` at its reset value, showed
that the design itself behaves as top mutant 110 does. A slice's BIST engine
leaves its done state only on a clock edge after ``bist_en`` falls, and with
idle gating on, the slice's root gate closes as soon as ``bist_en`` falls.
The engine stays done until a core reset, so a second run without a core
reset reports done at once with the results of the first. Section 7 of the
Malachite-ROC interface specification requires every slice to run March C- whenever
``bist_en`` rises with the core domain out of reset, and keeps the results
only until the next run.

The RTL was not changed. The bench's BIST run keeps ``IDLE_EN`` at zero for
its two BIST runs, so it passes and still catches mutant 110. The same two
runs with ``IDLE_EN`` at its reset value form the new check
``make bist-rerun`` (``+test=bist_rerun``), which fails and is listed in
signoff/pending under ``bist-rerun`` (run checks-bist-rerun-1):

.. code-block:: text

   BIST with a stuck bit: done after 2563 cycles
   ERROR cycle 2976: BIST again: bist_done rose 12 cycles after bist_en, before a March C- test of 256 words can end (7)
   ERROR cycle 2976: BIST again: bist_fail is 1, expected 0 (7)
   ERROR cycle 2992: BIST again, BIST_FAIL0: read of 010 gave 20820820, expected 00000000 under mask ffffffff (5)
   FAIL bist-rerun: second BIST run without a core reset, idle gating on

5. Figures
==========

The counts before and after are compared below, from runs
bench-mut-slice-2, bench-mut-top-2 and bench-top-3 (RTL of ``469b3a5``) and
bench-mut-slice-3, bench-mut-top-3 and bench-top-4 (``6e4e6ac``). The bench
times are the top configuration's, on the RTL.

===================================== ================== ==================
Figure                                ``469b3a5``        ``6e4e6ac``
===================================== ================== ==================
Top mutants, all modules (bar 26)     27 of 30           29 of 30
Top mutants, control logic (bar 14)   15 of 20           19 of 20
Slice mutants, all modules (bar 26)   27 of 30           29 of 30
Slice mutants, control logic (bar 14) 16 of 20           19 of 20
Bench processor time, twelve runs     3.2 s              5.1 s
===================================== ================== ==================

The crossings run grew from 30,272 to 44,032 cycles, the gather run from
5,026 to 21,278 and the BIST run from 4,820 to 7,502 (runs bench-top-1 and
bench-top-4). Every survivor left in both draws is equivalent by the
arguments of section 3, except slice mutant 25.

6. Not checked
==============

The new steps run on the RTL only. Gate-level runs of the bench were not
repeated. The planted fault covers only the pending-list SRAM, whose model
the project keeps, and a fault in the tag and presence arrays is not
modelled. The check ``bist-rerun`` has been seen to fail on the current RTL
and has not yet been seen to pass, because that needs the RTL fix. Its
steps are those of the BIST run, which passes with idle gating off and fails
on mutants 9, 102 and 110. Each new step was run against the other mutants
only in the full mutant runs above.

7. Slice survivors at ``4de92bf``
=================================

With the unit clock gates taken out again (commit eefea7f), a mutant run of
the slice on ``4de92bf`` left three survivors: 13 and 25 over all modules and
96 in control logic. Mutant 96 is the one argued equivalent in section 3 and
is left. Steps for 13 and 25 were added to the BIST and gather runs at
``25f45ab``. Each mutant was first reproduced alone with
``+signoff_mutant=N`` on a bench built from the changed testbench and a saved
mutated netlist of the same slice RTL, and then the full mutant run was
repeated (run bench-mut-slice-4).

The two survivors are listed below with their fate.

====== ================================================== ==================================================
Number Change                                             Fate
====== ================================================== ==================================================
13     test input of the slice's root clock gate stuck at caught by the BIST run, two BIST runs with
       0, so the gate ignores ``test_mode``               ``test_mode`` high (results of the first kept)
25     pending list gives entry 42 instead of 46 as the   caught by the gather run, new lists in a freed run
       highest free entry                                 of words ending at 46 (acquire of a region that is
                                                          being acquired)
====== ================================================== ==================================================

7.1 Root gate in test mode
--------------------------

Section 7 of the interface specification states that ``test_mode`` holds
every clock gate open, and the plan lists it among the root gate's enable
terms. The stopped flag of a slice (``STATUS`` [15:8]) is formed from the
gate's enable and ``test_mode``, not from the gated clock, so it reads zero
with mutant 13 too, and the idle run's read of ``STATUS`` with ``test_mode``
high passes. No other port is known to show a slice clock that stops while
its slice has nothing to do, apart from the case of section 4: the BIST
engine leaves its done state only on a slice clock edge after ``bist_en``
falls.

With ``test_mode`` high no gate may close, so a second BIST run without a
core reset must test again even with ``IDLE_EN`` at its reset value. The BIST
run now ends with the two BIST runs of section 2 made with ``test_mode`` high
and ``IDLE_EN`` at its reset value, after its final register checks, because
the top's gated registers load in every cycle while ``test_mode`` is high.
The design reports done after 2,563 cycles in both runs. Mutant 13 closes
every slice clock once ``bist_en`` falls:

.. code-block:: text

   ERROR cycle 10179: BIST in test mode again: bist_done rose 12 cycles after bist_en, before a March C- test of 256 words can end (7)
   ERROR cycle 10179: BIST in test mode again: bist_fail is 1, expected 0 (7)
   ERROR cycle 10187: BIST in test mode again, BIST_FAIL0: read of 010 gave 20820820, expected 00000000 under mask ffffffff (5)

The step catches the mutant only while the miss of section 4 stands. Once
the BIST engine leaves its done state without a slice clock edge, a stopped
slice clock changes no port outside scan shift, which the bench does not
run, and the mutant will need another argument.

7.2 New lists in freed pending words
------------------------------------

As section 3 explains, a new list takes its first word from the bottom of the
free words and its empty end from the top. The new step of the gather run
builds the state that mutant 25 needs in every slice. A long list parks
``h - 4`` commands, a short list five, and the long list then fills the
rest of the 64 words. The short list's acquisition is answered first, so its
replay frees words ``h - 4`` to ``h`` and word 62, its empty end when it was
created, while the long list keeps every other word above ``h``. Two new
regions then park one and two commands. The first takes words ``h - 4`` and
62, and the second takes word ``h - 3`` and, as its empty end, word ``h``.
The step runs seven passes with ``h`` at 6, 14 and so on to 54, one position
in each group of eight words that the search for the highest free word
forms. With ``h`` at 46, mutant 25 gives word 42 as the second list's end,
which holds the first new list's command. The second region's next command
overwrites it, and the first list replays a command of the second region,
whose acquisition still runs:

.. code-block:: text

   ERROR cycle 25342: acquire of region 2db65b3e2, which the block already owns or is acquiring

The region's low byte (``e2``, set 226) is the second new region of the pass
at 46. The design answers every command of the seven passes granted and in
order.

7.3 Figures
-----------

The figures before and after are compared below. The mutant counts before
are those of the run on ``4de92bf``, the cycles those of bench-top-4
(``6e4e6ac``, the last run that recorded them) and the processor time that
of bench-top-6 (``ed278cc``). The figures after come from bench-mut-slice-4
and bench-top-7. Processor times vary with the machine's load.

===================================== ================== ==================
Figure                                Before             ``25f45ab``
===================================== ================== ==================
Slice mutants, all modules (bar 26)   28 of 30           30 of 30
Slice mutants, control logic (bar 14) 19 of 20           19 of 20
Gather run                            21,278 cycles      27,280 cycles
BIST run                              7,502 cycles       12,781 cycles
Bench processor time, twelve runs     3.8 s              5.1 s
===================================== ================== ==================

7.4 Not checked
---------------

The top's mutants were not run again, although its bench runs the same steps.
Gate-level runs of the bench were not repeated. The pending step is directed,
and its seven positions follow the search for the highest free word. A
seeded-random stress of the pending list was not written.
