.. ==========================================================================
.. verification.rst : testbench, runs and coverage of roc_top
.. ==========================================================================

==========================
Malachite-ROC verification
==========================

1. Testbench
============

The testbench ``roc_tb`` is written from the Malachite-ROC interface
specification and checks ``roc_top`` only at its ports. It contains the design
once, as ``dut``, and it neither overrides a parameter nor refers to a signal
inside the design. The slice partition is tested where it stands, as
``dut.u_slice0`` to ``dut.u_slice7``, so both sign-off configurations run the
same bench.

Memory BIST needs a faulty SRAM to show that it finds one. The model of the
pending-list SRAM therefore reads bit 0 of word 9 as 1 while the flag
``pending_stuck`` of the package ``roc_sram_fault_pkg``, defined beside the
model, is set. Only the BIST run sets it, and only for its first BIST run.

A tag parity error cannot be caused from the ports either. The tag SRAM has
a model of its own, which behaves as the kit's model with plain writes and
reads bit 96 of word 144 as 1 while the flag ``tag_stuck`` of the same
package is set. That bit fails the parity of way 3 in set 144 of every
slice. Only the errors run sets it, for two short windows. No other run and
no other script changes either flag, so both models are fault-free
everywhere else.

The files of the bench are listed below.

=================================== ==========================================================
File                                Content
=================================== ==========================================================
``model/roc_ref_pkg.sv``            reference model and scoreboard, field helpers, register map
``tb/roc_link_agent.sv``            accelerator and link layer: request words, completions,
                                    back-invalidate answers, flush
``tb/roc_home_agent.sv``            home agent: credits, acquire answers, conflict snoops,
                                    another owner with line data versions
``tb/roc_traffic.sv``               streaming workload over regions and slices
``tb/roc_tb.sv``                    design ports, clock, per-cycle step of all agents,
                                    AXI4-Lite master, reset and BIST drivers
``tb/roc_tests.svh``                the runs
``tb/roc_cases.svh``                the protocol counterexamples as directed runs
``tb/models/fakeregfile_64x64.sv``  two-port model of the pending-list SRAM, with a stuck bit
                                    that the BIST run plants through ``roc_sram_fault_pkg``
``tb/models/fakeram_256x128.sv``    model of the tag SRAM, with a stuck bit that the errors run
                                    plants through ``roc_sram_fault_pkg``
=================================== ==========================================================

1.1 Sampling and driving
------------------------

Every agent acts at the falling edge of ``clk``. The outputs read then are the
values that the next rising edge takes, and the inputs written then hold
through that edge. Cycle ``k`` of the bench is the cycle that ends with that
rising edge. A transfer on a valid/ready channel happens in cycle ``k`` when
both signals are high at that falling edge. Within one step the model first
takes the design's outputs of the cycle (answers, snoops, home-agent words,
credits) and then the words that the bench sends in it, so a word sent in a
cycle never explains an output of the same cycle.

The AXI4-Lite master acts at the falling edge of ``axil_clk_out``. The clock
period is taken from ``+period_ns``, and the master needs no period of its
own because it follows the forwarded clock.

Both resets are applied from time zero. The outputs are judged from the fourth
clock edge on, because gate-level runs start from random states. Reset pins
change 0.3 periods after a rising edge, as asynchronous inputs do.

2. Reference model
==================

The model ``roc_ref_model`` holds what the ports must show and is the
scoreboard of every run. It keeps the state below, each item as the partners
of the block see it.

================================ =============================================================
State                            Kept as
================================ =============================================================
commands                         outstanding by tag, with port, line and acceptance cycle,
                                 and per port and region in acceptance order
lines                            grant outstanding (until its line done is sent), held by the
                                 accelerator (until its back-invalidate is answered), dirty,
                                 accelerator and memory data versions, snoop outstanding
regions                          owner as the home agent granted it (home, acquiring, block),
                                 another owner's hold time, snoop outstanding and whether it
                                 overtook the acquire response, release expected after
                                 ``held`` = 0, recall seen
tracker entries                  busy and last phase per slice and entry
back-invalidates                 outstanding by snoop id and line in region
credits                          outbound credits of the block, inbound credits of the home
                                 agent
counters                         grants, retries, denials, acquires, recalls, and protocol
                                 errors as a range
================================ =============================================================

The model classifies every completion and every ``ha_rsp`` word as the block
must (sections 3.1, 4.1 and 9.9). It therefore counts the protocol errors that
``ERRORS`` must show, whether the bench sent them on purpose or not.

2.1 Checks
----------

The checks below run in every run, in every cycle. Each is listed with the
section of the interface specification that it holds the design to.

========== =================================================================
Section    Check
========== =================================================================
3.2        every command is answered exactly once, on the grant port of
           its request port, with its tag, within 4,000 cycles
3.2        grant slot 1 is never valid without slot 0
3.2        a retry or denial carries id zero, status 3 is never sent
3.2, 9.2   a denial is for a reserved opcode or a region the home agent
           refused
3.1, 9.5   a grant id names the slice of its line, reuses no busy entry
           and toggles the entry's phase
9.1        no line has two outstanding grants
9.2, 9.8   no grant in a region that the home agent has not granted,
           that is under recall, or after ``held`` = 0
9.2        no grant while another owner holds the region (stale data)
9.2        grants and denials of one port and region come in acceptance
           order
3.1, 3.3   a back-invalidate names the slice of its line, is for a line
           that the accelerator holds and that has no outstanding grant,
           in a region the block owns, with one serial per recall, and
           is never repeated before its answer
3.1        the first back-invalidate of a recall steps its slice's
           serial by one, or by a few more when recalls without lines
           ended in between
4.3, 9.7   a snoop response matches an outstanding snoop, exactly once,
           ``held`` = 1 only for an owned region, ``held`` = 1 after a
           granting acquire response that its snoop overtook
3.3, 4.3   when a region leaves the block (``held`` = 1 or release), the
           accelerator holds none of its lines, none is granted and no
           back-invalidate of it is unanswered
9.8        ``held`` = 0 for an owned region is followed by its release
           within 2,000 cycles
