.. ==========================================================================
.. design_review.rst : design review findings and their fixes
.. ==========================================================================

===========================
Malachite-ROC design review
===========================

1. Review of the plan
=====================

Before design work began, the architecture plan was reviewed against the
requirements by reviewers who had no part in it. They worked concrete cases
through the plan and recomputed its budgets, and reported only faults that
they could show with a failing case. Every fix below is part of the
Malachite-ROC specification and the Malachite-ROC interface specification.

The findings are listed below. A serious finding breaks a requirement or loses
a request, a line or ownership. A minor one blocks a check or costs
performance without loss.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A command to slice 2 on each port in one cycle and one to slice 3 in
       the next make two slices answer grant port 0 in the same cycle. With
       one slot and no back-pressure, one answer is lost, its tracker entry
       is never freed, and a later recall of the region never ends.
     - serious
     - Two slots per grant port, and a response queue in each slice whose
       entry is reserved when the lookup is selected (see R2-06).
     - Answer burst run: all eight slices answer one port in the same cycles
       and during a replay burst, and the scoreboard checks one answer per
       command.
   * - DR-02
     - A region with lines present and none in flight meets the recall's only
       end condition at once. The home agent is answered while the device
       still holds lines, and late answers clear presence bits of the reused
       way.
     - serious
     - The recall ends only when the presence vector, queued writes included,
       is zero and no tracker entry of the region is valid. Every snoop id
       carries a recall serial.
     - Message model (invariant that presence covers every held line).
       Delayed back-invalidate run with a second recall of the same way.
   * - DR-03
     - Two misses to one set in consecutive lookups both read the old tags and
       take the same way, so the second acquire overwrites a region whose
       lines the device still holds.
     - serious
     - The victim choice leaves out ways held by the acquire table or the
       recall engine and ways allocated in the set by the two previous
       decisions.
     - Pipeline model. Directed run of two misses to one set on both ports in
       consecutive cycles.
   * - DR-04
     - With one completion slot per request word, two line dones per cycle
       fill the slots and back-invalidate answers raise demand to about 2.06
       per cycle. The tracker fills and throughput falls to about 124 GB/s.
     - serious
     - Two completion slots in every request word.
     - Workload run with recalls mixed in: throughput of at least 128 GB/s.
   * - DR-05
     - A conflict snoop overtakes the acquire response. The slice answers that
       it does not hold the region and then grants lines in it, so two agents
       own it. A release and a snoop after a victim recall cross the same way.
     - serious
     - The acquire table holds a matching snoop until the acquire response and
       then runs it as a recall. The home agent answers an acquire without
       waiting for snoop answers. Both crossings have stated outcomes.
     - Message model with both races. Directed runs of each crossing.
   * - DR-06
     - A command parked behind an acquisition is overtaken by a later command
       for the same line that wins the arbiter as the acquisition ends.
     - serious
     - While a region has parked commands, new commands for it join its list.
     - Pipeline model. Directed run that checks the grant order of one line.
   * - DR-07
     - A wake formed in the same cycle as the data misses the far slice's root
       gate by 20 to 70 ps, and a busy flag sampled before the command
       arrives closes the gate in the next cycle.
     - serious
     - The wake is registered one cycle ahead of the slice input register. The
       busy register runs on the ungated clock and samples the incoming valid.
     - Root-gate enable timing at SS in ``func``, slice and flat. Idle-gating
       run with commands, completions and home-agent messages to idle slices.
   * - DR-08
     - Latency was counted in edges from acceptance, one cycle short, so the
       two spare stages would break 9 cycles.
     - serious
     - The counting rule is stated, with 7 cycles planned and at most two
       stages more.
     - Latency run: a hit latency of at most 9 cycles.
   * - DR-09
     - At 32 entries, 0.25 grants per slice per cycle and 128 cycles of line
       completion, the tracker is full on average. About 13% of lines retry
       and throughput falls to about 111 GB/s.
     - serious
     - The specification derives the completion time that each tracker size
       supports (88 cycles at 32 entries for 1% retries).
     - Workload run: throughput and retry count, against the bound for the
       synthesized tracker size.
   * - DR-10
     - The spine as first planned carried about 550 wires against about 330
       tracks on M4 and M6.
     - serious
     - Commands, completions and home-agent traffic enter from the outer
       channels, and a wire budget per channel. The recount with the
       interface widths gives at most 393 wires in a cut against 460 usable
       tracks with M2, more than M4 and M6 alone hold.
     - Wire count per channel at the first top floorplan and the global-route
       congestion map, kept with the run records.
   * - DR-11
     - Two 126 um macro columns need a slice at least 130 um high with 2 um
       halos. The 53% outline is shorter below about 21,300 cells per slice.
     - serious
     - 2 um halos, and a fallback with presence ways 2 and 3 back to back and
       no column over 84 um.
     - Floorplan check in CI (halos, macros inside the slice, pins facing the
       logic). Slice outline at RTL freeze.
   * - DR-12
     - A core reset alone in mid-traffic leaves home-agent credits and link
       ids outstanding at the partners, so credits overflow or leak and stale
       completions free new tracker entries.
     - serious
     - ``lnk_active`` and ``ha_active``, low while the partners must drop this
       block's state. The block starts with no outbound credits and returns
       its inbound credits once.
     - Core reset run in mid-traffic, with an access in the first cycle after
       the reset ends.
   * - DR-13
     - Gated flops get no clock during a synchronous reset and the tag SRAM
       holds random data, so tracker valids and region states are unknown
       after reset.
     - serious
     - The synchronized core reset is ORed into every clock-gate enable, and
       each slice writes every tag set invalid before ``lnk_active`` rises.
     - Four-state reset simulation. Reset runs.
   * - DR-14
     - The divider's reset came from the AXI-domain synchronizer, clocked by
       the divider itself, so the four-state simulation never resolves.
     - minor
     - Both reset terms of the divider come from synchronizers on ``clk``.
     - Four-state reset simulation.
   * - DR-15
     - A stream into one region reads that way's presence SRAM every cycle,
       so queued presence writes never drain and the queue fills.
     - minor
     - Queue entries merge by set and way. The start rule of R2-04 replaces
       the stall on a full queue.
     - Single-region stream run followed by a recall that must find every
       line.

