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
     - Gather run: replay and denial bursts from all eight slices on one
       port, and hits beside a replay burst. The scoreboard checks one answer
       per command.
   * - DR-02
     - A region with lines present and none in flight meets the recall's only
       end condition at once. The home agent is answered while the device
       still holds lines, and late answers clear presence bits of the reused
       way.
     - serious
     - The recall ends only when the presence vector, queued writes included,
       is zero and no tracker entry of the region is valid. Every snoop id
       carries a recall serial.
     - Message model (presence covers every line the device holds).
       Crossings run, delayed back-invalidates with a second recall in the
       same way.
   * - DR-03
     - Two misses to one set in consecutive lookups both read the old tags and
       take the same way, so the second acquire overwrites a region whose
       lines the device still holds.
     - serious
     - The victim choice leaves out ways held by the acquire table or the
       recall engine and ways allocated in the set by the two previous
       decisions.
     - Pipeline model (acquisitions hold distinct ways). Crossings run, four
       misses to one set on both ports in two consecutive cycles.
   * - DR-04
     - With one completion slot per request word, two line dones per cycle
       fill the slots and back-invalidate answers raise demand to about 2.06
       per cycle. The tracker fills and throughput falls to about 124 GB/s.
     - serious
     - Two completion slots in every request word.
     - Workload run, with snoops and victims mixed in: throughput of at least
       128 GB/s.
   * - DR-05
     - A conflict snoop overtakes the acquire response. The slice answers that
       it does not hold the region and then grants lines in it, so two agents
       own it. A release and a snoop after a victim recall cross the same way.
     - serious
     - The acquire table holds a matching snoop until the acquire response.
       The home agent answers an acquire without waiting for snoop answers.
       Both crossings have stated outcomes (order revised by R3-04).
     - Message model with both races. Crossings run, snoop ahead of a
       granting and of a refusing acquire response, and victim with release.
   * - DR-06
     - A command parked behind an acquisition is overtaken by a later command
       for the same line that wins the arbiter as the acquisition ends.
     - serious
     - While a region has parked commands, new commands for it join its list.
     - Pipeline model. Crossings run, a second write to a parked line sent
       around the acquire response.
   * - DR-07
     - A wake formed in the same cycle as the data misses the far slice's root
       gate by 20 to 70 ps, and a busy flag sampled before the command
       arrives closes the gate in the next cycle.
     - serious
     - The wake is registered one cycle ahead of the slice input register. The
       busy register runs on the ungated clock and samples the incoming valid.
     - Root-gate enable timing at SS in ``func``, slice and flat. Latency run,
       with hits, a lone line done and a lone snoop to idle slices.
   * - DR-08
     - Latency was counted in edges from acceptance, one cycle short, so the
       two spare stages would break 9 cycles.
     - serious
     - The counting rule is stated, with 7 cycles planned and at most two
       stages more.
     - Latency run: hit latency of at most 9 cycles.
   * - DR-09
     - At 32 entries, 0.25 grants per slice per cycle and 128 cycles of line
       completion, the tracker is full on average. About 13% of lines retry
       and throughput falls to about 111 GB/s.
     - serious
     - The specification derives the completion time that each tracker size
       supports (88 cycles at 32 entries for 1% retries).
     - Workload run: throughput, retry count and mean line completion time,
       against the bound for the synthesized tracker size.
   * - DR-10
     - The spine as first planned carried about 550 wires against about 330
       tracks on M4 and M6.
     - serious
     - Commands, completions and home-agent traffic enter from the outer
       channels, and a wire budget per channel (revised by R3-07).
     - Wire count per channel at the first top floorplan and the global-route
       congestion map, kept with the run records. Not closed: the top's
       global route still ends with 2,528 gcells of overflow at the east end
       of the spine and in the east channel (run back-top-gr-1).
   * - DR-11
     - Two 126 um macro columns need a slice at least 130 um high with 2 um
       halos. The 53% outline is shorter below about 22,200 cells per slice
       (recomputed with 14 um outer channels).
     - serious
     - 2 um halos, and a fallback with presence ways 2 and 3 back to back,
       at mid-height to leave the outer edge for pins, and no column over
       84 um.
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
     - Core reset run: a core reset alone in mid-traffic, with words waiting
       on the ports when ``lnk_active`` rises.
   * - DR-13
     - Gated flops get no clock during a synchronous reset and the tag SRAM
       holds random data, so tracker valids and region states are unknown
       after reset.
     - serious
     - The synchronized core reset is ORed into every clock-gate enable, and
       each slice writes every tag set invalid before ``lnk_active`` rises.
       The slice's root gate opens through its busy register one edge after
       the reset falls, so the top holds a one-cycle reset for a second
       cycle.
     - Four-state reset simulation. Core reset and BIST runs, in which
       regions are acquired again after the reset. ``make short-reset``
       (a one-cycle reset with every slice clock stopped).
   * - DR-14
     - The divider's reset came from the AXI-domain synchronizer, clocked by
       the divider itself, so the four-state simulation never resolves.
     - minor
     - Both reset terms of the divider come from synchronizers on ``clk``.
     - Four-state reset simulation. axil_reset run, both resets.
   * - DR-15
     - A stream into one region reads that way's presence SRAM every cycle,
       so queued presence writes never drain and the queue fills.
     - minor
     - Queue entries merge by set and way. The start rule of R2-04 replaces
       the stall on a full queue.
     - Crossings run, a stream into one region at one line per cycle followed
       by a recall that must find every line.