4.3        an acquire is only for a region that the block does not own
           and of which the accelerator holds no line; an acquire of a
           region with an unanswered snoop ends that snoop, and its late
           answer is checked but not taken as the end of ownership
4.1, 4.2   no ``ha_req`` or ``ha_srsp`` word without a credit, no inbound
           credit beyond 4, all 4 returned when quiet
4.2        ``ha_rsp_credit`` and ``ha_snp_credit`` are high in each of
           the first four cycles of ``ha_active``
3.4, 4.2   ``lnk_active`` equals ``ha_active``; while low, request ports
           are not ready and no grant, snoop, home-agent word or credit
           is sent
3.4        ``lnk_active`` rises after the flush handshake, and both
           request ports are ready in its first cycle
8.1        outputs of section 8.1 are zero while the core domain is in
           reset
6          ``pt_out`` repeats ``pt_in`` two cycles later, and its valid
           is low in reset and the two cycles after
8.2, 8.3   AXI4-Lite readies and responses are low during the AXI reset,
           ``axil_clk_out`` never runs faster than half of ``clk`` and
           stops while both resets are applied
8.2, 8.3   ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from the eighth
           ``clk`` cycle of both resets up to the first ``axil_clk_out``
           edge after their release, at power-up and in the axil_reset run
5          registers read as the model expects at the end of every run,
           ``ERRORS`` within its range
========== =================================================================

SRAM enables are not visible at the ports. The rule that no SRAM is enabled
in an idle cycle, and that at most one presence vector is read per lookup, is
checked by assertions in the slice RTL, and not by this testbench.

3. Agents
=========

3.1 Link layer and accelerator
------------------------------

