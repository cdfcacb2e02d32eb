.. ==========================================================================
.. 2026-12-25-top-rail-stacks.rst : top strap offset and rail stacks
.. ==========================================================================

==========================================
Top strap offset and one-cut rail stacks
==========================================

Each M7 strap of the top drops to the M1 and M2 rails through a stack of
vias at every rail it crosses. With two cuts across the strap, the stack's
pads on M3 to M6 were 0.394 um wide, and they closed those layers' tracks
under the strap at every rail. The router's markers gathered at two such
columns: at an offset of 2.0 um at the strap 2.2 um from the west edge by
the link pins and at the one inside the home-agent port's fence
(back-top-route-9), and at 4.7 um at the strap where the home-agent port's
buses turn into the spine (back-top-route-10, back-top-eco-4). The move to
4.7 um left the first VDD strap 10.2 um from the west edge, and sign-off
read a static drop of 2.279% on VDD there against its 1.8% (signoff-top-10).

1. Taking stacks out
====================

A route of the tree database of back-top-cts-19 with the stacks of the east
strap taken out for y 150 to 182 um kept 3 markers, none there
(scratch-top-stacks-1). Taking stacks out, however, leaves the rows of the
window to the straps on either side, and beside a slice the rows of the
fence have a strap on one side only. The static drop of the placed top was
solved with the flow's grid for each case, outside the flow, with every
cell's power in proportion to its area (12 mW for the top's cells and
22.6 mW per slice) and bumps at a 50 um pitch (scratch-top-ir-1 for the
offsets, scratch-top-ir-2 for the windows, scratch-top-ir-3 for one cut).
The east windows are x 507.9 to 515 um at 4.7 um and x 507 to 512 um at
2.0 um, for y 150 to 182 um, and the west window x 1.5 to 3.5 um for
y 115 to 215 um. The figures compare grids with each other
and are not sign-off figures. The fence columns give the worst drop of the
top's cells east of x 500 um.

=================================== ========= ========== ========= ==========
Grid                                VDD west  VDD fence  VSS west  VSS fence
=================================== ========= ========== ========= ==========
offset 4.7 um, two cuts             11.94 mV  12.55 mV   17.43 mV  7.58 mV
offset 4.7 um, east stacks out      11.94 mV  12.55 mV   17.43 mV  16.80 mV
offset 3.2 um, two cuts             9.15 mV   10.65 mV   16.12 mV  7.41 mV
offset 2.0 um, two cuts             8.38 mV   9.37 mV    15.35 mV  8.14 mV
offset 2.0 um, east stacks out      8.38 mV   9.37 mV    15.35 mV  14.05 mV
offset 2.0 um, east and west out    8.38 mV   9.37 mV    18.60 mV  14.05 mV
offset 2.0 um, one cut              8.86 mV   10.23 mV   15.79 mV  7.72 mV
=================================== ========= ========== ========= ==========

Taking the stacks out of the east window doubles the VSS drop of the fence
rows beside ``u_slice7`` (x 508 um, y 180 um), and out of the west window
it raises the west edge's VSS drop by a fifth. Neither was put into the
flow.

2. One cut per stack
====================

With one cut per level (``-max_columns 1`` on the M2 to M7 connection) the
M6 pad is 0.054 x 0.054 um and the M4 pad 0.084 x 0.024 um, so nearly all
tracks under a strap stay open, while the drop of the top's own cells rises
by 4% to 9% against two cuts at the same offset. The slices' connections
from their M6 pins to the M7 straps are not changed. The grid now has its
M7 straps at 2.0 um again, where sign-off read 1.695% on VDD (at
``u_slice4``, final-top-5), and one-cut stacks.

3. The top of the current RTL
=============================

The top was built by the committed flow from its floorplan with this grid
and with the views of final-slice-15, the slice of the presence-queue
repair (flow-top-44 to final-top-8). Its global route needed three rounds
of extra iterations, after which the router took the non-default rule off
three clock trunk nets, and ended with no overflow.

=========================================== ================ ================
Figure                                      final-top-7      final-top-8
=========================================== ================ ================
Straps, stacks                              4.7 um, two cuts 2.0 um, one cut
Global route: overflow, setup at SS         2, -34.8 ps      0, -12.1 ps
Markers after the first route               38               3
Setup at SS after the first route           -132.6 ps        -34.8 ps
ECO stage's plan, setup at SS               -89.3 ps         -6.0 ps
Markers after the ECO stage's route         48               0
Setup at SS, sign-off                       -118.5 ps        -114.4 ps
FF hold, sign-off                           -7.5 ps, 4       -6.2 ps, 3
VDD and VSS static drop, sign-off           2.279%, passes   1.794%, 1.561%
DRC, LVS, routing                           fail, open, open pass
clk port registers from their mean          56.5 ps, 65      53.6 ps, 39
Pins over 320 ps of slew at SS              53               83
Verdict (signoff-top-10, signoff-top-11)    FAIL, 21 pass    OPEN, 25 pass
=========================================== ================ ================

The three markers of the first route are M6 shorts against the abstract's
obstructions at the east edges of ``u_slice3`` and ``u_slice7``, none at a
strap's stacks, and the ECO stage's route left none. The VDD drop passes
with 0.006% of margin, at a wire buffer 1.1 um from the west edge.

The ECO stage's plan took setup from -34.8 ps to -6.0 ps on global-route
parasitics, but the stage routes the whole top again, and its route read
-114.4 ps: the worst path runs from ``u_slice4/hasrsp_valid`` through a
chain of wire buffers to the home-agent port's outbound gate
``u_ha_port/_4233_``, and one buffer of it drives 43.1 fF for 161 ps. The
same happened on final-top-7 (-132.6 ps routed, -89.3 ps planned,
-118.5 ps routed again). The setup swaps ahead of leakage recovery moved
152 cells of the top one flavour faster without changing its worst path,
whose buffers are SLVT already.