One risk was noted without a failing case. With a large SLVT share, leakage at
SS 100 C could take much of the idle allowance. Flops and clock buffers are
kept off SLVT for that reason.

2. Cases found after the review
===============================

A second reading of the plan found the six cases below. Their fixes were
taken into both specifications, and the changed plan was then reviewed again
(section 3). The last paragraph of this section states what was checked here,
apart from that review, for the one change that alters the architecture.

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
       home agent answered and the replay started (extended by R3-05).
     - Pipeline model. Crossings run, commands timed around the end of a
       recall.
   * - R2-02
     - Grants and snoops leave on separate ports. The device sees a
       back-invalidate before the grant of that line, answers that it does
       not hold it, then writes the line. The recall ends with the device
       holding a modified line.
     - serious
     - A recall waits until no tracker entry of the region is valid before it
       sends any back-invalidate. Grants in the region are blocked from the
       recall's start.
     - Message model (no modified device copy in a host region). Crossings
       run, a recall that must wait for the line done of a granted line.
   * - R2-03
     - A core reset forgets lines that the device still holds, and the home
       agent then gives their regions to another owner.
     - serious
     - New input ``lnk_flush_done``. The link layer writes back and
       invalidates every line held under this block, and the active outputs
       rise only after it. The home agent treats every region as released
       (handshake revised by R3-01).
     - Core reset run, with lines held and the flush ending well after the
       tag arrays are written.
   * - R2-04
     - The full-queue stall ignores lookups already in the pipeline. Lookups
       that all hit way 0 read it every cycle, so no queued write drains, the
       grants fill the four entries, and the lookup already selected needs a
       fifth. A presence bit is lost and a later recall misses the line.
     - serious
     - A lookup starts only when the free queue entries outnumber the lookups
       selected and not yet decided.
     - Pipeline model. Crossings run, hits to way 0 of eight sets at one per
       cycle, then a recall of each that must find every line.
   * - R2-05
     - While both resets are asserted the AXI domain has no clock. If both
       pins are released together, its registers are never reset.
     - serious
     - A counter on ``clk`` holds the AXI-domain reset for 8 core cycles after
       the divider restarts. The core reset does not open the divider's gate.
     - Four-state reset simulation with both resets released together.
       axil_reset run, both resets released in one instant and ``IDLE_EN``
       read back at its reset value.
   * - R2-06
     - A response slot is held from selection at edge 3 to the gather at
       edge 6, so two slots let a slice start only two lookups in three
       cycles.
     - minor
     - The response queue has 4 entries, and an entry is reserved when a
       lookup is selected.
     - Crossings run, 63 lines into one slice within 75 cycles. Gather run.
       Workload run.

The response-queue change (R2-06) alters the architecture. It was checked here
in two ways only. The slot occupancy was recomputed, and four entries sustain
one lookup per cycle whether a freed entry can be reserved at the edge it is
freed or one edge later (Malachite-ROC specification, section 3.4). The
failing case of DR-01 was worked through again with the new queue, and no
answer is lost, because every lookup owns its entry from selection. The other
failing cases were not worked through again for this change.

3. Second review of the changed plan
====================================

