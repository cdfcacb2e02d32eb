.. ==========================================================================
.. 2026-12-25-top-grid-and-channels.rst : top grid, column channels, ECO
.. ==========================================================================

=================================================================
Top strap offset, column-channel routing and the routed ECO route
=================================================================

Figures come from the runs named with them (rows of ``runs/runs.csv`` and
``runs/signoff.csv``). The starting point is final-top-5 and its sign-off
(signoff-top-8): 36 router markers, 2 LVS shorts, setup -88.3 ps at SS,
FF hold -15.1 ps, clk port registers up to 85.7 ps from their mean and
182 pins over the 320 ps slew limit.

1. Router markers at two columns of via stacks
==============================================

Each M7 strap over the rows drops to the M1 and M2 rails through a stack of
vias at every row. The stack's pads on M3 (0.38 x 0.034 um) and on M4 to
M6 close those layers' tracks under the strap at every other row. Of the 36
markers left on back-top-route-9, 31 were M3 wires against VSS stacks at
two straps: the one at x 2.16 to 2.70 um, 2.2 um from the west edge where
the link pins stand, and the one at x 509.76 to 510.30 um, 2.9 um inside
the home-agent port's fence beside the east edges of ``u_slice3`` and
``u_slice7``. No other strap had a marker. At an offset of 4.7 um instead
of 2.0 um the first strap stands 4.9 um from the west edge, the strap by
the slices' east edges (x 507.0 to 507.5 um) falls in their halo, where no
row and so no stack lies, and the next one stands 4.6 um inside the fence
(the grid of the build below, read back from its database).

2. Column channels
==================

The three inner column channels of each row have no rows, so a wire from
the spine to an edge channel has no buffer along its 140 um, and the
global router laid such wires on M3 (``runs/2026-12-24-top-slew.rst``).
The global routes below start from the tree database of back-top-cts-18
and were judged with global-route parasitics at SS; they ran outside the
flow on one thread each.

=============================== ============= ============= =============
Global route                    scratch-7     scratch-8     scratch-9
=============================== ============= ============= =============
Held back in the channels       none          M3 0.9        M3 and M5 0.9
Overflow                        0             0             0
M3 demand                       448,270       381,040       378,834
M5 demand                       273,211       351,170       269,546
M7 demand                       313,116       304,906       387,523
Pins over 320 ps                87            72            36
Worst slew                      647.0 ps      542.1 ps      461.3 ps
=============================== ============= ============= =============

(scratch-7 is the database of back-top-gr-19 read again; scratch-8 and
scratch-9 are scratch-top-gr-8 and scratch-top-gr-9.) The flow now holds
back 0.9 of M3 and of M5 in those channels, in the route stage and in the
ECO stage's new route alike (``global_route_setup`` in
``flow/common.tcl``, ``global_route_regions`` in the top's settings).

3. Port registers of clk
========================

Sign-off wants every register that takes an input port or drives an
output port within 50 ps of those registers' mean. Their clock arrivals at
SS on final-top-5, read with its SPEF outside the flow
(scratch-top-portregs-1), are listed by unit below.

===================================== ======= ========= =================
Unit                                  Count   Mean      Range
===================================== ======= ========= =================
Pass-through stages                   1,172   437.0 ps  289.2 to 462.0 ps
Home-agent port                       319     438.6 ps  327.6 to 465.2 ps
Router entry groups (four)            496     489.3 to  357.4 to 551.6 ps
                                              505.9 ps
Gather                                117     492.4 ps  460.7 to 524.7 ps
Snoop merge                           73      438.4 ps  358.7 to 458.0 ps
All                                   2,194   454.8 ps  289.2 to 551.6 ps
===================================== ======= ========= =================

The clock plan brings each gate's subtree to the mean of all the top's
registers at the tree stage (515.0 ps at back-top-cts-18). Routed, the
pass-through and the home-agent port, most of the port registers, come in
about 50 ps under the router's entry groups, and the entry groups alone
spread over 194 ps. Of the 269 registers more than 50 ps from the mean,
232 are router entry registers. Moving subtrees by the ECO stage's clock
buffers alone cannot close this, since the late entry groups would have to
come earlier; the clock plan would have to balance the port registers
among themselves on routed wires. Not attempted here.

4. The slice from its ECO stage
===============================

