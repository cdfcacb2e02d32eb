.. ==========================================================================
.. checks-routed-slice.rst : project checks on the routed slice
.. ==========================================================================

=======================================
Project checks on a routed, final slice
=======================================

The project's checks had run on placed or synthesized netlists. Their
defaults now take the final database, netlist and SPEF that
``flow/finish.tcl`` writes for each level, with no fallback to an earlier
stage. The slice checks were run on the routed slice of run
scratch-final-1. It was built from the RTL of ``f528ffe``, routed without a
marker (back-route-7), recovered for leakage (power-recovery-2) and finished
in a scratch folder without the repair stage. Its slice RTL is that of the
current slice, since ``eefea7f`` took the unit clock gates of ``469b3a5``
out again. It lacks the port buffers and the denser straps over the pending
register file that the slice flow gained in ``666ace4``. Its ``final.odb``, ``final.v``, ``final.spef`` and views were
copied into the checks' own build folder and named through ``FLOW_OUT``.
The top has no final database, so the checks that need one read the placed
top of run flow-top-13 and its synthesized netlist, named by their make
variables. Everything ran pinned to two cores, on a machine busy with other
flows.

1. Results
==========

The figures of each check are listed below. The fault target of every
check but flat timing caught its bad input in the same session, on the same
inputs. ``flat-timing-fault`` needs the top's final netlist and was not run.

================ ===================== ====== ================================================= =======
Check            Run                   Result Figure                                            Time
================ ===================== ====== ================================================= =======
``power-ratios`` checks-power-9        PASS   full load 3.354 mW with ``final.spef``,           1,200 s
                                              quarter 39.8% (limit 40%), idle 10.8% (limit 15%)
``ir-maps``      checks-ir-3           FAIL   VDD 1.770%, VSS 1.627% at 1.25 times full         204 s
                                              load (limit 0.75%), both at the pending SRAM
``scan-shift``   checks-scan-3         PASS   one chain of 4,423 flops, no wrong bit            304 s
``slvt-share``   checks-slvt-1         PASS   slice 6.4% of 27,198 cells, flat 6.5% with        8 s
                                              the placed top, no SLVT flop or clock cell
``utilization``  checks-utilization-1  PASS   52.5% at sizing, 55.3% routed, channels           8 s
                                              between slices 12.000 um
``clock-gating`` checks-clock-gating-2 PASS   97.2% of 39,521 flops flat, root gate in          22 s
                                              all eight slices
``sram-enables``                       PASS   no enable in idle cycles, at most one             16 s
                                              presence read per lookup (RTL of ``d23f203``)
``reset-xcheck``                       PASS   no unknown output in four phases (RTL)            2 s
``flat-timing``                        FAIL   the top's ``final.v`` and ``final.spef`` do       1 s
                                              not exist
================ ===================== ====== ================================================= =======

With the defaults, ``slvt-share``, ``utilization`` and ``clock-gating``
fail as well until the top is finished, since each needs the top's final
database or netlist.

2. Power
========

The routed slice meets both ratios. The ratios were also taken on the same
netlist without the SPEF, which is how every earlier power run was made.
Wire capacitance adds more switching power at full load than at quarter
load, so the ratios fall with the parasitics.

====================== ============= ============= =============
Input                  Full load     Quarter load  Idle
====================== ============= ============= =============
Placed, unit gates     2.392 mW      48.6%         30.4%
(checks-power-6)
Routed, pin loads      2.822 mW      41.4%         12.8%
Routed, SPEF           3.354 mW      39.8%         10.8%
(checks-power-9)
====================== ============= ============= =============

The check prints the power of the whole netlist by group. The standard-cell
groups at each load are listed below, in mW.

=========== ============ =============== ======== ========= ========
Load        Sequential   Combinational   Clock    Leakage   Total
=========== ============ =============== ======== ========= ========
Full        0.650        1.423           1.281    0.281     3.354
Quarter     0.207        0.519           0.609    0.301     1.335
Idle        0.028        0.220           0.113    0.331     0.361
=========== ============ =============== ======== ========= ========

Leakage is part of each group's figure and is also given alone. Idle is
leakage (0.331 of 0.361 mW), and leakage at SS alone is 9.9% of full load,
so idle holds 4.2 points of margin. Quarter load holds 0.2 points. Its
largest part is the clock network (0.609 mW, 46%), which falls only to 48%
of its full-load figure while the work falls to a quarter. The SRAMs are left
out of the target. The kit's typical-only SRAM views put them at 19.1 mW at
full load, against 4.765 mW per slice from the specification's estimate.

The placed run of the table had the unit clock gates of ``469b3a5`` and no
leakage recovery. The routed slice has the root gate and the gates that
synthesis infers, as the slice RTL that stands now does, and the leakage
recovery.
The repair stage and the port buffers of ``666ace4`` are not in these
figures, so the 0.2 points of margin at quarter load must be measured again
on the rebuilt slice.