One risk was noted without a failing case. With a large SLVT share, leakage at
SS 100 C could take much of the idle allowance. Flops and clock buffers are
kept off SLVT for that reason.

2. Cases found after the review
===============================

A second reading of the plan found the six cases below. Their fixes were
taken into both specifications. They have had no separate review by
reviewers outside the design. The last paragraph of this section states what
was checked for the one change that alters the architecture.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - A command reads the tag of a region whose recall is about to end, the
       recall then frees the way and answers the home agent, and the command
       is granted from the old tag after the region has a new owner.
     - serious
     - The region stays blocked until every lookup that read the tag before
       the freeing write is decided. Those lookups park, and only then is the
       home agent answered and the replay started.
     - Pipeline model. Directed run with a command in the pipeline when a
       recall ends.
   * - R2-02
     - Grants and snoops leave on separate ports. The device sees a
       back-invalidate before the grant of that line, answers that it does
       not hold it, then writes the line. The recall ends with the device
       holding a modified line.
     - serious
     - A recall waits until no tracker entry of the region is valid before it
       sends any back-invalidate. Grants in the region are blocked from the
       recall's start.
     - Message model (no modified device copy in a host region). Directed run
       that delivers a snoop ahead of a grant.
   * - R2-03
     - A core reset forgets lines that the device still holds, and the home
       agent then gives their regions to another owner.
     - serious
     - New input ``lnk_flush_done``. The link layer writes back and
       invalidates every line held under this block, and the active outputs
       rise only after it. The home agent treats every region as released.
     - Core reset run with lines held and the flush delayed.
   * - R2-04
     - The full-queue stall ignores lookups already in the pipeline. Lookups
       that all hit way 0 read it every cycle, so no queued write drains, the
       grants fill the four entries, and the lookup already selected needs a
       fifth. A presence bit is lost and a later recall misses the line.
     - serious
     - A lookup starts only when the free queue entries outnumber the lookups
       selected and not yet decided.
     - Pipeline model. Single-region stream run followed by a recall.
   * - R2-05
     - While both resets are asserted the AXI domain has no clock. If both
       pins are released together, its registers are never reset.
     - serious
     - A counter on ``clk`` holds the AXI-domain reset for 8 core cycles after
       the divider restarts. The core reset does not open the divider's gate.
     - Four-state reset simulation with both resets released together. Reset
       run with a register access at the first edge allowed.
   * - R2-06
     - A response slot is held from selection at edge 3 to the gather at
       edge 6, so two slots let a slice start only two lookups in three
       cycles.
     - minor
     - The response queue has 4 entries, and an entry is reserved when a
       lookup is selected.
     - Answer burst run. Workload run.

The response-queue change (R2-06) alters the architecture. It was checked here
in two ways only. The slot occupancy was recomputed, and four entries sustain
one lookup per cycle whether a freed entry can be reserved at the edge it is
freed or one edge later (Malachite-ROC specification, section 3.4). The
failing case of DR-01 was worked through again with the new queue, and no
answer is lost, because every lookup owns its entry from selection. The other
failing cases were not worked through again for this change.
