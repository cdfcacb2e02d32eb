.. ==========================================================================
.. 2026-12-22-top-second-route.rst : the top's routed database and the next placement
.. ==========================================================================

==============================================
Top: routed database and the next placement
==============================================

All figures here come from the runs named with them (rows of
``runs/runs.csv``). Timing before sign-off is the flow's own, at SS with
placement or global-route parasitics.

1. Global routing layer adjustments
===================================

The detailed route of back-top-gr-3 had ended its first pass with 28,464
markers, most of them shorts and end-of-line keep-outs on M2 to M4
(back-top-route-3). That global route held back only 0.1 of each layer. The
same tree database was routed globally with other adjustments in scratch
sessions (scratch-top-gr-4); demand is the global router's, in its own
units:

============================================ ======== ========= ============
held back on M2, M3, M4, M5, M6, M7          overflow wire      M2 demand
============================================ ======== ========= ============
0.1, 0.1, 0.1, 0.1, 0.1, 0.05 (as before)    0        1.32 m    452,870
0.3, 0.3, 0.2, 0.15, 0.15, 0.05              152      1.40 m    432,649
0.3, 0.35, 0.15, 0.15, 0.1, 0.05             41       1.38 m    397,740
0.5, 0.4, 0.25, 0.2, 0.2, 0.1                1,537    1.46 m    344,173
0.6, 0.45, 0.2, 0.2, 0.2, 0.1 (the slice's)  4,511    1.52 m    276,048
============================================ ======== ========= ============

The overflow lay on the horizontal layers at the west end of the spine. The
third set is the stage's now (``flow/route.tcl``); on the tree database of
back-top-cts-3 it gave 39 gcells of overflow and -441.4 ps of setup at SS
(back-top-gr-4, against -418.8 ps).

2. Detailed route
=================

The detailed route of back-top-gr-4 on twelve threads (back-top-route-4)
stopped after its ninth pass, as the stage now sets, and wrote its database:

.. code-block:: text

   pass      0       1      2      3      4      5      6      7      8
   markers   19,986  7,854  8,090  5,133  4,312  4,083  3,776  3,662  3,183
   minutes   35.4    46.1   9.2    13.2   11.7   10.1   12.2   15.0   14.9

   Viol/Layer     M2     V2     M3     V3     M4     V4     M5     M6   (pass 8)
   Short         411     35    228      6    226      4     44     69
   eolKeepOut    327      0    326      0    489      0    135     52
   CutSpcTbl       0      0      0    134      0     82      0      0

The first pass left 30% fewer markers than on back-top-gr-3 (28,464), in
35 minutes against 43. The stage took 10,352 s in all. Of the 3,183 markers
left, 2,999 lie in one square of 25 x 25 um at the west edge beside the
spine (section 3) and 141 at the east edge beside the spine; the rest of the
die holds 43. Its extracted timing (route_extract, both corners in one
session) reads setup -512.3 ps at SS (TNS -93.2 ns) and hold -356.2 ps at
FF (TNS -41.5 ns).

3. Where the markers are
========================

After the second pass (``route_drc.rpt-1``), 4,347 of the 7,854 markers lay
in one square of 25 x 25 um at the west edge beside the spine (x 0 to 25 um,
y 150 to 175 um), 713 at the east edge beside the spine, 560 in the north
channel and 330 in the spine; the rest of the die held under 1,900. Read on
``global_route.odb``:

.. code-block:: text

   west pins: 366 from y = 7.0 to 170.5 um, 233 of them in y = 160 to 170 um
   x < 10 um, y 150 to 175 um: 2,061 cells, 192.7 um2 of 250 um2,
                               1,112 of them hold buffers, 195 port buffers

So the pin placer, which faces each pin to its logic, had packed the link
ports at the minimum pitch beside the router's centroid, and the fast-corner
hold repair put its buffers for the link inputs behind them: 77% of the area
there is cells, against a placement target of 45%.

4. Clock tree and hold
======================

The fast-corner hold session of back-top-cts-3 stopped at its bound with
8,085 buffers. Its database before repair (``cts_tree.odb``), read at FF in
a scratch session, missed hold by up to 198 ps at 2,625 endpoints:

=========================================== =========== ==========
start, end                                  endpoints   worst
=========================================== =========== ==========
pass-through registers to pass-through      542         -86.1 ps
pass-through inputs to their stage          437         -21.0 ps
home-agent port to itself                   282         -187.4 ps
router to itself                            255         -97.0 ps
link request inputs to the router           479         -147.4 ps
home-agent snoop inputs to the port         168         -88.2 ps
gather to itself                            117         -118.5 ps
=========================================== =========== ==========

830 of the endpoints were scan inputs (register to register, no logic
between) and 1,147 were port inputs. The tree builder's own log and the
paths show three causes:

- The core clock's macro sinks (the 86 clock gates and the eight slices'
  clock pins) were clustered in groups of up to four within 279 um, so one
  buffer drove gates across half the die.
