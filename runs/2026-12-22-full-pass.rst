.. ==========================================================================
.. 2026-12-22-full-pass.rst : make signoff from an empty build folder
.. ==========================================================================

=================================================
Both levels from an empty build folder (part one)
=================================================

The build machine was replaced again and its build folder was empty, so the
whole design was built from committed files with ``make signoff``. This
record gives what that run reached in one working session and what it did
not. Figures come from the runs named with them (rows of ``runs/runs.csv``,
and of ``runs/signoff.csv`` for the sign-off figures). Timing before
sign-off is the flow's own, at SS with 5% OCV.

1. The run
==========

``make -k -j4 THREADS=10 signoff`` started at d7bcf63 on an empty build
folder. That commit first made the target fit for ``make -j``: the top's
sign-off waits for the slice's run to end rather than to pass, and every
check that reads a finished level names that level's results as its
inputs, so that no check runs before the flow.

The new machine has 15 cores at 2.0 GHz and takes 2.2 to 3 times as long
as the one before for the same stage on as many threads:

=============================== ================== ===================
Stage                           before             this machine
=============================== ================== ===================
slice tree                      214 s, 6 threads   451 s, 10 threads
slice global route              193 s, 6 threads   578 s, 10 threads
slice detailed route            2,680 s, 6         4,931 s, 10
top global placement            156 s, 8 threads   553 s, 10 threads
=============================== ================== ===================

The slice's tree and global route ran beside the top's placement stages;
its detailed route ran alone.
Since the detailed routes set the length of the run, the run was stopped
once the slice's route was saved and started again from the ECO stage as
``make -k -j2 THREADS=14 signoff`` at f132791, which also makes the
sign-off runs write their figures to ``runs/signoff.csv``. Nothing that a
stage reads changed between the two commits. The slice's route gave the
same pass counts on ten threads as on six before (7593 1081 589 12 0), so
the stages repeat across these thread counts too.

2. Slice
========

Every stage repeated the figures of the build before it up to the detailed
route: placement as flow-slice-10, the tree as back-cts-17 (mean latency
389.3 ps at SS) and global route as back-gr-11 (setup -56.8 ps, no
overflow). The detailed route took 4,931 s to 0 violations and read
-53.2 ps at SS after extraction (back-route-12).

The ECO stage planned on the routed timing with the target of 15 ps: 33
hold buffers out, 8 fine gates behind clock buffers and 45 cells sized,
+2.6 ps planned at ``busy``. The slice routed again in full in 3,705 s on
fourteen threads to 0 violations (back-eco-13) and read -0.3 ps at SS.
Leakage recovery cut leakage at SS from 0.624 to 0.204 mW (SLVT cells
6,310 to 911) and left setup at -0.4 ps (final-slice-7).

Sign-off (signoff-slice-9, 14 minutes on fourteen jobs):

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 147 s
         fail setup/func/SS: -0.000359 ns (at least 0), cpl1_valid[0] to busy$_SDFF_PN1_/D;
              1 of 9509 endpoints miss, by 0.000359 ns in all
   SIGNOFF OPEN roc_slice (not signed off): 26 passed; open: slack; not applicable:
         frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passes, among them DRC, LVS, IR (0.421%), electrical,
parasitics, equivalence, gate simulation and clocks; hold at FF is +1.5 ps
and the slice draws 22.434 mW at full load.

The one path left, read on the recovered database with its SPEF:

.. code-block:: text

   cpl1_valid[0] (in)          external delay 700 ps after the reference register's clock
   input1720/Y  BUFx6f  SL      20.7 ps
   _220_/Y      OR4x1   SL      37.8 ps
   _221_/Y      OR5x1   SL      40.8 ps
   place905/Y   BUFx6f  SL      23.2 ps
   _222_/Y      OR4x1   SL      40.3 ps
   _223_/Y      OR5x2   SL      43.9 ps
   busy$_SDFF_PN1_/D  SDFHx1 L  setup 22.4 ps                    slack -0.36 ps

Every cell on it is SLVT already, so a threshold-voltage swap on the routed
database, which needs no new route, has nothing left to give; a scratch
session that swapped every cell on paths under 1 ps found no candidate.
The repair before the route had reached +2.6 ps there and no more, and the
route took 2.9 ps. What is left needs a different structure of the
``busy`` OR tree or a sizing change with a new route of those nets.

3. Top
======

