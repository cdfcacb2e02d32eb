.. ==========================================================================
.. cts-slice-unit-gates.rst : clock tree of the slice with unit clock gates
.. ==========================================================================

=============================================
Slice clock tree with the unit clock gates
=============================================

1. Run
======

The slice was built from the RTL of 469b3a5, whose unit clock gates stand
ahead of the pending list, the acquire table, the recall engine, the BIST
engine, the tracker's line entries, the presence write queue, the response
queue, the input queues and the completion slots (``runs/rtl-clock-gating.rst``).
The flow now buffers every port and has the denser straps over the pending
register file. Synthesis, floorplan, scan, grid, placement and the scan
stitch ran as before on eight threads. The clock tree stage stopped in its
hold repair (run back-cts-10 of the runs table):

.. code-block:: text

   [INFO RSZ-0046] Found 2167 endpoints with hold violations.
           0 |  0 |    0 |  0 | +0.0% | -369.138 | -49643.973 | busy$_SDFF_PN1_/D
       final |  0 | 5325 |  0 | +4.6% | -305.130 |   -755.438 | busy$_SDFF_PN1_/D
   [INFO RSZ-0032] Inserted 5325 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair had already given up at -199.2 ps on the recall gate's enable.

2. Cause
========

The tree was rebuilt in a scratch session up to the point before repair and
its paths were read at SS. The mean register arrival rose from about 310 ps
in the tree of f528ffe to 471.6 ps, because a unit gate puts one more gate and
one more buffered net between the root gate and most registers. A unit gate
is itself clocked early, at 208 to 232 ps, and its enable takes input ports
of the same cycle:

.. code-block:: text

   -301.7 ps  hasnp_valid    -> u_recall/u_recall_gate/u_icg ENA
   -224.4 ps  rst_n          -> u_pending/u_list_gate/u_icg ENA
   -218.9 ps  hareq_ready    -> u_acquire/u_table_gate/u_icg ENA
   -147.0 ps  cmd1_valid     -> u_input/g_queue[1].u_write_gate/u_icg ENA
   -139.9 ps  cpl1_valid[0]  -> u_input/u_slot_gate/u_icg ENA
   -126.0 ps  rst_n          -> u_output/u_response_gate/u_icg ENA

The input budgets count from the mean register arrival (``hasnp_valid``
arrives at 506.5 + 700 ps), so such an input reaches the slice after the
unit gate's next clock edge. No placement of the gate can mend this: the gate
must be clocked about one subtree earlier than its registers. With ideal
clocks the same paths had met timing, which is why the placement of 469b3a5
(run flow-slice-7) showed no miss. The hold misses follow from the same
latency: ``busy``'s chain was lengthened to 19 buffers to reach the new mean,
while ``wake`` and ``idle_en`` still count from the ``clk`` pin.

3. Decision
===========

The unit gates were taken out again (commit eefea7f), which returns the slice
RTL to that of f528ffe, whose tree closed hold at both corners and which
routed without a marker (runs back-cts-9 and back-route-7). The root gate
and the inferred leaf gates stay, so the clock-gating share is that of
checks-clock-gating-1 at cffaf64 (slice 97.2% at synthesis). The bench of both
levels passes on the reverted RTL at 128 GB/s and 7 cycles.

A unit gate may return once its enable no longer depends on a port or on
``rst_n`` in the same cycle. The input would have to be registered outside
the gated domain first, and reset would need a flag clocked ahead of the
gate. That is a change of the units' timing and is not made here.

4. Figures
==========

The table below compares the two trees at SS.

============================== ================== ==================
Figure                         f528ffe            469b3a5
                               (back-cts-9)       (back-cts-10)
============================== ================== ==================
Mean register latency          about 310 ps       471.6 ps
Worst setup after the tree     within repair      -301.7 ps
Hold buffers                   2,791              5,325, stopped
============================== ================== ==================

5. Not measured
===============

The power ratios of the reverted slice are not measured here. The quarter
and idle load figures of checks-power-6 belong to the RTL with unit gates
and no longer describe the design.