- The 146 ungated registers hang on one tree (``clk_regs``) with no leaf
  buffers and an average sink wire of 408 um; the wire repair after the tree
  put up to three buffers on a leaf, so ``u_ha_port/snp_entry_valid[0..3]``
  and ``ha_active`` at the east fence were clocked about 190 ps after their
  neighbours at FF.
- Gated subtrees whose registers spread along the west fence (the router's
  entries, 120 registers over about 200 um) spread by up to 150 ps inside
  the subtree.

Trees built again in scratch sessions on the placement of flow-top-32
(scratch-top-cts-5, tree and balancing only):

======================================== ==================== ============
tree builder options                     registers at SS      SS hold TNS
======================================== ==================== ============
as the stage                             782.6 to 985.9 ps    -69.6 ns
macro sinks within 60 um, groups of 4    738.5 to 941.8 ps    -61.8 ns
the same and sink clusters of 16, 40 um  738.5 to 941.8 ps    -62.0 ns
-balance_levels                          782.6 to 985.9 ps    -69.6 ns
======================================== ==================== ============

With the macro sinks within 60 um the slices' clock pins came 23 to 41 ps
earlier and the registers' mean 56 ps earlier (790.3 against 846.0 ps),
nearer the slices' own registers, and 1,683 endpoints missed FF hold before
repair. The sink-cluster options changed nothing on ``clk_regs``, and
``-balance_levels`` nothing at all.

Hold repair with both corners loaded, so that the repair sees SS setup
(scratch sessions): on the tree of back-top-cts-3 it also stopped at the
bound of 8,085 buffers and kept SS setup at -276.6 ps; on the next tree
(section 5) it put in 5,976 buffers, kept the WNS at -262.5 ps but took the
TNS from -0.96 to -11.2 ns, and left -218.6 ps of FF hold as read with both
corners loaded (a reading that, for the divided AXI clock, is known to be
too pessimistic). It is not used.

5. The next placement
=====================

Three changes, each for a cause above, were built together in a scratch
worktree from the floorplan on (scratch-top-next-1):

- the link ports are dealt in name order to 40 slots of a 240 um window of
  the west edge, centred on the spine (``flow/roc_top/floorplan.tcl``);