The top's placement used the slice abstract whose obstructions cover the
whole outline (015f24d): -5.6 ps at SS after the repair that follows
legalization (flow-top-36, against -8.7 ps before). With the views of
final-slice-7, the tree put the registers 834.3 to 995.5 ps into the tree
at SS with a mean of 883.1 ps, 40 ps earlier than back-top-cts-7, and the
hold passes left +25.9 ps at SS and +15.7 ps at FF (back-top-cts-8).
Global route: no overflow, 1.333 m of wire, setup -182.4 ps at SS (TNS
-8.74 ns) and hold -10.9 ps at SS on global-route parasitics
(back-top-gr-10). The detailed route started from it on fourteen threads.

The detailed route took 5,483 s on fourteen threads (18.8 GB) through nine
passes: 13375 3573 3336 395 ... 69 47 46 markers (back-top-route-6; the
route before the abstract was corrected went 13507 3717 3109 497 152 87 61
60 60, back-top-route-5). None of the 46 lies at a slice edge, where 35 M6
shorts stood at back-top-route-5:

=================================================== ======= ==========================================
Where                                               Markers Kinds
=================================================== ======= ==========================================
die's east edge, x 510.1 to 512.5, y 170.8 to       37      16 shorts, 12 end-of-line keep-out, 3
174.4 um (the home-agent port stands in the middle          metal spacing, 3 end-of-line spacing,
of the east edge)                                           2 cut spacing, 1 cut short
die's west edge, x 2.3 to 2.6 um                    6       3 shorts, 3 metal spacing
elsewhere (126.7, 314.0), (164.3, 166.9),           3       1 short, 2 metal spacing
(510.0, 210.0) um
=================================================== ======= ==========================================

Extraction with both corners loaded read setup -167.9 ps at SS (TNS
-20.15 ns) and hold -371.8 ps at SS and -423.8 ps at FF. As at
back-top-route-5, the hold figures of this session mix the divided AXI
clock's latency between the corners; sign-off times each corner in a
session of its own. The ECO stage, whose hold repair the top leaves off,
passed the database on in 62 s. Leakage recovery cut leakage at SS from
0.654 to 0.411 mW (SLVT cells 3,406 to 1,229) and the finish stage read
setup -177.9 ps at SS with registers 889.4 to 1,039.2 ps into the tree
(mean 940.3 ps); GDS followed (final-top-2). The picture in the README,
``runs/images/roc_top_routed.png``, is this database, drawn by
``flow/images.tcl``.

4. Own checks
=============

The checks that need no routed level ran at the start of the run and pass:
the four-state reset check, SRAM enables, the second BIST run and the
one-cycle core reset. On final-slice-7:

=========================== ======================================================== =============
Check                       Result                                                   Run
=========================== ======================================================== =============
scan-shift-slice            1 of 1 chains shifts the pattern through (4,423 flops)   checks-scan-7
check-slice-pin-access      every signal pin of the eight slices has an access point checks-pinaccess-2
power-ratios-slice          idle 9.5% and quarter 38.4% of 3.256 mW (pass)           checks-power-17
ir-maps-slice               VDD 0.861% (limit 0.75%) at the pending register file's  checks-ir-9
                            terminal, VSS 0.637%, worst cell 0.539% (fail)
=========================== ======================================================== =============

The slice's own IR map reads the same as on final-slice-6 (checks-ir-8),
while sign-off's IR check passes at 0.421%: the own map loads the SRAMs with
the specification's power scaled by the measured enable duty at 1.25 times
full load, and feeds the slice at the top's strap crossings only.

5. What this run did not reach
==============================

The top reached GDS, and on it the quick checks ran in a make run of their
own beside the main one (``make clock-gating slvt-share utilization``): clock gating 97.1%
of 39,651 flops (checks-clock-gating-4), SLVT 3.1% with no SLVT flop or
clock cell (checks-slvt-5, against 43 SLVT clock buffers at checks-slvt-4)
and channels of 12.000 um (checks-utilization-5); all pass.

When the working session ended, the make run was stopped with the top's
sign-off run (signoff-top-2) and ``scan-shift-top`` unfinished. Not run or
not finished on this pass:

- ``signoff run signoff/roc_top.toml``, so every top row of
  ``signoff/pending`` still quotes signoff-top-1, on a top lost with an
  earlier machine;
- the top's scan shift, power and IR maps, and flat timing.

The run therefore does not complete ``make signoff`` at both levels. Every
stage up to the top's GDS is saved in the build folder; ``make -k -j2
THREADS=14 signoff`` goes on from there.
