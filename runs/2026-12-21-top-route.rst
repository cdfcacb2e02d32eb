.. ==========================================================================
.. 2026-12-21-top-route.rst : the top's first routed database
.. ==========================================================================

==========================================
Top: first detailed route
==========================================

1. Input
========

The top was placed again on the slice's abstract with ``clk``'s ECO shapes
(flow-top-31: func and bist -6.2 ps, shift +961.9 ps, hold +18.6 ps at SS),
its tree built on the rebuilt slice's views (back-top-cts-2) and routed
globally (back-top-gr-2). The same scripts on the old abstract had given
-39.6 ps after placement and 2,528 gcells of overflow after global routing
(flow-top-30, back-top-gr-1); on the new one global routing ends with 20
gcells of overflow and 1.36 m of wire against 1.61 m.

2. Setup after global routing
=============================

Setup after global routing misses by 501.1 ps at SS (TNS -34.3 ns). The
worst paths start at the link inputs and run through the hold buffers that
the fast-corner session put on them after the tree:

.. code-block:: text

   Startpoint: lnk_req0_data[57] (input port clocked by clk)
   Endpoint: u_router/g_port[0].g_entry[0].command_word_target[6]$_DFF_P_
     886.5 1286.5 v input external delay   (400 ps from the register mean)
     ... 16 hold buffers (hold36341 ... hold31880), about 600 ps at SS ...
   -501.1   slack (VIOLATED)

The cause was read on the tree's database before hold repair, at FF with
placement parasitics (a scratch session). The input's budget counts from the
register nearest the mean clock arrival, ``u_router/cmd_row_data[14]`` at
659.4 ps, while the capturing register ``g_entry[0].word[57]`` is clocked at
931.0 ps, behind its entry gate's subtree with two slow stages (75.5 ps and
153.8 ps). With the budget's minimum of 0, hold misses by 253.1 ps before
repair:

.. code-block:: text

   659.4   u_router/cmd_row_data[14]$_DFF_P_/CLK   (reference of the budget)
   694.2   data arrival time
   931.0   u_router/g_port[0].g_entry[0].word[57]$_DFF_P_/CLK
   947.3   data required time
   -253.1  slack (VIOLATED)

So the top's register spread (775.9 to 1013.8 ps at SS after the tree) is
what the FF hold buffers pay for, and the FF-only session cannot see what
they cost at SS. The router sits in a fence 20.6 um wide along the whole
west edge, and each entry gate's registers spread along it: on the tree's
database, ``g_port[0].g_entry[0]``'s gate at y = 229.8 um clocks 123
registers from y = 130.4 to 329.1 um, ``g_entry[1]``'s from 133.4 to 328.9
um, and ``g_row[0]``'s command row gate 61 registers from 89.4 to 329.1 um,
all within x = 0.5 to 23.2 um. A fence of that shape cannot give gated
subtrees a short spread. A scratch run with the west ports in a 200 um
window at mid-height and the router's fence cut to that window
(scratch-top-cts-4) did not help: the registers spread from 854.7 to
1,076.1 ps at SS (221 ps against 238 ps), and the fast-corner session ran
out of its buffer bound at -135.1 ps with 8,121 buffers. So the fence's
height is not the main cause of the spread; the tree's balancing of the
88 gated subtrees against each other is what is left to read.

3. Detailed route
=================

The detailed route of back-top-gr-2 on nine threads (run back-top-route-2)
got through pin access, with DRT-6000 warnings for each slice's two-shape
``clk``, and then did not converge:

.. code-block:: text

   iteration 0   27,265 violations   55 min
   iteration 1   13,658 violations   62 min
   iteration 2   14,005 violations   15 min

   Viol/Layer     M2     V2     M3     V3     M4     V4     M5     M6   (iteration 2)
   Short        1343    117   1299     29    726     26    259     92
   eolKeepOut   1578      0   1609      0   2012      0    676    135
   Metal Spc.    267      0    917      0    172      0    180     54
   EOL           376      0    493      0    317      0    132     30
   CutSpcTbl       0      0      0    539      0    381      0      0

Read by place from the router's report of iteration 2 (``route_drc.rpt-2``),
the violations are not spread over the die:

========================================== ==========
Where                                      violations
========================================== ==========
north-west corner (x < 40 um, y >= 300 um)      7,856
east channel (x >= 480 um)                      2,325
west end of the spine (x < 40, y 140-180)       1,803
rest of the west channel (x < 40 um)            1,085
elsewhere                                         936
========================================== ==========