- the tree builder clusters the macro sinks within 60 um, in groups of up
  to 4 (``cts_options`` in the top's settings, ``flow/cts.tcl``);
- each scan chain keeps a clock net's flops together, the groups in
  serpentine order of their centroids in bands of 40 um
  (``scan_clock_groups`` in the top's settings, ``flow/scan_stitch.tcl``).

========================================= ======================= =======================
                                          flow-top-32 and on       scratch-top-next-1
========================================= ======================= =======================
west pins                                 y 7 to 170 um, 233 in    y 45 to 279 um,
                                          10 um                    8 to 67 in each 10 um
after detailed placement, SS              +1.0 ps                  -4.1 ps
after the tree, SS setup                  -252.7 ps                -208.1 ps
registers after the tree, SS              747.4 to 985.9 ps        760.1 to 943.2 ps
FF hold repair                            8,085 buffers (bound),   4,307 buffers,
                                          -144.9 ps left           +15.8 ps
global route overflow                     39 gcells                0
global route wire                         1.38 m                   1.33 m
setup after global route, SS              -441.4 ps                -297.8 ps
SS hold after global route                -106.2 ps                -34.5 ps
densest 10 x 10 um square                 86.4 um2                 52.5 um2
========================================= ======================= =======================

With the tree change alone, on the old pins and chains, hold took 7,163
buffers and setup after global route read -385.1 ps; with the chains as
well, 4,527 buffers and -526.7 ps, whose worst path ran from the input
``ha_snp_valid`` through 18 hold buffers to the late
``snp_entry_valid`` registers. The rest of section 5's setup miss is of the
same kind: hold buffers that the fast-corner session puts on shared input
nets cost setup at SS, which that session does not see.

Its detailed route on four threads ended the first pass with 14,783
markers (scratch-top-next-route-1), against 19,986 for back-top-route-4 and
28,464 for back-top-route-3, and was then stopped to free the cores for the
top's sign-off run; it left no database. These changes are the top's flow
now; the routed database, GDS and sign-off run of section 6 come from the
flow before them (494a738).

6. The first routed top and its sign-off run
============================================

The routed database of back-top-route-4 went through the ECO stage (pin
shapes only), leakage recovery and fill to ``final.odb`` and ``final.gds``
(final-top-1) and then through ``signoff run signoff/roc_top.toml -j 8
--record`` (signoff-top-1, 95 minutes). Its verdict is FAIL only because
ten pending rows, written while the top had no database, now have nothing
failing under them; those checks pass. What each check found:

=============== ========================================================================
check           result (signoff-top-1)
=============== ========================================================================
passes          lock, size, design, bench, coverage, mutants, equiv, rtl, crossings,
                placement, macros, grid, antenna, power (195.52 mW), corners,
                parasitics, sdc, constrained, exceptions, goals
gatesim         0 of 24: from all-ones registers, the slices' bench assertions fire at
                the first clock edge, since a slice's reset comes from top registers
                that read high until then; from random seeds the runs pass
structure       31 AXI4-Lite inputs that no cell reads and 2 constant response bits,
                as the interface specification has them, not yet listed
routing         3,185 markers, 3,001 in the square of section 3, 141 at the east edge
drc             41,109 markers in 14 rules in 361 of 1,802 windows: 40,773 V6 spacing
                at the grid's rail-to-M7 stacks (cuts 66 nm apart), 336 in the squares
lvs             151 shorts, in the same squares
ir              VDD 1.959% (limit 1.8%) at u_router/cmd_valid[0] in the square
slack           setup -468.4 ps at SS (797 of 10,775 endpoints), output setup -51.3 ps,
                hold -166.7 ps at FF (301 endpoints)
clocks          port registers up to 130.0 ps from the mean (limit 50 ps), worst
                u_ha_port/snp_entry_valid[3]; clock pin slew 243.6 ps at TT (limit 60 ps)
electrical      slew over the limit on 764 pins at SS, worst 745.6 ps (limit 320 ps)
levels          the slice's whole run is OPEN
=============== ========================================================================

Three of these were acted on in the flow and configuration:

- The two bench assertions (lookup stage and slice) now start at the first
  reset. They are simulation-only code; the netlist does not change.
- The sign-off configuration lists the unread AXI4-Lite inputs (address bits
  [1:0], byte strobes 1 to 3, data bits [31:8]) and the constant response
  bit 0, each with the interface specification's section.
- The grid's rail-to-M7 connection gets a cut pitch of 0.34 by 0.08 um. On
  the grid database rebuilt with it, the V6 cuts of those stacks stand
  340 nm apart in x, against 66 nm before; no DRC has been run on it.

A run of the two checks alone on the same databases with these changes
(``signoff run ... --only gatesim,structure``, its own output folder, no
sign-off) passed gate simulation in 24 of 24 runs and the structure check
with the 31 inputs and 2 outputs listed; each failed only on its pending
row, which is gone since.

The project's own checks on the same databases: the scan chains shift (10
of 10, checks-scan-6), 97.1% of flops sit behind a clock gate other than a
root gate (checks-clock-gating-3), and the channels measure 12.000 um
(checks-utilization-4); SLVT share fails on 43 SLVT clock buffers that the
repair put on clock nets (checks-slvt-4); standard-cell power at idle and
quarter load is 15.7% and 43.1% of full load for the block (checks-power-14);
the own IR map reads 2.560% (VDD) and 2.938% (VSS) at 1.25x full load
(checks-ir-7); flat timing misses in every mode (checks-flat-1).

7. Not checked
==============

- The scratch sessions of sections 1 and 4 read the slice's abstract-stage
  Liberty for timing where noted in the runs table; their congestion and
  tree figures do not depend on it.
- The hold classification of section 4 is one session at FF with placement
  parasitics, on the database before repair.
- The next placement was not routed in detail within this record, except
  as noted in section 5.