The link agent sends one word per port and cycle when it has a command or a
completion ready, and holds the word until it is taken. Each word carries up
to two completions from one queue shared by both ports. A granted line gets
its line done after a delay drawn from a range (20 to 60 cycles, 8 to 32 in
the workload). Every back-invalidate is answered after 4 to 20 cycles, clean
or with data according to whether the accelerator wrote the line. A retried
command is sent again after 4 to 16 cycles, and a directed run can keep the
first answer instead. The steps of section 4.1 fix each of these delays. ``lnk_snp_ready`` is drawn each cycle from a percentage (always ready, but 40%
during the recalls of every way and 60% in the errors run's traffic).
A directed run can hold a line done or the back-invalidate answers and let
them go at a chosen cycle.

When the core domain resets or ``lnk_active`` falls, the agent drops every
outstanding command and completion, lowers ``lnk_flush_done``, writes back
every line that the accelerator holds (in the model) and raises
``lnk_flush_done`` again after 40 cycles, or after 420 cycles in the core
reset run. A command word that waits on a port is kept, so it is offered in
the first cycle that ``lnk_active`` is high.

3.2 Home agent
--------------

The home agent gives the block 8 request credits and 4 snoop response credits
when ``ha_active`` rises, and returns one credit 1 to 4 cycles after each word.
It answers an acquire after 8 to 30 cycles, grants it unless the run marks the
region refused, and answers only after another owner of the region has
finished. Answers leave in the order of their ready times, so a later acquire
can be answered first. After ``held`` = 1, or after an acquire that answers an
unanswered snoop, another owner holds the region for 30 cycles and writes some
of its lines, so a grant or a line kept by the accelerator in that time is reported
as stale data. A run can send a snoop ahead of the acquire response of a
region, snoop the region of the first back-invalidate it sees, hold a snoop
until the region's next acquire response or a chosen cycle, hold an answer to
a chosen cycle, take ``ha_srsp`` words late, hold back its ``ha_srsp`` credit
returns, or send any ``ha_rsp`` word.

3.3 Workload traffic
--------------------

The traffic sends a command on each port in a fraction of the cycles (every
cycle at full load, one in four at quarter load). Each port visits the eight
slices in a random order that is drawn again every eight commands, so each
slice sees a quarter of the lookups and no slice sees a burst. Each slice
runs three streams, each through the 64 lines of one region. A finished
stream moves to a region that the block owns, or, three times in ten, to a
new region in a set with at most one other region. One set per slice is
filled with four regions and later takes a fifth, so an idle region is
recalled as a victim, and the home agent snoops an owned region every 400
cycles. The workload starts a victim or a snoop only while none of its own
recalls runs, so the snoop port and the completion slots carry every recall
(section 11 of the interface specification), and no stream sends a line that
is outstanding. The workload therefore meets no retry that section 9.4
allows.

4. Runs
=======

The runs are listed below, each with its plusargs. Every run ends by draining
all traffic and reading every register against the model. Directed steps that
exercise one table entry, way or slice are repeated over all of them, because
a fault can sit in any one copy.

==================== ================================================================
Run                  Content
==================== ================================================================
``test=workload``    both ports at one word per cycle for 1,200 cycles of warm-up and
                     a window of 3,000 cycles, with snoops and victim recalls mixed
                     in; prints ``throughput_gbps``, ``workload_retries``,
                     ``line_completion_cycles`` and the window for power
``test=quarter``     the same traffic at a quarter of line rate; prints the window
``test=idle``        no traffic with every idle enable set; every slice clock must
                     stop; prints the window; at the end ``test_mode`` must run
                     ``axil_clk_out`` at the core rate
``test=latency``     single hits to owned regions of all eight slices on both ports,
                     half of them after the slice has stopped its clock; prints
                     ``hit_latency_cycles``; acquire answers, a line done and a snoop
                     each reach an idle slice alone; then the lookup rate of slice 3
                     for streams into one region, two regions of one set, the first
                     regions of two, three and four sets in one way, retries of a
                     held line among hits to those four rows, and the first regions
                     of eight sets; then a stream into eight regions in six sets of
                     slice 0, six of them in way 0, whose rows outnumber the
                     presence write queue's entries, and a recall of each region
``test=core_reset``  core reset alone for 60 cycles in full traffic with snoops
                     and commands parked in every slice, pass-through traffic, a
                     register read during the reset, the flush finished 420 cycles
                     after the reset, and a command word waiting for the first
                     cycle of ``lnk_active``; then the lines granted at the reset
                     granted again and the pending list filled in every slice; then
                     a second core reset while every slice's pending list is full
                     and nothing else moves, and the lists filled again, where every
                     slice must park as many commands as after the first reset
``test=axil_reset``  AXI reset alone while a read address waits and traffic runs,
                     a read offered from the first edge after the reset, then both
                     resets together, released in one instant, applied while a
                     write response and a read response wait with ``s_axil_bready``
                     and ``s_axil_rready`` low
``test=registers``   every register, reset values, SLVERR for unlisted addresses and
                     writes to read-only registers, byte strobes, write address and
                     data in either order, a read beside a write, idle clock status,
                     counters after traffic with refusals and a reserved opcode
``test=crossings``   snoop ahead of a granting and of a refusing acquire response,
                     victim recall with a snoop for the victim, acquire refused, four
                     misses to one set on both ports in consecutive cycles and four
                     more into the full set, seven regions in turn through the four
                     ways of one set (section 4.1), a later command for a parked line timed
                     around the end of its acquisition, a stream into one region at
                     one line per cycle and its recall, delayed back-invalidate
                     answers with a late answer of the first recall during a second
                     recall of the same way, commands timed around the end of a
                     recall, a recall that waits for a held line done, hits to way 2
                     of eight sets and their recalls; in every slice, all four ways
                     of two sets with lines and a snoop of each at once with slow
                     snoop response credits and late back-invalidate answers; in
                     every slice, hits at one per cycle over way 0 of eight sets and
                     their recalls; in every slice, back-invalidate answers filling
                     all four completion slots of a cycle while one line's answer
                     waits; snoops ahead of granting and refusing responses in
                     every slice, and a region acquired again in each acquire entry;
                     in every slice, three snoop answers waiting at once (one in the
                     home-agent port, one in the slice, one in its snoop queue)
                     while the home agent returns no ``ha_srsp`` credit; in every
                     slice, the second acquire of a region held while another
                     command for it is looked up; the eight recalled ways of two
                     sets acquired again with one new line each and recalled; in
                     every slice, five full sets, and for each way a recall in the
                     fifth set followed by hits at one per cycle to that way of the
                     other four, each followed by a stop of every slice clock, then
                     hits to all ways in turn and a recall of every region
``test=gather``      48 commands on port 0 and 16 on port 1 parked behind eight
                     acquisitions, one per slice, answered in one burst; the same
                     with refusals; a replay burst beside hits on both ports; four
                     acquisitions in every slice answered in reverse order, each
                     entry refused once; every tracker entry of every slice valid
                     but one, then one more grant and a retry when full; 72
                     commands per slice parked behind slow acquisitions, the rest
                     answered retry, twice, every slice parking the same number;
                     one list per slice of every length from 1 to that number, none
                     retried; a full list half emptied by one replay, then a new
                     region's list and more commands for the three regions still
                     waiting; one list of 40 replaying while seven more regions
                     park a command each, so all eight lists of a slice are in use;
                     in seven passes, a full pending list made of a long list and a
                     short one parked between its commands, the short list answered
                     first, and two new regions parked in the freed words while the
                     long list still waits; a list of 40 in slice 5 replayed while
                     both ports offer hits to the slice
``test=bist``        memory BIST after traffic with idle gating off and a stuck bit
                     planted in every pending-list SRAM, which must be reported in
                     ``bist_fail`` and in the SRAM's bit of ``BIST_FAIL0`` or
                     ``BIST_FAIL1``; a second run without a core reset and without
                     the fault, which must test again (``bist_done`` no earlier than
                     2,560 cycles, ten accesses per word of a 256-word array) and
                     clear the results; the same two runs with idle gating on; the
                     ports closed until the core reset, then traffic; at the end,
                     the same two BIST runs with ``test_mode`` high and ``IDLE_EN``
                     at its reset value, where the second must test again because
                     no clock gate may close, and then a core reset of one cycle,
                     after which ``STATUS`` must show no slice initialized and
                     ``lnk_active`` must wait for the tag arrays
``test=errors``      reserved opcode, reserved completion kind, duplicate and stale
                     line dones, back-invalidate answers with a wrong serial or for a
                     line without a snoop in every slice, ``ha_rsp`` with op 0 or 3
                     or for a region that no slice acquires; in every slice, a write
                     to an owned region while its set fails parity, which must be
                     answered ``retry`` and counted once, and a command parked
                     behind its region's list while the set fails parity, which must
                     be granted at its replay and not counted; then traffic
``test=cases``       the protocol counterexamples (section 6.1), then a snoop that
                     waits for its region's replay in a full set and a miss beside
                     two kept ways (section 4.1)
==================== ================================================================

4.1 Steps in one set
--------------------

Three steps check that a set with more regions than ways keeps making progress.
Every partner delay in them is fixed, so each step repeats exactly, and each
bounds the wait of every command and snoop that it sends.

In the crossings run, seven regions of one set take turns in its four ways, in
every slice in turn. Port 0 sends its command *k* to region *k* mod 7 and port
1 to region (*k* + 3) mod 7, over four lines of each region, 100 commands in
all with at most 24 unanswered. Line dones follow their grants after 5 cycles,
back-invalidates are answered after 1 cycle, the home agent grants every
acquire 10 cycles after it arrives, and a retried command is sent again at
once.

In the cases run, in every slice in turn, three regions of one set are owned
with a line each, and a fourth is acquired with 24 commands parked behind it
while the home agent holds its response for 100 cycles. A snoop recalls the
third region (Y) with its back-invalidate answers held, and 12 commands for Y
park behind the recall. Once the long list replays, the answers are released,
and a new region (X) takes Y's freed way. The home agent snoops X ahead of its
granting response, and then the two other owned regions and an owned region of
another slice. X's snoop must then wait for X's replay while the replay engine
is on another list. The step fails if X's response comes after the long list's
last grant, because it has then missed the state it is meant to reach. Line
dones come 6 cycles after their grants, back-invalidate answers after 2
cycles, acquire responses after 4 and resent commands after 1.

The third step, also in the cases run and in every slice, tests the victim
choice beside kept ways. Way 0 of a set is held by an acquisition whose
response is withheld, ways 1 and 2 hold an owned region and a region with
four commands parked behind its acquisition, and way 3 goes to a region whose
list is the sixth of the slice. Both parked regions are granted while a list
of 36 commands holds the replay engine, so their ways are still kept when a
new region misses in the set, and the owned region is its only victim. The
step runs once with the kept region in way 1 and once with the owned region
there. It fails if a kept region is released while a command parked before
its grant is unanswered, if the new command is answered ``retry``, or if the
owned region is not released. Line dones come 5 cycles after their grants,
back-invalidate answers after 1 cycle, acquire responses after 4 and resent
commands after 1, and the bounds are those of the other cases step.

The bounds follow from these delays. In the crossings step a region's turn
takes about 125 cycles: a victim recall of at most four present lines, its
release and the new acquire, and the replay of at most 24 parked commands at
one entry every two cycles. A parked command waits for at most two turns of
its own region and the replay of the other lists, about 300 cycles, and a
command that is retried meanwhile waits for at most the turns of the other
six regions and its own, about 875 cycles. In the cases step the long list is
granted within about 170 cycles of its commands, Y's commands wait for the
held answers, X's replay and recall and Y's new acquire, about 250 cycles, and
a snoop waits for at most two recalls of one or two lines, about 130 cycles.
A request port is held only while its slice's input queue of 4 is full, and
the arbiter takes a command from an input queue in at least every second
cycle while a list replays, so a word waits about 12 cycles with the credit
loop. The bounds in the table below add a margin for the port and pipeline
stages.

==================================== ========== ======= ==========
Bound (cycles)                       Crossings  Cases   Rule
==================================== ========== ======= ==========
command answered, from acceptance    500        400     3.2
command granted, from first send     1,000      500     3.2, 9.2
snoop answered, from sending         none sent  300     4.3
request word waiting for ready       40         40      9.4
==================================== ========== ======= ==========

Each command or snoop past its bound is reported once. The answer bound is
the model's check of every unanswered command, made every 64 cycles.

5. Figures
==========

``throughput_gbps`` counts the commands accepted on either request port during
the workload's window of 3,000 cycles that were answered ``granted``. A command
that was answered ``retry`` is not counted, and its resend counts if it is
accepted in the window and granted. The count is multiplied by 64 bytes and
divided by the window's length in nanoseconds. Two ports at one word per cycle
give at most 128 GB/s at 1.0 ns, so the figure reaches 128 only if no port
stalls and no command is retried in the window. The workload run fails below
that.

``hit_latency_cycles`` is the largest latency of the latency run's hits,
counted as section 11 of the interface specification states, from the cycle
in which the command is valid and ready on its port to the first cycle in
which its grant is valid. Every hit is alone in the block. The run fails if
any hit takes more than 9 cycles.

The lookup rate is measured at slice 3 in seven streams, into one region, two
regions of one set, the first regions of two, three and four sets in one way,
the four rows of that last stream with retries, and the first regions of
eight sets. No set of a stream was used before in the run. The sets of a
stream in one way lie 4 apart, so its first regions share a way (slice
datasheet, section 4.2), and the eight sets lie 17 apart, so their first
regions take the four ways in turn. Both ports offer a command in every
cycle, the *k*-th command of a stream into *n* regions is for line (*k* / *n*)
mod 64 of region *k* mod *n*, and each line done is sent 10 cycles after its
grant. The first 200 answers fill the pipeline and the queues, and the next
3,000 must be answered within 3,002 cycles. The stream meets no acquire,
snoop or recall, and the response queue and credits sustain one lookup per
cycle, so no idle cycle is due.

The stream with retries tests the rule that a lookup whose row the presence
write queue holds dirty at the edge that ends stage 1 does not read the
presence SRAM (slice datasheet, section 4.7). A line of a new region in way
0 is granted and held first. Its row takes the lowest queue entry, because
every entry is clean, and the fourth region's row takes that entry back at
its first hit. The queue then holds the four rows of way 2 and not the held
line's row. Every twelfth command is for the held line and is answered
``retry``, which leaves a lookup in stage 2 that may bring a new row. Both
ports send the same region in each pair of commands but the retry's, so the
hits just before and after each retry use one row, which is dirty at the
second of them. No hit of the stream may then read the SRAM of way 2, every
dirty row drains in the cycle after its write, and the stream must run at one
lookup per cycle. A slice that reads the SRAM for a dirty row keeps the rows
of way 2 from draining and stalls on the queue.

After the rate streams, 80 commands go to eight regions of slice 0 in six
sets 4 apart, in an order taken from a 16-bit LFSR with a fixed start. Six
rows are in way 0 and two in way 1, and the eight rows outnumber the four
entries of the presence write queue, so clean entries give way to new rows.
Every region is then recalled, and the recalls must send one back-invalidate
for each line that the accelerator holds (interface specification, section
3.3), a count that a lost queued row fails.

While a list is replayed, the arbiter takes one replay every two cycles and
gives the other cycles to the two input queues in turn (slice datasheet,
section 2.3). The gather run replays 40 parked commands while both ports offer
hits to the same slice, and counts the hits of each port answered between the
first and the last replay. The counts may differ by one. A hit then waits
behind at most five commands of its own port (one in the port register and
four in the input queue), and its port takes a lookup once in four cycles, so
every hit whose wait overlaps the replay must be answered within 6 x 4 + 9 =
33 cycles of its acceptance.

The response valids of the register port are judged from the eighth ``clk``
cycle of both resets, after two synchronizer stages, the AXI reset register
and up to two cycles to an ``axil_clk`` edge. In the last cycle before the
first ``axil_clk_out`` edge after the release they must still be 0, because
the register master samples them at that edge. Flops start at zero in the
bench on the RTL, so at power-up the check is decided only by the gate-level
runs, which start from random values and from all ones. The axil_reset run
therefore leaves a write response and a read response waiting when it applies
both resets, so the check is decided on the RTL as well.

6. Coverage of review findings and design cases
===============================================

Every finding of the design review and every later case is covered as shown
below. Findings on layout and timing are covered outside this testbench.

======== ==========================================================================
Finding  Covered by
======== ==========================================================================
DR-01    gather run (eight slices answer port 0 in the same cycles, in a replay
         and a denial burst), and one answer per command in every run
DR-02    crossings run (delayed back-invalidate answers, a late answer of the
         first recall during a second recall of the same way), and the check
         that no line is held when a region leaves
DR-03    crossings run (four misses to an empty set on both ports in two
         consecutive cycles, four more into the full set, then a hit to every
         region the home agent holds as the block's)
DR-04    workload run, with both completion slots used and recalls mixed in
DR-05    crossings run (snoop ahead of a granting and of a refusing acquire
         response, snoop for a victim whose recall runs, which crosses its
         release)
DR-06    crossings run (a second write to a parked line, sent from 4 cycles
         before to 6 cycles after the acquire response), and the order check
DR-07    latency run (hits, a line done, acquire answers and a snoop to slices
         whose clocks have stopped); the timing of the wake path is a sign-off
         check
DR-08    latency run
DR-09    workload run (retry count, line completion time well under 88 cycles)
DR-10    not a testbench item (channel wire count at the top floorplan)
DR-11    not a testbench item (floorplan check)
DR-12    core reset run, and the credit and activity checks of every run
DR-13    core reset and BIST runs (regions acquired again after the reset,
         pending lists filled again after a reset that found them full);
         the four-state reset simulation is a separate script
DR-14    axil_reset run (both resets); the four-state reset simulation is a
         separate script
DR-15    crossings run (stream into one region at one line per cycle, then a
         recall that must send 64 back-invalidates)
R2-01    crossings run (commands sent from 3 cycles before to 6 cycles after the
         last back-invalidate answer of a recall, on both ports)
R2-02    crossings run (a recall waits for a held line done), and the check that
         no back-invalidate is sent for a line with an outstanding grant
R2-03    core reset run (lines held at the reset, flush finished after the tag
         arrays are written, regions acquired again)
R2-04    crossings run (hits to way 2 of eight sets at one per cycle, then a
         recall of each that must find every line); latency run (one lookup
         per cycle in streams into up to four rows of one way, with and
         without retries, and over the first regions of eight sets)
R2-05    axil_reset run (both resets released together, then ``IDLE_EN`` must
         read its reset value)
R2-06    crossings run (63 lines into one slice within 75 cycles), gather run
         and workload run
======== ==========================================================================

6.1 Protocol counterexamples
----------------------------

Every counterexample of the protocol models is a directed step, listed below
by its number in the list of protocol counterexamples as directed cases.

======== ==================================================================
Case     Directed step
======== ==================================================================
1.1      cases run: victim with a line present and none in flight, its
         answers held for 40 cycles, no release or acquire before them
1.2      cases run: victim recall with a held line done in each way;
         crossings run: snoop-started recall with a held line done
1.3      core_reset run
1.4      cases run: snoop ahead of a granting and of a refusing response
         held for 20 cycles; crossings run: the same with 3 cycles
1.5      crossings run: snoop for the victim of a running recall
1.6      crossings run: second write to a parked line, 4 cycles before to
         10 cycles after the acquire response
1.7      cases run: the home agent takes ``ha_srsp`` words 20 cycles late,
         so the acquire of the replay answers the snoop
1.8      cases run: the snoop of a victim held until after its next acquire
         response
1.9      cases run: the same snoop delivered between the acquire and its
         response, with a second snoop ahead of the response
2.1      crossings run: four misses to one set on both ports in two cycles,
         and the check that a back-invalidate is only for a held line
2.2      crossings run: commands 3 cycles before to 14 cycles after the last
         back-invalidate answer of a recall
2.3      cases run: two ways of one set hit back to back, a stream of 20
         into one, both recalled
2.4      cases run: 16 hits on one port to one slice answered one per cycle
2.5      crossings run: as case 1.6
2.6      crossings run: recall that waits for a held line done
2.7      cases run: snoop of the new region from 0 to 16 cycles after the
         victim's last back-invalidate answer, home answering the acquire
         within two cycles; the snoop must not be answered between the
         acquire and its response
======== ==================================================================

7. What is not covered
======================

The items below are not checked by this testbench.

* SRAM enables in idle cycles and per lookup are checked by assertions in the
  slice RTL.
* A faulty SRAM is modelled only in the pending-list and tag SRAMs, whose
  models the project keeps. Faults in the presence arrays are not planted,
  because their model is the kit's. BIST is not run with the tag fault.
* A second BIST run without a core reset is checked in the bench with idle
  gating off, with it on and in test mode. The separate script
  ``make bist-rerun`` makes the pair with idle gating on alone, and passes
  since the BIST engine holds the root gate open (run checks-bist-rerun-2).
* A core reset whose synchronized copy is low for one edge is made in the
  bench only in test mode. In functional operation with every slice clock
  stopped it is the separate script ``make short-reset``, which passes
  (section 8.2).
* The planted tag parity error sits in an invalid way. A parity error in the
  way that holds the command's region, a snoop that meets one, and a command
  for a region under recall whose set fails parity are not run. For the last
  case sections 9.2 and 9.9 of the interface specification do not say which
  comes first.
* Scan shift and ``test_mode`` are held low. Scan chains are checked by the
  scan shift simulation.
* The recall serial is checked for consistency within a recall, not for its
  step of one between recalls, because a recall without present lines sends no
  back-invalidate.
* Cross-port order of two commands for one line is checked only in the
  directed run of DR-06, because section 9.1 leaves the lookup order of the two
  ports free.
* Whether a recall blocks grants from the exact cycle it starts is checked
  only in directed runs where the snoop reaches an idle recall engine. In
  other runs a grant before the first back-invalidate of a recall is allowed.
* The pending list and acquire table sizes are not stated at the ports, so the
  bench checks only that overflow is answered ``retry`` and loses nothing.
  The tracker size is found by the first retry and must lie in 24 to 48.
  The gather run's passes that free words inside a full list are sized for
  the plan's pending SRAM of 64 words. With another size they still check
  that every command is answered in order, but free other words.
* ``test_mode`` is static. With it high every gated register loads in every
  cycle, so it is raised only at the end of a run. The idle run then checks
  the clock rate of ``axil_clk_out`` and that ``STATUS`` shows no slice clock
  stopped, and the BIST run makes two BIST runs without a core reset and a
  core reset of one cycle. The root gates' test input shows at the ports
  only in that reset, because a closed root gate opens one edge after the
  core reset begins (section 8.2). Scan shift through the gates is checked
  by the scan shift simulation.

8. Results
==========

8.1 Runs
--------

Both sign-off configurations pass the lock, design, bench and coverage checks
with the runs below, at commit ``63e321a`` (runs bench-docs-1 and
bench-docs-2 of the runs table). The cycles are those of the core clock at
1.0 ns, and the seconds are the processor time of each run of the top on the
RTL.

================== ========= ======== ===============================================
Run                Cycles    Seconds  Figures
================== ========= ======== ===============================================
``workload``       4,689     0.33     ``throughput_gbps`` 128.00, ``workload_retries``
                                      0, ``line_completion_cycles`` 19.9
``quarter``        4,295     0.15
``idle``           3,474     0.05
``latency``        6,009     0.08     ``hit_latency_cycles`` 7
``core_reset``     5,961     0.24
``axil_reset``     1,942     0.06
``registers``      2,809     0.09
``crossings``      48,991    1.21
``gather``         27,757    0.93
``bist``           18,783    0.45
``errors``         4,183     0.08
``cases``          18,969    0.25
================== ========= ======== ===============================================

The twelve runs take 3.9 seconds together, against the 40 seconds allowed.
The workload window holds 6,000 granted lines in 3,000 cycles with no stalled
port cycle and no retry, 9 snoops and 2 victim recalls. The latency run's
three lookup-rate streams each give 200 grants in 200 cycles. The gather run
finds a tracker of 40 entries and 60 commands parked per slice before the
first retry. Its replay of 40 commands takes 79 cycles, in which 20 hits of
port 0 and 19 of port 1 are answered, and no hit waits longer than 25
cycles.

With the six streams of section 5, the latency run fails in both sign-off
configurations on the RTL of commit ``ecaae07``, and the other eleven runs
pass there. The rates of slice 3 are listed below and are the same in both.

======================================= ==================
Stream                                  Grants per cycle
======================================= ==================
one region                              1.000
two regions, first of two sets          1.000
two regions of one set                  1.000
three regions, first of three sets      0.750
four regions, first of four sets        0.667
eight regions, first of eight sets      0.571
======================================= ==================

8.2 Mutants
-----------

Mutants were drawn and run by the sign-off command for each configuration
with two threads at commit ``63e321a`` (runs bench-docs-3 and bench-docs-4 of
the runs table). Both pass, with the counts below against bars of 26 of 30
and 14 of 20. Mutants that the command proved to change no output were
replaced and are not counted. These were 4 over all modules and 2 in control
logic at the top, and 1 in control logic at the slice.

=========== ================= ==================
Level       All modules       Control logic
=========== ================= ==================
roc_top     30 of 30 caught   20 of 20 caught
roc_slice   29 of 30 caught   20 of 20 caught
=========== ================= ==================

The top's mutant 30, bit 1 of the kept ways of ``u_slice0`` inverted, is
caught by the cases run's step beside two kept ways. The slice's mutant 3,
entry 2's set match read from entry 3 in the presence write queue, is caught
by the latency run's recall count after its stream into eight regions in six
sets. The slice's one survivor is mutant 13, the root gate's test input stuck
at 0.

Two mutants that earlier draws left as survivors are proved equivalent in
these runs. Their reasons are listed below. The top's mutant 4, the tag array
address bit 0 inverted at every functional access, is caught by the errors
run, because set 144 then lands in a word without the planted parity fault.

=========== ============================================================ ==================================================
Level       Mutant                                                       Reason
=========== ============================================================ ==================================================
roc_slice   slice busy without the command credit term                   equivalent: a credit is high only in the cycle
                                                                         after its command was selected, when that
                                                                         command's lookup keeps the slice busy
roc_top     pending list's last created slot loaded in every cycle       equivalent: the slot is read only in the cycle
                                                                         after a list was created, and then holds the
                                                                         same value
=========== ============================================================ ==================================================

A closed root gate is opened by the core reset through the slice's busy
register, one edge after the reset begins. A core reset whose synchronized
copy is low for one edge would therefore leave a slice with a stopped clock
unreset, so the top holds a core reset of one cycle for a second cycle, and
``make short-reset`` passes (run checks-short-reset-3). With the reset held
for two cycles, no run catches mutant 13. It is not proved equivalent. ``make
mutant13-proof`` compares the slice and the mutant from one shared state in
every cycle out of reset, with the SRAM contents free, under the environment
that sections 7, 8 and 10 of the interface specification state. Its base
case of three cycles passes, and its induction fails on a state that the
design cannot reach, so the check fails and is listed in signoff/pending (run
checks-mutant13-1). Its fault target finds a counterexample in a slice whose
busy term is dropped from the root gate's enable in test mode (run
checks-mutant13-fault-1). The cycle after the first edge of a core reset, in
which the slice's outputs differ, is covered only by the reading in the run
record "Bench steps for the mutant survivors", section 8.2.

The steps that catch the survivors of earlier draws are given with each
survivor's change in the run record "Bench steps for the mutant survivors".
The draw on the RTL of ``469b3a5`` left survivors at both levels (runs
bench-mut-slice-2 and bench-mut-top-2). Steps for them were added at
``6e4e6ac``: a stuck bit planted in the pending-list SRAM model and a second
BIST run (BIST run), every way of five sets with hits per way followed by a
stop of every slice clock, freed ways acquired again, and a second acquire
held behind table activity (crossings run), and pending lists of every
length, refilled, and all eight in use (gather run). Earlier steps added for
survivors were three snoop answers per slice held by ``ha_srsp`` credits, a
core reset with every pending list full, back-invalidate answers in all four
completion slots, an acquire in each acquire entry, two full sets per slice,
the pending list after a core reset, and slow request credits.

A slice run on ``4de92bf`` left the root gate's test input stuck at 0 and the
pending list giving entry 42 instead of 46 as the highest free entry. Steps
for them were added at ``25f45ab``: two BIST runs with ``test_mode`` high and
``IDLE_EN`` at its reset value (BIST run), and new lists parked in words
freed inside a full pending list (gather run). A slice run on ``77cd098``
(bench-mut-slice-5) left the root gate's test input stuck at 0 again, and an
error event that counts the tag parity error of every lookup that is not a
snoop. Steps for them were added at ``2b50b50`` and ``271fb7b``: a parity
error planted in the tag SRAM model under a lookup and under a command parked
behind its region's list (errors run), and a core reset of one cycle in test
mode (BIST run).

The draw on the RTL of ``fbadfe7``, whose presence write queue keeps drained
rows as clean copies, left two survivors. In the slice, mutant 21 holds
``wq_next_dirty[2]`` at 0 where a lookup decides whether to read the presence
SRAM, so a dirty queued row of way 2 is read whenever stage 2 may bring a new
row. The vector still comes from the queue, and only the drains of way 2 are
lost. The bench does not reach inside the design, so the stream with retries
of section 5 checks the rule by its lookup rate, and on the saved mutated
netlist it reads 0.923 lookups per cycle. In the top, mutant 11 inverts the
drain condition of slice 6's queue. With that stream added and the queue
steps of the latency and crossings runs moved to sets of one way, the latency
run catches the slice's mutant 21 and the crossings run the top's mutant 11.
The slice then catches 29 of 30 and 20 of 20, with mutant 13 the only
survivor, and the top 30 of 30 and 20 of 20.

The second BIST run found a miss in the RTL. With ``IDLE_EN`` at its reset
value a slice's root gate closed once ``bist_en`` fell, so its BIST engine
stayed done until a core reset, and a second run without a core reset
reported done 12 cycles after ``bist_en`` with the results of the first (run
checks-bist-rerun-1). Since commit ``671d1c0`` the BIST engine holds the root
gate open until it leaves its done state, the BIST run makes its two BIST
runs with idle gating off and on, and ``make bist-rerun`` passes (run
checks-bist-rerun-2).

8.3 Coverage
------------

The sign-off coverage check, run on the RTL with all twelve runs (runs
bench-docs-1 and bench-docs-2), gives the figures below. Both lie above the
90% bar.

=========== ========================== ==========================
Level       Lines                      Branches
=========== ========================== ==========================
roc_top     99.86% (1,391 of 1,393)    99.05% (728 of 735)
roc_slice   99.80% (1,017 of 1,019)    98.84% (595 of 602)
=========== ========================== ==========================

The lines and branches not reached are the same at both levels, and all lie in
the slice. They are the saturation of the slice's error backlog, the release
of a list stopped for a snoop, the default arms of two case statements in the
recall engine, and the arms of its state decoder that wait for a step that is
always taken at once. The tag parity error of a lookup is reached since the
errors run plants one.

8.4 Gate-level runs
-------------------

The twelve runs pass on the synthesized netlist of ``roc_slice`` and on its
final netlist (final-slice-12), each placed in the top as every slice, from
three random starts and from all ones. They were run by the gate simulation
of the slice's sign-off run at commit ``6bd9112`` (run signoff-slice-14,
24 of 24), whose RTL and testbench are those of section 8.1. The top's
netlist of this RTL has not been simulated, because the top has not been
taken past global route on it.