In the north-west corner, 733 of the gather's 1,648 cells and 548 of the
router's sit within x < 20 um and y > 310 um, and cell area fills 76 to 91%
of the 10 x 10 um squares there (``global_route.odb``), against a placement
target of 45%. Global routing saw no overflow there, since it counts tracks,
not the pins of a corner packed that tight. In the scratch placement of
scratch-top-cts-4 (west ports at mid-height) the corner was empty, but the
west end of the spine reached 95% in one square, and the west fence's cells
kept to its outer 10 um. So the next change belongs to the placement of the
west fence (its local density), judged by that square count before any
detailed route.

The run was stopped at 30% of pass 3 (12,599 violations), as not
converging.

4. Cause of the packed corner
=============================

The cells were packed there before any timing repair: on the database after
global placement and the fences (``global_place.odb``) the square at x = 10
to 20 um, y = 320 to 330 um already held 109.9 um2 of cells. The fences are
applied after global placement by ``apply_regions`` (flow/common.tcl), which
deals a tall fence's members to its rows in order of height. It filled each
row up to the mean share and then moved on, so each row ended up to one
cell short of the mean, and the last row took the sum of those shortfalls:
its cells were set past the fence's east side and clamped to its corner.
For the router and gather (4,459 cells over 1,218 rows of the west fence)
that is the north-west corner; for the home-agent port (2,891 cells over 740
rows of the east fence) it is the fence's north end, in the east channel,
where the next most violations lay.

Each member now goes to the row that its place in the running sum of widths
falls in, so no row takes more than its share and one cell. The stage
prints each tall fence's widest row. A scratch placement of the top with the
change (scratch-top-place-1):

.. code-block:: text

   Region link_west          widest row 3.726 um of 20.168 um
   Region agent_east         widest row 4.428 um of 20.132 um

   densest 10 x 10 um squares   before (flow-top-31)   after
                                 91.6 um2 (x 10-20, y 320-330)   42.6 um2
   squares over 60 um2           1                      0

The top was then placed, its tree built and routed again with the change
(section 5).

5. The top again, with the fix
==============================

========================== ============================ ============================
                           before (flow-top-31 and on)  with the fix (flow-top-32 and on)
========================== ============================ ============================
after placement, SS        -6.2 ps                      +1.0 ps
densest 10 x 10 um square  91.6 um2                     42.6 um2
registers after the tree   775.9 to 1,013.8 ps          747.4 to 985.9 ps
FF hold after its session  +15.2 ps, 7,029 buffers      -144.9 ps, 8,085 buffers (bound)
global route overflow      20 gcells                    0
setup after global route   -501.1 ps                    -418.8 ps
route, first pass          27,265, 55 min, 9 threads    28,464, 43 min, 12 threads
detailed route             stalled at 14,005            stopped at 26,840, pass 2
========================== ============================ ============================

The fast-corner hold session now stops at its buffer bound (25% of the
cells) with hold still short by 144.9 ps, so the register spread, not the
placement, is what the top's timing waits on.

The detailed route's first pass on the fixed placement ended with as many
violations as on the old one (28,464 against 27,265), with shorts and
end-of-line keep-outs on M2 to M4 again the most. So the packed corner was
not what made the first pass heavy, and whether the route now converges
was not seen: its second pass read 26,840 at 10%, against 25,057 at the
same point of back-top-route-2, and it was stopped there (back-top-route-3). Read on the tree's database
of back-top-cts-3 at SS with placement parasitics (a scratch session; these
arrivals include the wire estimate, so they sit above the stage's own
figures), the registers' clock arrivals are:

.. code-block:: text

   u_ha_port      1277 registers  866.9 to 1122.0 ps, mean 903.4 ps
   u_router        958            910.2 to 1051.2 ps, mean 954.3 ps
   u_passthrough  1154            924.3 to 1001.3 ps, mean 965.7 ps
   u_gather        348            918.8 to 1070.6 ps, mean 952.2 ps
   u_regs          216            960.4 to 1026.8 ps, mean 972.6 ps
   u_snoop_merge   121            901.7 to  947.0 ps, mean 914.7 ps

   per 25 ps:  850: 90  875: 464  900: 880  925: 1019  950: 1197
               975: 400  1000: 42  1025: 71  1050: 20  1100: 5

   latest:  u_ha_port/snp_entry_valid[0..3] and ha_active  1116 to 1122 ps
            u_gather pointer and slice ready registers      1056 to 1071 ps

Most registers lie within 125 ps (875 to 1,000 ps), and about a hundred
stand 50 to 250 ps later; the ha_port's are both the earliest and the
latest. The units' own means differ by 70 ps. Both the tail and the spread
between units are for the next tree.

6. Not checked
==============

The hold reading of section 2 is one path, read in a scratch session with
placement parasitics, not a sign-off figure. The density figures of section
3 are cell area over 10 x 10 um squares, read in a scratch session; no
detailed route was run on a changed placement.
