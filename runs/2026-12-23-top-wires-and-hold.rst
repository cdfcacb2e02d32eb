.. ==========================================================================
.. 2026-12-23-top-wires-and-hold.rst : the top's misses on final-top-3 and
..                                      the next build
.. ==========================================================================

======================================================
The top's misses on final-top-3, and the next build
======================================================

Figures come from the runs named with them (rows of ``runs/runs.csv``).
Scratch sessions read ``build/flow/roc_top`` with scripts kept outside the
repository; what they found went into the committed flow (1dc6163).

1. The sign-off run that did not end
====================================

``make -k -j2 THREADS=14 signoff``, started at 1d009ca on final-slice-8 and
final-top-3, ran the slice's sign-off to its end (signoff-slice-11) and was
stopped 1,537 s into the top's run when the working session ended
(signoff-top-4). That run recorded nothing and has no verdict. Of its
checks, 15 had passed and three were OPEN when it stopped:

======================= =====================================================
Check                   signoff-top-4 (final-top-3), as far as it ran
======================= =====================================================
slack, setup            -125.9 ps at SS (func and bist), ``lnk_req0_valid``
                        into a router entry gate's enable; 397 endpoints,
                        9.76 ns in all
slack, hold             -14.6 ps at FF (func), ``pt_in_data`` into the
                        pass-through's first stage, 59 endpoints;
                        -96.8 ps at SS in shift, ``s_axil_wdata`` into
                        ``u_regs``, 41 endpoints
electrical              slew over 320 ps on 149 pins at SS, worst 550.1 ps
lvs                     19 shorts
drc, routing, clocks,   not reached
ir, levels and others
======================= =====================================================

2. Where the setup misses come from
===================================

The 397 endpoints were timed on final-top-3 with the flow's SPEF at SS, and
the same endpoints on the tree database (back-top-cts-9) with placement
parasitics, the estimate that the tree stage's setup repair works on.

======================================== ===== ========== ====================
Endpoints                                Count Worst (ps) After the tree (ps)
======================================== ===== ========== ====================
``u_slice4/hasnp_data``                   21    -88.4      +26.8 (worst)
``u_slice7/cpl0_data``                    25    -82.8      +22.0
``u_slice0/harsp_data``                   29    -80.7      +19.8
``u_slice3/cmd0_data``, ``cmd1_data``     71    -74.6      +16.5
``u_gather`` data registers               71    -73.6      +14.1
home-agent port registers                 44    -56.0      -31.9
router entry gate enables                  4   -125.9      -64.4
snoop entry gate enables                   7   -101.1      -77.8
pass-through stage 1 gate enable           1    -80.6     -164.4
======================================== ===== ========== ====================

The long wires into and out of the far slices lost 50 to 170 ps between the
tree's estimate and the routed parasitics, so the setup repair after the
tree saw them with slack to spare. One such wire, 170 um across a north
slice between two long-wire buffers, reads 7,395 ohm and 38.4 fF in the
routed parasitics, 43.5 ohm and 0.226 fF per um of its bounding box, where
the estimate uses the kit's mean of 32.3 ohm and 0.173 fF; one laid on M7
reads 14.2 ohm and 0.114 fF.

Of the 397 endpoints, 111 have hold buffers on their worst path. Among them
are the entry gate enables: ``lnk_req0_valid`` reaches the router's entry
gate through one hold buffer (97.5 ps) and ``ha_snp_valid`` reaches the
snoop entry gates through three (114.7 ps), which the repair put on nets
whose other loads need hold, while a gate's clock comes about 190 to 280 ps
before the registers' mean and its enable has hold to spare. The
pass-through's stage 1 gate takes ``pt_in_valid`` straight from its pin:
after the south edge's 500 ps, a 165 um wire with four buffers (146 ps) and
the gate's setup of 72.7 ps, it misses by 80.6 ps against a gate clock
about 330 ps ahead of its registers; no hold buffer is on that path.

3. Hold, slew and routing
=========================

- Shift mode: the tester drives the AXI4-Lite inputs against the scan clock
  at the core registers' mean, and ``u_regs`` takes the divided clock's tree
  about 150 ps later. The flow's single SDC timed those inputs against the
  forwarded clock only, so the hold repair never saw the case.