The top's own cells were measured on the hierarchical netlist that synthesis
wrote for run flow-top-13, without flattening, with the slices as the
views of scratch-final-1 and without parasitics (run checks-power-10). The
top's cells and the block, judged with the slice's figures above, read as
below.

========================= ============= ============= =============
Level                     Full load     Quarter load  Idle
========================= ============= ============= =============
Top's own cells           2.714 mW      54.2%         28.9%
Top's own cells           2.748 mW      53.9%         28.4%
(checks-power-8)
Block, eight slices and   29.546 mW     41.1%         12.4%
the top (checks-power-10)
========================= ============= ============= =============

The block meets the idle limit and misses quarter load by 1.1 points, or
0.333 mW over its limit of 11.818 mW. At quarter load the top's cells draw
1.471 mW of the block's 12.151 mW, which is 0.385 mW more than 40% of their
own full load, and their flops draw 0.850 mW of that (0.450 mW in idle).
The slices' clock networks draw 4.87 mW and the leakage of the block
2.69 mW at quarter load. The block's figure mixes a routed slice of an older RTL with a
synthesized top on pin loads, so it is an estimate.

3. IR drop
==========

The routed grid drops far more than the placed slice did (0.595% VDD and
0.673% VSS in checks-ir-1). The worst terminal of each rail is the pending
SRAM's, near the outer edge, although it draws 0.131 mW. The tag SRAM draws
2.173 mW and drops 1.61 mV. The lines below are from the check's log.

.. code-block:: text

    roc_slice full load: standard cells 3.308 mW, SRAMs 4.765 mW
    roc_slice VDD worst cell  2.88 mV at full load, 0.571% at 1.25 times, FILLER_315_1702 at (92.3940, 85.5900) um
    roc_slice VDD worst macro 8.92 mV at full load, 1.769% at 1.25 times, u_pending_array/u_macro at (84.5560, 14.4960) um
    roc_slice VSS worst cell  2.49 mV at full load, 0.495% at 1.25 times, FILLER_96_1434 at (77.9220, 26.4600) um
    roc_slice VSS worst macro 8.20 mV at full load, 1.627% at 1.25 times, u_pending_array/u_macro at (84.5560, 14.4960) um
    FAIL ir-maps: roc_slice VDD drops 1.770% at 1.25 times full load, limit 0.75%

A drop of 8.9 mV at 0.131 mW points to a connection of some tens of ohms
between the pending SRAM's supply pins and the grid, which is where the
sign-off run on this slice found its worst drop too (signoff-scratch-1).
The slice flow of ``666ace4`` adds M5 straps over that register file, and
this database does not have them.
The standard cells stay within 0.75%. The grid near the pending SRAM was not
examined further here. The check's own sum of cell power is 3.308 mW against
3.354 mW in the power check on the same trace, and the difference was not
traced.

4. Check changes
================

The changes that the routed data needed are listed below.

* ``power-ratios`` runs in OpenROAD and links its netlists flat, as the
  flow does. In OpenSTA its earlier run on the hierarchically synthesized
  top stopped with ``Error 374: roc_top.clocks.sdc line 22, empty
  ports/pins/nets argument``, because the constraints find the divider's
  gate by ``*divider*`` on its flat name, and checks-power-7 and 8 had
  flattened the top with Yosys first. The top now links the slices as their views.
  Every driver of a net must have parasitics, which 353 clock-tree dummy
  loads without an output net are exempt from.
* ``scan-shift`` writes its netlist without taps, fillers and end caps,
  because the kit models only the RVT fillers and the final database has
  fillers of all three Vts.
* ``clock-gating`` found no root gate on the final netlist, because the
  flat names keep an escaped separator after the link
  (``u_slice0/u_root_gate\/u_icg``). Its first run counted 4,421 of 4,423
  slice flops as gated, with the root gate taken for a unit gate. After the
  fix, 120 flops per slice sit behind the root gate alone, and the slice
  reads 97.2%, as the synthesized slice before the clock-gating RTL did
  (checks-clock-gating-1). The bad input of this check was rewritten for
  the flat netlist.
* ``utilization`` takes the sizing figure from the floorplan and reports the
  final one, and fails if the two outlines differ.

5. Not run
==========

The floorplan database of scratch-final-1 was not kept, so the sizing
figure came from a floorplan of the same outline (111.888 x 138.780 um)
from an earlier build of the checks. The top checks on routed data
(``power-ratios-top`` with the top's SPEF, ``ir-maps-top``,
``scan-shift-top`` and ``flat-timing``) need the top's final database,
which does not exist. ``reset-xcheck-netlist``,
outside ``make checks``, still reads the synthesized netlists and was not
run.