8.5 Checks seen to fail
-----------------------

The checks of section 2.1 were seen to fail on the bad inputs below. The
faults were planted one at a time in a copy of the RTL, or, for the slice
before its RTL existed, in a behavioural slice written only for this purpose
and not kept. A mutant caught by a check counts as well.

=============================================================== ===================================================
Check                                                           Fault that made it fail
=============================================================== ===================================================
exactly one answer per command                                  slice answering some commands twice, or never
answer on the grant port of its request port                    slice answering on the other port
slot 1 never valid without slot 0                               gather filling slot 1 first
retry and denial carry id zero                                  gather keeping the slice number in every id
denial only for a refusal or reserved opcode                    gather turning retry into denied
grant id names the slice of its line                            gather writing the wrong slice number
entry phase toggles                                             slice keeping the phase
no two outstanding grants of a line                             slice without the tracker line match
no grant under recall                                           slice granting in a region under recall
order per port and region                                       slice replaying the second parked command first
no back-invalidate of a granted line                            slice recall not waiting for the tracker
no back-invalidate of a line that is not held                   mutant of a presence SRAM address in one way
no line held when a region leaves                               slice recall ending before its answers
release after ``held`` = 0                                      slice answering ``held`` = 0 after a recall
release only of an owned region                                 slice sending a second release
``ERRORS`` within its range                                     slice not counting line-done errors
no fifth inbound credit                                         home-agent port returning 5 credits
credits in exactly the first four cycles                        home-agent port returning 3 credits
``lnk_active`` equals ``ha_active``                             ``ha_active`` low in cycles of a request credit
``lnk_active`` after the flush handshake                        idle control ignoring the flush
outputs zero in the core reset                                  router ready not reset
AXI4-Lite readies low in the AXI reset                          write address ready not held by the reset
pass-through two cycles later                                   one pass-through stage
``IDLE_EN`` strobe and SLVERR reads                             strobe ignored; unlisted read answered OKAY
recall serial steps by one                                      recall engine stepping its serial by 5
=============================================================== ===================================================

