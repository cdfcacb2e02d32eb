.. ==========================================================================
.. 2026-12-25-slice-lookup-rows.rst : lookup rate for three or more rows
.. ==========================================================================

=================================================
Slice lookup rate for streams into several rows
=================================================

A slice did fewer than one lookup per cycle for streams of new lines into
three or more regions that were each the first region of their set. Every
such region took way 0, since the victim search took the lowest free way,
so all their presence rows shared way 0's single-port SRAM. The repairs
below are in ``rtl/roc_presence_wq.sv`` and ``rtl/roc_lookup.sv``; the
slice datasheet, sections 2.3, 4.2 and 4.7, states the rules as they are
now.

1. Cause
========

A lookup that hit read its way's presence SRAM in stage 1 even when the
presence write queue held an entry for its set and way, whose vector was
then taken by bypass. A stream into way 0 so read way 0 in every lookup
cycle. A queued entry drained only in a cycle without a read of its way and
left the queue when it drained, so the next lookup of its row read the SRAM
again and claimed an entry again, and the arbiter's queue stall took the
cycles that were left. The four entries never kept the three or four rows
that they could hold. Eight rows of one way cannot be held at all, and each
of their lookups needs a read and a drain of the same single port.

2. Repair
=========

An entry now stays in the queue when it drains, as a clean copy of the
row, and a grant makes it dirty again. A new row takes an empty entry, else
the lowest clean one. The arbiter's stall counts the entries that are not
dirty, and a lookup in stage 2 claims none only when its row was dirty at
the edge that ended stage 1 and did not drain at that edge, since a merge
into a clean entry makes one more entry dirty.

A lookup no longer reads the SRAM when the queue holds its row at the edge
that ends stage 1, provided the row cannot give way before the decision:
the entry is dirty, or the lookup in stage 2 brings no new row. A clean
entry given up at that edge equals the SRAM's row, so a lookup that read
the SRAM still finds the right vector. The queue's busy flag, which keeps
the slice's root gate open, now covers dirty entries only, since clean
copies need no cycle.

The victim search starts at way (set mod 4) and wraps, so the first regions
of neighbouring sets use different presence SRAMs. The interface
specification, section 9.3, leaves the choice among eligible ways free.

3. Results
==========

The latency run measures slice 3 over 3,000 grants after 200 of warm-up,
with both request ports offering a command in every cycle and every line
done 10 cycles after its grant. Sets of the three-, four- and eight-region
streams are 17 apart. Rates are grants per cycle at both levels (bench runs
of branch tb-rate on ecaae07, before, and of the repaired RTL, after).

=================================== ======== ========
Stream                              Before   After
=================================== ======== ========
one region                          1.000    1.000
two regions, first of two sets      1.000    1.000
two regions of one set              1.000    1.000
three regions, first of three sets  0.750    1.000
four regions, first of four sets    0.667    1.000
eight regions, first of eight sets  0.571    1.000
=================================== ======== ========

A stimulus outside the testbench, on the repaired RTL at ``roc_slice``,
put the rows of a stream into one way with sets 4 apart (200 grants after
32 of warm-up). Three and four such rows run at 1.000, held in the queue.
Five rows run at 0.625 and eight at 0.571, because every lookup of a row
that the queue does not hold needs a read and a drain of the same port.
Such a stream stays below one lookup per cycle, and no test covers it.

Synthesized, the queue grows from 2,244 to 2,402 cells and the lookup unit
goes from 2,929 to 2,852; the slice has 24,174 cells (flow-slice-14).

4. Checks
=========

Both benches pass with the repaired RTL. The slice's mutants pass their bar
with a new survivor, 21, in which the dirty term of the read skip is stuck
at 0: the vector stays right through the bypass, and only the SRAM's port
is used more. The testbench's check for it is described in the
verification document, section 5.

5. Layout
=========

The slice was built from synthesis by the committed flow (flow-slice-14 to
final-slice-15) and routed with no marker. Its sign-off ends in SIGNOFF
OPEN with 26 checks passing (signoff-slice-19): setup -10.3 ps at SS from
``cpl1_valid[0]`` through ``busy``'s OR tree, and 95.9 ps of clock slew at
TT on six ``snp_data`` registers behind one tree buffer, which placement
put in two groups 90 um apart. The first run of that sign-off had no
pending row for the slew and ended in SIGNOFF FAIL (signoff-slice-18).
