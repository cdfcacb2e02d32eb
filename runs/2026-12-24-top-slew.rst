.. ==========================================================================
.. 2026-12-24-top-slew.rst : long-wire slew on the routed top
.. ==========================================================================

================================
Long-wire slew on the routed top
================================

Figures come from the runs named with them (rows of ``runs/runs.csv``).
The routed top final-top-4 has 191 pins over the 320 ps slew limit at SS,
worst ``u_regs/wire23322/A`` at 709 ps (signoff-top-5). The analysis below
was made on copies of that database and its SPEF (scratch-top-slew-1), and
the prototype fix on a copy of it with global-route parasitics only
(scratch-top-slew-2). Nothing here was routed in detail.

1. Cause
========

In 183 of the 191 cases driver and load share an x and the straight line
between them crosses one slice for 139 to 140 um. The long-wire buffers
stand in the spine (y 166 to 170 um) or the south edge channel, and their
loads in the north edge channel or the spine. The 100 pass-through pins
over the limit (``stage1_data`` D pins) are the same case, since the input
bits' buffers stand by the pins on the south edge and the first-stage
registers in the spine, 144 to 148 um north.

Nothing along such a run can carry a buffer, and the wire cannot go
straight:

- The floorplan keeps the three inner column channels free of rows, so the
  only sites are at the two ends of each run.
- The slice abstract covers M1 to M6 over the whole outline, so only M7
  crosses a slice. The global router counts about 6 of 9 M7 tracks per
  gcell over a slice as used even where no top wire runs (a test die with
  one slice and no other net read the same), and sends the nets down a
  column channel, mostly on M3 at about three times M7's resistance.
- Across the 191 nets 176 um of wire lies on M7 and 26,757 um on M3. The
  routed nets are 1.0 to 1.9 times their Manhattan length.

The repairs before routing assume a straight wire. The table lists the
slew of the same 191 pins under each estimate.

=================================== ================ =================
Parasitics                          Slew at SS       Pins over 320 ps
=================================== ================ =================
Placement                           131 to 198 ps    0
Derated wires (45 ohm, 0.21 fF/um)  236 to 301 ps    0
Global route guides                 up to 615 ps     80
Routed SPEF (final-top-4)           320 to 709 ps    191
=================================== ================ =================

2. Prototype
============

Rows were made in the three column channels after global routing, and one
BUFx12f was placed at the middle of the longest vertical guide of each net
whose load read over 200 ps, at a free site a median 0.7 um from the
midpoint. The 190 changed nets were routed again globally. One pin, a
home-agent landing register, has no run inside a channel and was left.

=============================== ========= ========= =================
Pins of scratch-top-slew-2      Worst     Median    Over 320 ps
=============================== ========= ========= =================
Routed, before                  709 ps    373 ps    191
Former loads, global route      319 ps    81 ps     0
New buffers' inputs             171 ps    87 ps     0
=============================== ========= ========= =================

Routed slew ran a median 1.66 times the global-route figure before the
change, so a few pins near 319 ps may still exceed the limit once routed in
detail. ``insert_buffer`` stopped in the legalizer once the new rows
existed, so the prototype created the buffers in the database directly.

3. Not done
===========

The prototype is not part of the flow. Detailed routing of the changed
nets, routed slew, setup and hold after it, taps in the new rows and their
DRC and LVS were not run. Moving the pass-through registers and laying
these nets on M7 were not tried.
