.. ==========================================================================
.. signoff-slice-scratch.rst : whole sign-off run of the routed slice
.. ==========================================================================

=========================================
Whole sign-off run of a scratch slice
=========================================

The slice of back-route-7 had no final database, because its repair stage
had stopped (back-eco-1). To learn its misses before the next build, the
leakage recovery was run on the routed database (power-recovery-2), and its
result was finished in a scratch folder as if it were the repaired database:
fill, final database, netlist, SPEF, GDS and the three timing views (run
scratch-final-1). ``signoff run signoff/roc_slice.toml -j 6`` then ran on a
checkout of ``0983db9``, whose slice RTL is that of the build, with the
scratch files in its build folder. It took 1,681 s. The database is not one
the committed flow makes, since the repair stage was skipped, so the run
shows the classes of misses and is not a sign-off figure.

1. Result
=========

The command ended in SIGNOFF FAIL. Sixteen checks failed only on their
pending rows (``pending/*``: nothing fails under the row), so gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
drc, lvs, corners, parasitics and clocks passed on this slice. The real
misses are listed below.

.. code-block:: text

   ir          drop/VDD  1.0402 % (at most 0.6), 6.55 mV at u_pending_array/u_macro (84.556, 14.496)
   ir          drop/VSS  0.99333 % (at most 0.6), 6.26 mV at u_pending_array/u_macro
   slack       output_setup/func/SS  -0.022778 ns, clock_stopped$_DFF_P_/QN to clock_stopped
   slack       setup/func/SS  -0.014624 ns, u_input/done_id[21]$_DFFE_PP_/QN to u_tracker/_12574_/ENA
   slack       hold/func/FF  -0.001582 ns, wake to busy$_SDFF_PN1_/D
   electrical  port_buffers  14 ports meet logic with no buffer or pad between: cmd0_valid, cmd1_valid, ...
   record      runs/signoff.csv has no row for roc_slice

The same slack misses stand in bist. Shift passes at every corner. DRC found
no marker in the rules it judges (11,483 markers lie in 13 rules that stock
blocks break too, on 36 of 180 windows), and LVS and antenna passed.

2. Figures
==========

The command's figures are listed below.

============================= ==========================
Figure                        Value
============================= ==========================
Setup slack, func, SS         -22.8 ps
Hold slack, func, FF          -1.6 ps
Clock latency, SS             309.6 ps
Clock skew                    344.9 ps
Port skew                     42.0 ps
Placed cells                  27,198
Cell area                     4,087.8 um2
Utilization                   56.2%
Wire                          203,726 um, 293,047 vias
Power, workload               22.67 mW (macros 19.30 mW)
IR drop                       1.04% at 6.55 mV
Mutants                       86.7%, control 80.0%
Coverage                      99.5% lines, 98.4% branches
============================= ==========================

3. What follows
===============

The IR check feeds the slice over its 26 supply pin shapes on M6, where the
project's own map fed it at the top's strap crossings. Its worst drop is at
the pending SRAM near the outer edge, which needs more grid or a source
closer to it. The slack misses are those the repair stage was to fix. The
port buffers need ``port_buffers`` in the slice's settings, which the top
already has. None of this was run on the RTL of 469b3a5.

4. Second run on the rebuilt slice
==================================

The slice was built again from the RTL of eefea7f, with a buffer at every
port and the denser straps over the pending register file (runs back-cts-11
to back-route-8). Its routed database was copied to a scratch folder and
finished there with leakage recovery but without the repair stage, which was
still rerouting in the build (run scratch-final-2). The whole sign-off run on
it, in a checkout of 8ad5ee0, gave the result below (run signoff-scratch-2).

.. code-block:: text

   OPEN  slack        48 of 54 items passed
         fail setup/func/SS: -0.017587 ns, u_input/done_id[21]$_DFFE_PP_/QN to u_tracker/_12574_/ENA
         fail output_setup/func/SS: -0.011573 ns, clock_stopped$_DFF_P_/QN to clock_stopped
         fail hold/func/FF: -0.003158 ns, wake to busy$_SDFF_PN1_/D
   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
   OPEN  record       runs/signoff.csv has no row for roc_slice

Every other check passed, IR, DRC, LVS, antenna, gate-level simulation,
equivalence and crossings among them. They are reported as failed only
because their pending rows still named the slice, and those rows now name the
top alone. The register-file straps took the IR drop from 1.04% to 0.45%
(2.8 mV). The scan stitch connects ``scan_out`` to its last flop after the
port buffers are placed, so that port still meets a flop directly.

The table below compares the two runs.

============================= ================== ==================
Figure                        signoff-scratch-1  signoff-scratch-2
============================= ================== ==================
Setup slack, func, SS         -22.8 ps           -17.6 ps
Hold slack, func, FF          -1.6 ps            -3.2 ps
Clock latency, SS             309.6 ps           305.6 ps
Port skew                     42.0 ps            46.0 ps
Placed cells                  27,198             27,465
Cell area                     4,087.8 um2        4,108.8 um2
Wire                          203,726 um         206,484 um
Power, workload               22.67 mW           22.48 mW
IR drop                       1.04%              0.45%
Unbuffered ports              14                 1 (scan_out)
============================= ================== ==================

The repair stage on the build's routed database (run back-route-8) resized
19 cells and added 60 hold buffers. Its router stopped once on DRT-1231 at
a scan enable pin and, as the stage now provides, routed that cell's nets
again and continued. Its violations then fell from 8,539 to 1,175 in five
passes and stayed there for 60 more (shorts and spacing on M2 to M4), so it
was stopped without a database (run back-eco-3).
