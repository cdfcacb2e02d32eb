.. ==========================================================================
.. 2026-12-24-axil-reset.rst : AXI port readies and valids at power-up
.. ==========================================================================

=====================================================
AXI4-Lite port: readies and valids at power-up reset
=====================================================

1. Cause
========

At power-up both synchronized resets are low, so the divider is held and
``axil_clk`` has no edge. The registers behind ``s_axil_bvalid``,
``s_axil_rvalid``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` were clocked by ``axil_clk`` and reset synchronously, so
they kept their power-up values for the whole reset. The first edge that
cleared them was the first ``axil_clk_out`` edge after the release, which is
also the first edge at which the register master samples them. A master with
``BREADY`` or ``RREADY`` high could take a response to no access, and a write
address offered at that edge could be taken. A reset of both domains in
mid-traffic left a waiting ``s_axil_bvalid`` high until the release in the
same way.

The four-state reset check did not see it, because it watched the AXI4-Lite
outputs only from twelve cycles after the release.

The fault was reproduced with a throw-away Icarus stimulus outside the tree,
which sets the divider's phase, both synchronizers, the stretch counter and
the AXI registers to random values at time zero and then holds both pins low
for 12 cycles. On 788b8d1 it printed, for an all-high start:

.. code-block:: text

   repro: axil_clk_out edge 1 at clk edge 16: bvalid 1 rvalid 1 awready 1 wready 1 arready 1
   repro: mid-traffic, 12 cycles into both resets: bvalid 1 awready 0 wready 0 arready 0 rvalid 0

2. Fix
======

The five registers move to ``axil_handshake_clk``, the output of a second
clock gate in ``roc_clock_divider``. Its enable is the divider's phase, ORed
with the held divider while the AXI-domain reset is applied. Outside the hold
the two gates pass the same pulses. In the hold the new gate passes every
``clk`` pulse, and every one of the five registers then loads zero from the
AXI-domain reset or from ``axil_open``. ``axil_clk`` is created on both gate
outputs, and the divider's gate is now found by the name ``divider_gate``.

The logic added is one clock gate and one AND of three terms ORed with the
phase on its enable, all in the top's register corner and fed from ``clk``
registers. Nothing changes in the slice or in the lookup pipeline.

``scripts/reset_xcheck.sv`` now watches the five outputs from five cycles
into the power-up reset, while ``axil_clk`` is still stopped. On the RTL of
788b8d1 the new check fails, and on this branch it passes:

.. code-block:: text

   FAIL reset-xcheck power-up: s_axil_bvalid is unknown (...x) at 5.0 ns
   FAIL reset-xcheck power-up: s_axil_rvalid is unknown (...x) at 5.0 ns
   FAIL reset-xcheck: 2 errors, 34 unknown output samples (limit 0)

   PASS reset-xcheck: 0 unknown outputs after reset in 4 phases (limit 0), stretch at least 4 and ready within 8 axil_clk edges
   PASS reset-xcheck-fault: the bad input was caught, 2 s

3. Results
==========

The random stimulus was run from 60 seeds on each design. The results are
compared below.

========================================================== ============== ==============
Measure                                                    788b8d1        532c166
========================================================== ============== ==============
Seeds with one of the five outputs high at the first       10 of 60       0 of 60
``axil_clk_out`` edge after the release
Last ``clk`` edge of a 12-cycle power-up reset at which    11             4
one of the five is high
Both resets with a response waiting: ``s_axil_bvalid``     not by 20      5
low from ``clk`` edge
AXI reset alone: ``s_axil_bvalid`` low from ``clk`` edge   5 or 6         5 or 6
``make reset-xcheck`` with the new watch                   FAIL           PASS
``make bench``, top and slice                              15 of 15 each  15 of 15 each
``make mutants-top``, all modules and control logic        30/30, 20/20   30/30, 20/20
``make mutants-slice``                                     survivor 13    survivor 13
========================================================== ============== ==============

The figures of 788b8d1 for the bench come from the same commands on an
export of that commit, and those for the mutants from bench-mut-top-7 and
bench-mut-slice-8. One mutant of this run falls in the new logic
(``handshake_reset_clock`` stuck at 1, which opens the handshake gate in
every cycle), and the latency run catches it.

4. Not checked
==============

The top was not synthesized and no timing was run, so the new gate and the
changed ``axil_clk`` definition have not been read by OpenSTA. The top's
clock plan (``flow/roc_top/settings.tcl`` and ``clock_plan.tcl``) names only
the divider's gate, so it will balance the new gate as an ordinary gate of
the core tree. The netlist run of the reset check and the gate-level bench
were not run. The layout of the top does not contain the new gate yet.