- Pass-through inputs: hold fell from the repair's +16 ps margin to
  -25.8 ps (final-top-2) and -14.6 ps (final-top-3) at FF.
- Slew: the worst pins are the inputs of long-wire buffers on the far side
  of a slice row, 140 to 170 um from the buffer before them, where no cell
  can stand; ``wire33379/A`` is the 170 um wire above.
- Routing: 120 of back-top-route-7's 163 markers lie in one 10 um square
  (x 510 to 520 um, y 170 to 180 um), where the home-agent port's buses turn
  from its fence into the spine: 274 cells with 1,313 pins at 30% of the
  square's area, 70 of them the port's long-wire buffers and 40 hold
  buffers. Pin padding for the top's cells stopped the legalizer with a
  crash in its region code on the tree database, so the square stays as it
  is for now.

4. Changes for the next build (1dc6163)
=======================================

- The flow SDC adds the shift case of the AXI4-Lite inputs as a min-only
  input delay from the core clock's mean, and 30 ps more hold margin on
  ``pt_in_data``.
- The core hold pass first repairs setup with the signal wires derated to
  45 ohm and 0.21 fF per um, then returns to the kit's figures for the hold
  repair. After hold, each load of a hold buffer whose setup slack on the
  derated wires is under 15 ps moves up the chain of hold buffers as far as
  its hold slack, less the delay it skips, stays over the 16 ps margin; each
  move is timed again and undone if its hold misses.
- The detailed route gets four more passes (13 in all).
- Each level's stages now depend on its own constraint files only.

On the tree of back-top-cts-9 the core pass so changed read setup TNS at SS
of -166.3 ps before hold against -450.9 ps, and -644.0 ps after hold
against -1,307.8 ps; the repair on the derated wires took them from -360.1
to -249.9 ps (TNS -54.93 to -15.29 ns) with 822 slew buffers, 711 timing
buffers and 2,528 resizes; of 399 hold-buffer loads under 15 ps, 48 moved
up and 17 hold buffers left without a load went out (scratch-top-hold-3).
These figures are estimates before routing.

5. The build so far
===================

The slice ran again from its ECO stage with the plan that pads every input
of a tree with a leaf swap (682ffa1; back-eco-15, final-slice-9). Its
sign-off run (signoff-slice-12) passed every check, setup at +0.638 ps at
SS and hold at +4.758 ps at FF among them, and ended in SIGNOFF FAIL on the
pending row ``roc_*:slack`` alone, under which nothing failed any more. The
row is now ``roc_top:slack``. Run again, the slice's sign-off ends in
SIGNOFF PASS with 27 checks passing (signoff-slice-13; its verdict lines are
in ``runs/signoff-slice-13-summary.txt``).

The top was placed again (flow-top-38, the same -5.62 ps as flow-top-37),
its tree built on the views of final-slice-9 and its hold repaired with the
new core pass (back-top-cts-10): 6,938 hold buffers, 48 loads moved up past
them, SS setup -164.4 ps after legalization on the kit's wires (TNS
-1.045 ns) and FF hold +13.5 ps; the divided pass took the AXI4-Lite shift
case from -111.9 to +16.5 ps with 407 buffers. Global routing ended with no
overflow (back-top-gr-12), but the stage then stopped in its second reading
of the flow SDC, whose new delay with a reference pin on the AXI4-Lite
inputs the forwarded clock's budget cannot replace. 4c7fb7d moves that
delay into the hold script, after its one reading. The divided pass so
changed gave the same figures on the core pass database
(scratch-top-hold-4), so the tree database stands for 4c7fb7d: its stages
from synthesis to the tree were dated anew by hand rather than run again,
since their inputs differ only by the moved line.

The top's global route, run again on 4c7fb7d, ended with no overflow and
setup -73.0 ps at SS, TNS -0.805 ns, SS hold +6.9 ps on its own parasitics
(back-top-gr-13), against -75.4 ps, -0.92 ns and +13.9 ps at
back-top-gr-11. Its detailed route (about 100 minutes), the stages after
it and the top's sign-off did not fit in the working session, so this
build has no routed top yet, and the figures of sections 1 to 3
(final-top-3) stay the top's latest. Whether the derated repair holds is
for the routed parasitics to show: on final-top-3 the global route's
estimate was 50 ps short of the routed figure.
