.. ==========================================================================
.. 2026-12-20-top-fences.rst : fences of the top's own logic
.. ==========================================================================

=======================
Fences of the top logic
=======================

The top keeps its own logic in five fences: the router, gather and snoop
merge in the west channel, the home-agent port in the east channel, the
registers and divider at the west end of the north channel, and the two
pass-through stages in the south and north halves of the central channel.
The runs were made with the flow from commit 0bd6868 to 1c5068d, four
threads (runs flow-top-0 and flow-top-1 of the runs table).

1. Cause and fix
================

The table below shows what each step did before and after the fixes.

================================= ============================ ==============================
Step                              Before                       After
================================= ============================ ==============================
Global placement with fences      GPL-0304 at the first step   completes, fences added after
Detailed placement of the top     DPL-0036 on 1,848 cells,     legal, 24,966 cells
                                  then on 58
Floorplan check of the placed top not reached                  pass
================================= ============================ ==============================


The first top floorplans stopped in global placement as soon as any fence
was defined, each fence alone as well:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1560.800 um^2
   [INFO GPL-0017] Fixed instances area:       124582.251 um^2
   [INFO GPL-0019] Utilization:                    -0.123 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts the area of all eight slices against the free area of each
fence, so every fence has negative free area. The fences are now made after
global placement. Their members are spread evenly over the fence in the
order of their global placement along its long side, and detailed placement
legalizes them inside. Detailed placement then failed on 1,848 and later 58
repair buffers (``DPL-0036``), which global placement or repair had put
inside a fence or over a slice. Cells that lie inside a fence now join it
before each legalization, and the top allows a displacement of 100 um, so a
buffer over a slice reaches a channel. After that the top legalized, and the
floorplan check passed on the placed top (fence members inside their
fences, slice orientation, pin edges, both chains of 1,687 flops).

2. Congestion
=============

Global routing of the placed top (M2 to M7, adjustment 0.25, five extra
iterations, 11 minutes) ended with heavy overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1036918        715505           69.00%             9 /  2 / 142135
   M3             1215707        964363           79.33%             2 / 11 / 327108
   M4             1002523        536353           53.50%             7 /  1 / 35582
   M5              914211        406675           44.48%             2 /  8 / 36169
   M6              681622        298839           43.84%             7 /  1 / 7440
   M7              611401        186789           30.55%             1 /  5 / 5533
   Total          5462382       3108524           56.91%            28 / 28 / 553967
   [WARNING GRT-0115] Global routing finished with congestion.

The congestion report places the overflow in gcells over the slices, with
``capacity:0 usage:1``, on nets such as ``cmd_valid[15]`` and
``u_snoop_merge/net23889``. The slice abstract blocks M1 to M6 over the whole
slice, so the top has no horizontal track there, and every route that
leaves a channel sideways overflows. The channel counts at the cuts stay
below the usable tracks, so the overflow is not the channels' budget alone.
Counted on the placed top, with the fenced cells where they now stand, the
cuts carry the wires below.

=========== ========== ========== ==========
Channel     x = 129.9  x = 253.8  x = 377.7
=========== ========== ========== ==========
South       271        292        282
Spine       64         58         57
North       275        314        272
=========== ========== ========== ==========
 It has not been traced further:
the candidates are the repair buffers that stand over the slices before
legalization, the M3 demand of the fenced channels, whose cells all sit in
11 um wide strips, and the layer adjustment.

The map is the picture ``images/roc_top_congestion.png``, drawn by the flow
after a second and a third global route that gave the same figures. It
shows every slice at full use, since any route there overflows, and the
hottest channel gcells in the vertical channels beside the second and fourth
columns and at the east end of the spine.

3. Not checked
==============

The fences were checked on the legalized top only. The clock tree adds
buffers that join no fence, and its legalization was not part of these runs.