The plan as changed by the cases of section 2 was reviewed again. The faults
it found were closed by the revisions below, which are part of the interface
specification and of the Malachite-ROC specification. The failing case of
each row is stated here in terms of the revision that closes it, and the
severity uses the scale of section 1.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-01
     - A ``lnk_flush_done`` level left high by an earlier flush is taken as
       the end of a new one, so the block opens while the device still holds
       lines.
     - serious
     - The flush counts only when ``lnk_flush_done`` is seen low and then high
       while ``lnk_active`` is low. After a BIST run the active outputs stay
       low until a core reset.
     - Core reset run. BIST run.
   * - R3-02
     - A snoop answer queued behind ``ha_req`` waits for a request credit or
       for a release to leave. If the home agent returns that credit only
       after the snoop is answered, both sides wait.
     - serious
     - No snoop answer waits on ``ha_req``. A snoop of a victim is answered
       ``held`` = 0 once the way is freed, and a snoop of a region whose
       acquire is not yet sent is answered ``held`` = 0 at once.
     - Message model. Crossings run, victim with release.
   * - R3-03
     - An acquire for a region can reach the home agent ahead of the block's
       answer to an earlier snoop of that region, and no rule said which of
       the two ends the snoop.
     - serious
     - An acquire implies that the device holds no line of the region, so the
       home agent takes it as the answer to that snoop and ignores the late
       answer. Outbound credits never wait for snoop answers.
     - Message model, which follows this rule; its fault patch
       ``roc_messages-srsp`` removes it and the checker then finds two owners.
       The bench's home agent takes such an acquire as the snoop's answer
       and then lets another owner write the region, so a line kept by the
       accelerator shows as stale data in any run.
   * - R3-04
     - A snoop against a granted acquire was recalled before the parked
       commands were replayed. Those commands then start a new acquisition,
       which can meet a new snoop, so they may never be granted.
     - serious
     - The commands parked before the acquire response are replayed first,
       and the region is then recalled.
     - Crossings run, snoop ahead of a granting acquire response.
   * - R3-05
     - A tag write that makes a way owned meets an older lookup that read the
       tag before it, which is then decided from the old tag.
     - serious
     - Every tag write, freeing or owning, blocks its region for commands and
       snoops until the older lookups are decided.
     - Pipeline model. Crossings run, commands timed around the end of a
       recall and around the end of an acquisition.
   * - R3-06
     - A device that answers a back-invalidate only after another command's
       answer can hold a recall, and with it the region, for ever.
     - serious
     - The device must send every line done and back-invalidate answer within
       a bounded time that depends on no other answer.
     - Link agent of the testbench, which answers within bounded delays.
   * - R3-07
     - With answers and wakes on the inner edge the spine carries about 490
       wires at its west end against 460 usable tracks.
     - serious
     - Answers and wakes move to the outer edge. The north and south channels
       are widened to 14 um, which leaves them at 84% and the spine at 47%.
     - Wire count per channel at the first top floorplan and the global-route
       congestion map, kept with the run records.
   * - R3-08
     - A stream that keeps evicting fully present regions needs one
       back-invalidate per grant, and the stated rate cannot hold.
     - minor
     - The rate is stated for a working set within the 32 MB that the slices
       track, and the workload keeps to it.
     - Workload run.
   * - R3-09
     - Presence rows hold random bits after power-up, so a recall sends
       back-invalidates for lines never granted.
     - minor
     - Initialization zeroes every presence row with the tags.
     - Four-state reset simulation. Core reset run.
   * - R3-10
     - While both resets hold the divider, the AXI outputs keep unknown
       power-up values, and the text on when a transfer is taken was
       ambiguous.
     - minor
     - The port's ready and valid registers take a second gate that also
       passes ``clk`` while the divider is held, so they are low during the
       reset. Power-up asserts both resets, the register master waits for
       ``axil_rst_n``, and a transfer offered early is held until ready.
     - Four-state reset simulation. axil_reset run.
   * - R3-11
     - The bit range given for ``cmd_data`` did not match the request word.
     - minor
     - ``cmd_data`` is word bits [95:38].
     - Every run, since every command reaches a slice on ``cmd_data``.
   * - R3-12
     - A register stage added to the command-credit or response-queue loop
       takes the slice below one lookup per cycle.
     - minor
     - No stage may be added to either loop. Wire pipelining goes outside
       them.
     - Workload run.

The same revision settled several points where the outcome was open: the
order of replays that park again, which commands a refusal denies, the choice
among eligible victims, tag parity errors and the counting of protocol
errors. They are stated in the interface specification, sections 5, 9.2, 9.3
and 9.9.

4. Change after the first top placement
=======================================

The first placement of the top missed setup on the home-agent port (run
flow-top-1 of the runs table). The fix changes that port's pipeline. It is
listed below on the scale of section 1 and was checked here only as the
paragraph after the table states.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1-01
     - The home-agent port sits in the east channel, which spans the die
       height, so the two rows' wires reach it at opposite ends. Its grant
       registers drove the slices' ready pins and the selects of the row
       merge, whose result reached the output registers in the same cycle,
       about 280 um along the channel through 14 to 20 placed cells. The
       snoop read pointer reached the slices' wake registers through the
       queue, the region hash and the slices' ready pins in one cycle.
       Setup failed by 741.6 ps at SS.
     - serious
     - A landing register per slice and outbound channel, whose ready is a
       register, and a grant given one cycle ahead to a landed word. A
       steering register for ``ha_rsp`` and a head register for ``ha_snp``
       hold the decoded slice, and the row loads and wakes start from them.
       Each home-agent path takes one cycle more, outside every credit loop.
     - Bench runs of both levels. Level count on the synthesized top (run
       rtl-ha-1). The next placement of the top.

The change was checked here in three ways only. The credit loops of the
four home-agent channels were recounted and are as long as before, so the
credit counts stand (Malachite-ROC top level, section 2.2). The bench passes
on both levels, with the hit latency at 7 cycles and 128 GB/s in the
workload run. The synthesized top was timed at SS with ideal wires, and no
path from a slice pin into the port passes more than 4 cells (Malachite-ROC
top level, section 6). The failing cases of the other rows were not worked
through again, and the top has not yet been placed with the new port.
