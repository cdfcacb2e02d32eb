.. ==========================================================================
.. 2026-12-24-top-trunk-rule.rst : top clock trunk rule and routed ECO
.. ==========================================================================

=========================================
Top clock trunk rule and the routed ECO
=========================================

Figures come from the runs named with them (rows of ``runs/runs.csv``).
The routed top final-top-4 kept 261 router markers and 344 DRC markers,
most of them on the clock trunk's wires, and its handshake-gate registers
stood 108.0 ps after the AXI4-Lite registers' mean (signoff-top-5).

1. Trunk rule
=============

The clock plan gave the trunk's nets a rule of twice the width and spacing
from M4 up (0.048 um on M4 and M5, 0.064 um on M6 and M7). The tech LEF's
width tables allow only the minimum width or five times it on these
layers, which take rectangles only, and the kit's deck forbids a width of
an even multiple of the minimum. The router left 219 'Rect Only' markers
where those wires met vias and turned, and the deck read 104 bends and
240 width markers. The rule now keeps twice the spacing at the minimum
widths.

================================ ================== ==================
Detailed route of the top        back-top-route-8   back-top-route-9
================================ ================== ==================
Markers after the first pass     20,313             18,370
Markers after pass 6             513                62
Markers left after 13 passes     261                36
Markers at the clock trunk       219                0
Run time on 11 or 12 threads     4,003 s            3,501 s
================================ ================== ==================

The 36 markers left are 27 shorts and 9 spacing markers, on M3 against the
rails at the die's west edge (x 2.3 to 2.6 um) and in the home-agent port's
fence at the east edge (x 509.8 to 510.2 um), 4 on M6 at the east edges of
``u_slice3`` and ``u_slice7`` and 3 in the spine.

2. Handshake gate
=================

The clock plan moved only the divider gate's clock up the tree, so the
handshake gate stayed on the core tree and its five registers stood
108.0 ps after the AXI4-Lite mean (limit 100 ps). Its clock pin now joins
the divider gate's net, and buffers below it bring its registers to the
mean. At the tree stage 4 buffers put them at 538.8 ps against 532.3 ps
(back-top-cts-18).

3. Setup plan on the routed top
===============================

The ECO stage's setup plan, which closed the slice, was switched on for
the top. Three faults of the plan showed on the first trial and were
mended:

- A clock buffer ahead of a gate stopped the plan, because the top holds
  its clock nets (ODB-0372). The hold is now lifted for the change and put
  back, and the new buffer and net are held.
- The plan looked gates up by the timing graph's names, whose generate
  brackets the database keeps escaped, so every gate under a generate block
  was passed over without a message. It found 4 gate buffers for the top
  and left -88.3 ps (scratch-top-eco-plan-1).
- A gate whose registers are on ``axil_clk`` stopped the plan, since the
  distance from the mean was taken against ``clk`` alone.

With these mended the plan put 18 clock buffers ahead of gates, took
3 hold buffers out and sized 102 cells, for a planned -45.1 ps at SS and
TNS -0.187 ns, against -88.3 ps and -1.737 ns routed (scratch-top-eco-plan-2).
The worst endpoint left is the landing gate of ``u_slice5``'s
``hasrsp_valid``, whose wire crosses the die from the slice's pins to the
home-agent port, and its gate already has the two buffers the plan allows.

The route that followed the plan read -205.2 ps at SS (back-top-eco-1).
Its global route had been run without the first route's layer
adjustments, and a wire from ``u_slice6``'s ``cmd_credit[0]`` ran about
300 um with 52.9 fF and 304 ps of delay. The ECO stage now applies the
same adjustments, but that route has not been run, so the top's setup
repair stays off and its final database is made from back-top-route-9
without the plan.

On the slice the mended plan is larger (25 gates with clock buffers and
357 hold pads, against 14 and 127) and leaves the same two endpoints
(scratch-slice-eco-plan-1). final-slice-13 was made with the plan before
the change, so the next build of the slice from its ECO stage differs from
the signed-off slice.

4. Not done
===========

The route after the plan with the layer adjustments, the 191 long-wire
slew pins (``runs/2026-12-24-top-slew.rst``) and the 36 markers at the die
edges remain. The flow's own timing of the routed top loads both corners
and reads FF hold far below sign-off's, and was not used for hold.