The check that no line is granted while another owner holds its region was
not seen to fail on its own. Such a grant is always also a grant in a region
that the home agent has not granted to the block, and that check fails
first.

The checks of the two steps added for the survivors of section 8.2 were seen
to fail on the inputs below. The bench faults were planted one at a time in a
copy of the testbench, which was not kept.

=============================================================== ===================================================
Check                                                           Fault that made it fail
=============================================================== ===================================================
every snoop answered once with its ``held`` after the answers   mutant of the slice's snoop answer register
waited for ``ha_srsp`` credits                                  loading in every cycle (104)
every ``ha_srsp`` credit spent before the answers are queued    home agent returning credits while told to hold
                                                                them
no snoop answered while ``ha_srsp`` has no credit               the same
every slice answered retry before the second core reset         8 commands per slice instead of 72
every command parked after that reset is answered               mutant of the pending list's free entries kept
                                                                through the reset (27)
=============================================================== ===================================================

The checks of the steps added at commit ``6e4e6ac`` were seen to fail on the
mutants below, each run alone on a bench built from the changed testbench
and the saved mutated netlists of the same draw at ``d23f203``.

=============================================================== ===================================================
Check                                                           Fault that made it fail
=============================================================== ===================================================
every pending-list SRAM reported after a run with a stuck bit   BIST read check never loading (slice 108); March
                                                                test ending after one element (top 9); March test
                                                                without reads (top 102)
