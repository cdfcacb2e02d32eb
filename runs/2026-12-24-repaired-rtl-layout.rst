.. ==========================================================================
.. 2026-12-24-repaired-rtl-layout.rst : first layout of the repaired RTL
.. ==========================================================================

=================================
First layout of the repaired RTL
=================================

Figures come from the runs named with them (rows of ``runs/runs.csv``).
The RTL and constraint repairs of the set livelock, the replay deadlock, the
lookup rate, the input queues' turn, the register port's valids in reset and
the timing of ``scan_en`` were laid out together from synthesis, the slice
with the floorplan that draws ``clk`` on its M5 track inside the outline and
the register file's M5 straps at 0.54 um (16dea9d), and the top with the
slice's views of that build. Each repair has its own run record.

1. Slice
========

The slice went from synthesis to hand-off views in 95 minutes on twelve
threads, beside CI and two mutant runs. The detailed route took 1,495 s
and the ECO route 1,572 s, against 5,172 s and 5,451 s on seven threads for
final-slice-10.

The table below follows setup at SS and hold at FF through the stages.

=============== ================= ============ ==================================
Run             Stage             Setup (SS)   Hold (FF) and notes
=============== ================= ============ ==================================
flow-slice-13   placement         +1.0 ps      24,024 cells at synthesis
back-cts-19     tree              -40.4 ps     -5.9 ps before repair
back-gr-13      global route      -48.1 ps     +7.9 ps, no overflow
back-route-14   detailed route    -32.1 ps     -4.1 ps, no marker
back-eco-17     ECO               -3.7 ps      +2.7 ps, no marker (plan -4.2 ps)
final-slice-12  final             -4.6 ps      +8.2 ps
=============== ================= ============ ==================================

Sign-off on final-slice-12 ends in SIGNOFF OPEN with 27 checks passing and
setup the only open check (signoff-slice-14)::

    OPEN  slack        52 of 54 items passed, 73 s
            fail setup/func/SS: -0.00468 ns (at least 0), hasnp_valid to
            u_recall/_4752_/ENA; 4 of 9679 endpoints miss, by 0.01217 ns in all

The four endpoints are the enables of three snoop-queue gates in
``u_recall``, taken from ``hasnp_valid``, and ``busy`` from ``cpl1_valid``
(-1.2 ps). The gates' clock arrives at 257.5 ps against the registers' mean
of 364.9 ps, from which the input's 700 ps budget counts, and the enable
logic behind the input buffer takes about 120 ps. The ECO plan put one clock
buffer ahead of ``_4752_`` and refused a second: its registers would have
stood 40.1 ps from the mean, and the registers that capture ``hasnp_data``
would have missed FF hold by 6.9 ps, on an input path that already carries
three hold buffers and has 37.8 ps of setup. It put none ahead of ``_4753_``,
whose registers' launch paths had 12.2 ps left under the plan's 15 ps aim,
nor ahead of ``_4749_``, whose answer-tag registers were short of FF hold by
up to 7 ps.

The first sign-off run of this slice, on final-slice-11, also failed slew on
20 pins in every mode (scratch-signoff-slice-1). The leakage recovery had
swapped ``u_mbist/_0604_``, an INVx2 with twenty loads, from SLVT to RVT, and
its loads saw 378.5 ps at SS against 320 ps. The recovery judged swaps by
setup alone; it now also undoes a swap whose driver leaves a pin over its
slew limit (6bd9112), which undid that one swap (final-slice-12).

2. Top
======

The top was synthesized and placed with the slice's abstract at -8.6 ps on
one endpoint (flow-top-40), and its clock plan built with the views of
final-slice-11 (back-top-cts-16). The registers stand at 470.9 to 600.0 ps
at SS, mean 513.5 ps. The register port's ready and valid registers now sit
behind the handshake gate, so they count in ``axil_clk``. The divider gate's
clock moved up five buffers and the AXI registers still read 530.1 ps
against 497.4 ps for the core.

The global route has no overflow and misses setup at SS by 131.0 ps on 5
endpoints, all enables of home-agent port gates (back-top-gr-17), as listed
below.

=========================================== ============ ======================
Path                                        Slack (SS)   At back-top-gr-15
=========================================== ============ ======================
``u_slice4/hasrsp_valid`` to ``_4233_``     -131.0 ps    not among the misses
``u_slice0`` to ``_4237_``                  -41.0 ps     -21.2 ps (``u_slice4``)
``ha_rsp_valid`` to ``_4230_``              -21.1 ps     not among the misses
``ha_snp_valid`` to snoop entry gates       -13.4 ps     -25.2 ps
=========================================== ============ ======================

The worst path leaves the slice at 781.3 ps (237.0 ps of clock at the slice
pin and 544.3 ps through the slice's view), crosses the die through about
400 ps of wire buffers, passes a four-level OR of the slices' valids and
reaches the gate, whose clock arrives at 324.6 ps against the top's mean of
513.5 ps. The top was not routed in detail.

3. Not done
===========

* The slice's setup miss of 4.6 ps stays open (row ``roc_slice:slack``). A
  trial of the ECO stage that lets a gate take a clock buffer while its
  registers' launch paths keep 5 ps, in place of the plan's 15 ps aim, was
  started on a copy of the build and is not part of the flow.
* The top's tree, global route and the rest were not judged against the
  clocks and slew checks, and the top has no routed database of this RTL.
* The top's sign-off, flat timing, power ratios and IR maps were not run on
  this RTL.