The slice's setup plan has found gates under generate blocks since
cf2f522, so a build from its ECO stage makes a larger plan than the one
that the signed-off final-slice-13 carries. Rebuilt in a build folder of
its own from the route database of final-slice-13, the stage stopped in
its main session (back-eco-24): the plan had sized ``eco_hold8448``, a hold
buffer the plan itself had made, and the main session numbers its buffers
anew. The plan now names such a buffer by its pin and its place in that
pin's chain, and a plan name that the database lacks stops the stage with
that name. Run again (back-eco-25), the stage made the plan's 25 gate
buffers and 357 hold pads and routed the slice in 3,934 s on five threads
with no marker: setup +3.8 ps at SS and hold -4.5 ps at FF in the stage's
own report, and +4.4 ps and +3.4 ps after power recovery (final-slice-14).

5. The top built again
======================

The top was built from its floorplan with both changes on ten threads
(flow-top-43 to final-top-6), with final-slice-13's views up to its first
route and final-slice-14's from its ECO stage on (the two abstracts are the
same file). The first route left 38 markers, all at the VSS strap's stacks
where the home-agent port's buses turn into the spine; a route of the same
tree database with those stacks taken out for y 150 to 182 um left 3, none
there (scratch-top-stacks-1, five threads). The ECO stage's setup plan took
the worst landing gate from -132.6 ps to a planned -89.3 ps, and its new
route left 1 marker.

========================================== ============= ============= =============
Figure                                     final-top-5   final-top-6   final-top-7
========================================== ============= ============= =============
Global route overflow, setup at SS         0, -26.6 ps   2, -34.8 ps   2, -34.8 ps
Markers after the first route              36            38            38
Markers after the ECO stage's route        (none run)    1             48
Setup at SS, sign-off                      -88.3 ps      -115.0 ps     -118.5 ps
Endpoints under 0, in all                  95, 1.733 ns  121, 3.242 ns 120, 3.289 ns
FF hold, sign-off                          -15.1 ps, 5   -3.6 ps, 3    -7.5 ps, 4
Output setup (``pt_out_data``)             -28.6 ps      passes        passes
clk port registers from their mean         85.7 ps, 135  56.2 ps, 71   56.5 ps, 65
Clock-pin slew at TT                       109.1 ps, 9   102.0 ps, 29  102.1 ps, 29
Pins over 320 ps of slew at SS             182, 740 ps   53, 559 ps    53, 560 ps
VDD static drop, sign-off (limit 1.8%)     1.695%        not run       2.279%
LVS shorts                                 2             1             3
========================================== ============= ============= =============

The sign-off figures of final-top-5 are signoff-top-7's (VDD drop signoff-top-8's, at u_slice4), those of
final-top-6 signoff-top-9's, a run stopped in its DRC check, and those of
final-top-7 signoff-top-10's. final-top-6 and final-top-7 share the first
route (back-top-route-10); their ECO routes differ in the router's thread
count (ten and fifteen) and in the two mends below. That run found
two faults of the ECO stage: the detailed route kept the global route's
ceiling layer and laid 755 nets partly on M8, and the plan's 30 clock
buffers on held clock nets had their supply pins on no net, because
global_connect skips a held instance, so the grid check failed and the IR
check stopped. Both are mended in ``flow/eco.tcl``.

With both mended, the ECO stage's route of final-top-7 kept to M2 to M7,
and sign-off's grid check passes. signoff-top-10 ends in SIGNOFF FAIL
with 21 checks passing: IR, DRC (2 of M4.S.2 at (512.02, 171.37) um,
among the router's markers) and levels fail with no pending row, the last
because the slice's own run, signoff-slice-17, lay in the slice's build
folder and not under ``build/signoff``; for the same reason its power
figure (15.5 mW) is the top's own cells alone. Its 48 markers lie at the same strap as
the first route's 38, so that strap's stacks, not the run, set the
markers there; the one marker of back-top-eco-3 was the router's luck.
Sign-off found the VDD drop over its limit by the west edge: the straps'
new offset leaves the first VDD strap 10.2 um from the edge instead of
7.5 um, so that the rails there run further to their stacks.

6. Not done
===========

- The stacks of the VSS strap at the east end of the spine are not taken
  out in the flow; scratch-top-stacks-1 took them out of a copy of the
  tree database by a script outside the flow.
- The west edge's VDD drop is not mended. Straps at the former offset with
  the stacks taken out of the two windows that carried the markers, or a
  VDD strap added by the west edge, were not tried.
- Rows and buffers in the column channels, flat timing, the power ratios
  and the own IR maps were not run on this build.
- The top was not built with final-slice-14's views from its tree on.