a second BIST run tests again and clears the results            BIST engine staying done (top 110); the RTL itself
                                                                with idle gating on (``make bist-rerun``)
``bist_done`` no earlier than a full March C- allows            the RTL itself with idle gating on
every slice clock stops after hits to one way of four sets      queued presence write held back (slice 100), or
                                                                drained without a write (slice 9); one presence
                                                                way read in every cycle (top 111)
no back-invalidate for a line that the accelerator never held,  freed way 3 keeping its presence row (slice 101)
in a freed way acquired again
every parked command answered, in order, after a refill         pending entry 37 never given back (slice 29)
every command of eight lists in one slice answered              replay picking list 6 for list 7 (top 1)
no grant before the home agent answers a second acquire         acquire entry taking the old answer again (top
                                                                100)
=============================================================== ===================================================

The checks of the steps added at commit ``25f45ab`` were seen to fail on the
slice mutants below, each run alone on a bench built from the changed
testbench and a saved mutated netlist of the same slice RTL.

=============================================================== ===================================================
Check                                                           Fault that made it fail
=============================================================== ===================================================
a second BIST run with ``test_mode`` high and ``IDLE_EN`` at    root gate's test input stuck at 0 (slice 13)
its reset value tests again and clears the results
an acquire only for a region that the block neither owns nor    entry 42 given instead of 46 as the highest free
acquires, after two new lists park in words freed inside a      entry (slice 25)
full pending list
=============================================================== ===================================================

