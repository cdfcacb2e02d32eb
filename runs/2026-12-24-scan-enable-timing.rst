.. ==========================================================================
.. 2026-12-24-scan-enable-timing.rst : scan_en timed in shift mode
.. ==========================================================================

=======================
scan_en timed in shift
=======================

Figures come from the runs named with them (rows of ``runs/runs.csv``). The
slice was built from synthesis to its clock tree in a build folder of its
own on three threads, with the committed flow and the constraints of
``f003381``.

1. Cause
========

The mode SDCs of both levels held ``scan_en`` by case analysis, at 0 in func
and bist and at 1 in shift. The path from the pin to the scan-enable pins of
the scan flops and of the inferred clock gates, which carries the change
between shift and capture, was therefore timed in no mode. The top's
implementation SDC timed it against ``clk`` with a bound of 10 ns, and the
slice's implementation SDC did not constrain it, so the slice's repair
buffered that net for slew and capacitance alone. The early runs on
``788b8d1`` show it as 4,575 endpoints that the slice does not time.

2. Change
=========

* Shift mode leaves ``scan_en`` free and gives it the budget of the other
  scan pins against ``scan_clk``, 3.0 ns at the slice and 2.0 ns at the top,
  with 0 as the least delay, so the hold check stays. Func and bist still
  hold it at 0.
* Shift is the mode that times the change, because a scan test keeps
  ``test_mode`` high and gives the capture pulses on ``clk`` at the scan
  period. The integration notes, section 9.1, now state that rule, and the
  constraints document, section 3, gives the reason.
* The slice's implementation SDC gives ``scan_en`` the 3.0 ns budget against
  ``clk`` and ``set_max_delay 10000`` from the pin. The top's
  implementation SDC already bounded its test pins this way, and the bound
  stays, because that SDC has no ``scan_clk`` either. Its ``scan_en`` budget
  goes from 500 ps to 2.0 ns.

3. Results
==========

The early runs of ``make early`` (placed slice, synthesized top, ideal
clocks, no parasitics, SS, TT and FF) pass on both commits. The figures are
compared below.

=============================== ================ ================
Figure                          ``788b8d1``      ``f003381``
=============================== ================ ================
Slice, timed endpoints          29,051           33,626
Slice, exceptions               9                8
Top, timed endpoints            22,320           22,328
Top, exceptions                 11               10
Verdicts                        PARTIAL, no fail PARTIAL, no fail
=============================== ================ ================

The 4,575 new endpoints of the slice are the ``SE`` pins of its scan flops and
inferred gates, and the 8 of the top are the slices' ``scan_en`` pins.

The early run judges no slack, so the paths from ``scan_en`` in shift were
timed in scratch sessions that read each stage as the flow does, one corner
at a time, with the clock gates' views mended as sign-off mends them
(scratch-scan-en-1). The results are listed below.

======================================= ========== ========== ==========
Slack of the worst path from scan_en    SS         TT         FF
======================================= ========== ========== ==========
Slice, placed and stitched, setup       -2352.2 ps +1219.5 ps +2796.1 ps
Slice, placed and stitched, hold        +4230.9 ps +3274.3 ps +2393.4 ps
Slice, after the tree, setup            +5357.2 ps +5810.6 ps +6059.4 ps
Slice, after the tree, hold             +30.7 ps   +20.2 ps   +12.1 ps
Top, synthesized, setup                 +6294.8 ps +6781.3 ps +7037.7 ps
Top, synthesized, hold                  +2354.4 ps +1497.4 ps +1073.4 ps
======================================= ========== ========== ==========

At the stitched stage, which the early run reads, ``scan_en`` still drives
all 4,575 pins from the port, and at SS every one misses setup (TNS
-9,012.6 ns, worst at the inferred gate ``_228_``). The detailed placement
stage repairs the scan nets, and after the tree (flow-slice-scan-en-1, hold
buffers inserted against the implementation SDC) every path from
``scan_en`` meets setup and hold at all three corners. The tree stage gave
the figures of back-cts-18 (setup -38.6 ps at SS, hold +22.3 ps at SS and
+7.9 ps at FF, mean latency 389.3 ps) with 2,714 hold buffers against 2,711.
The top's figures use the slice's timing view of that placement, written
from ``roc_slice.views.sdc``.

4. Not done
===========

* ``signoff run`` with ``--only sdc,constrained,exceptions`` could not run
  at either level, because no routed database or slice view was built
  (``files.odb: there is no file build/flow/roc_slice/final.odb``, and
  ``build/flow/roc_slice/views/roc_slice_ss.lib`` for the top). It failed.
* The routed databases final-slice-9 and final-top-3 were built without the
  slice's ``scan_en`` constraint, and their sign-off in shift mode has not
  been run with the new SDCs. Until the block is laid out again, the slack of
  ``scan_en`` on routed wires and the top's shift mode on the slices'
  ``scan_en`` pins are not known.
* The crossing check was not run. Shift mode now holds capture paths as
  well, which the reset entry is meant to cover there too.