The checks of the steps added at commits ``2b50b50`` and ``271fb7b`` were
seen to fail on the inputs below. The slice mutants were run alone on a bench
built from the changed testbench and the saved mutated netlist of the run on
``77cd098``. The two faults in ``roc_lookup.sv`` were planted one at a time
in a copy of the RTL, which was not kept.

=============================================================== ===================================================
Check                                                           Fault that made it fail
=============================================================== ===================================================
a lookup in a set that fails parity is answered ``retry``       parity check removed (writes granted)
``ERRORS`` rises by exactly one per slice for that lookup       parity branch without its count
a command parked behind its region's list while the set fails   error event of every lookup but a snoop (slice
parity is granted at its replay and not counted                 110)
no slice reads initialized 60 cycles after a core reset of one  root gate's test input stuck at 0 (slice 13); the
cycle, and ``lnk_active`` waits for the tag arrays              RTL itself in functional operation
                                                                (``make short-reset``)
=============================================================== ===================================================

The checks of the lookup rate, the turns of the input queues and the response
valids in both resets were seen to fail on the RTL at commit ``788b8d1``, as
listed below. The power-up part of the response check passes on that RTL in
the bench, whose flops start at zero, and fails with random initial values
(``+verilator+rand+reset+2``, 6 of seeds 1 to 12) and in the four-state reset
simulation, where both valids are unknown from the eighth cycle of the reset
to the first ``axil_clk_out`` edge after it.

=============================================================== ===================================================
Check                                                           Result on the RTL at ``788b8d1``
=============================================================== ===================================================
lookup rate, one region                                         1.000 grants per cycle (passes)
lookup rate, two regions in way 0 of two sets                   0.667
lookup rate, two regions of one set                             0.800
lookup rate, eight regions in way 0 of eight sets               0.444
lookups of ports 0 and 1 during a replay of 40                  38 and 0 in 116 cycles
longest wait of a hit during that replay                        136 cycles on port 1
response valids in cycle 8 of both resets (axil_reset run)      both 1
response valids at the first ``axil_clk_out`` edge after them   both 1
=============================================================== ===================================================

8.6 Equivalence of the gate groups
----------------------------------

The change that split the clock gates of the pass-through, the router's skid
entries and the home-agent port's snoop queue into groups (``a4071ab``) is
proved to keep the function of each of the three units. ``make equiv-gates``
runs ``scripts/equiv_gates.tcl`` in Yosys once per unit, with the unit's RTL
at ``b083e4f`` as reference. Both versions read the same behavioural ICG
(``scripts/equiv_icg.sv``, a latch open while the clock is low and an AND),
and ``clk2fflogic`` turns every latch, gated clock and flop into logic on one
global clock, so that a flop loads only at a rising edge of its own gated
clock. Signals of the same name in both versions are paired, and
``equiv_induct`` proves every pair equal over four steps in which all pairs
are assumed equal before. A pair left unproven, a session without a verdict
or a time-out fails the check.

``make equiv-gates-fault`` runs the same proof on a copy of each unit with
one group's enable wrong (``tests/cases/equiv_gates_roc_*_fault.sv``). The
results are listed below.

=================== ======================= =================================== ============================
Unit                Paired signals proved   Bad input                           Unproven on the bad input
=================== ======================= =================================== ============================
``roc_passthrough`` 1,154 of 1,154          stage 1 group 5 enabled by stage    32 of 1,154
                                            1's valid
``roc_router``      2,558 of 2,558          group 2 of each entry loaded with   320 of 2,558
                                            the other entry
``roc_ha_port``     2,772 of 2,772          group 1 of each snoop entry loaded  189 of 2,772
                                            on every snoop
=================== ======================= =================================== ============================

The three proofs take 81 seconds together (runs checks-equiv-gates-1 and
checks-equiv-gates-fault-1). The check is not part of CI, because its
reference is the RTL before this one change, and a later change of these
units would fail it.
