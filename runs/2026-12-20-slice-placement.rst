.. ==========================================================================
.. 2026-12-20-slice-placement.rst : first placement of the full slice
.. ==========================================================================

=====================================
Slice placement with the complete RTL
=====================================

The slice flow ran from synthesis to detailed placement on the full slice
RTL, four threads, with the flow at commit 1c5068d and the RTL of the
checkout at 07:30, before commit 12b4b2a (runs flow-slice-1 to flow-slice-3
of the runs table). The first runs on the slice shell found three faults in
the flow's own checks, which were fixed before the full-RTL runs.

1. Outline and utilization
==========================

The floorplan stage sized the slice from the synthesized cell area, with each
flop counted at its scan twin, and chose the two-column arrangement because
the core is taller than 130 um.

.. code-block:: text

   Outline: cells 3647.6 um2, macros 4447.5 um2, slice 111.888 x 138.780 um
   Macro arrangement: columns
   Utilization: 52.5% (1795 taps) in 111.888 x 138.780 um
   Scan flops: 4422, plain flops kept: 0
   Clock gating: 4301 of 4422 flops (97.3%) behind a gate other than the root gate

2. Faults found on the way
==========================

Repair buffers had no supply. The first placement checks reported
``FAIL place15/VDD has no supply net`` for every buffer that repair_design
added after the grid was built. ``global_connect`` now follows every repair.

The grid check failed before legalization. ``check_power_grid`` reported
``[ERROR PSM-0069] Check connectivity failed on VSS`` with thousands of
``Unconnected shape`` warnings, because globally placed cells sit off their
rails. Before detailed placement the check now runs with ``-floorplanning``,
which holds only the fixed cells (SRAMs, taps, root gate) to the grid.

Registers behind held clock gates are unclocked in OpenSTA. In ``shift`` and
``bist`` the SDC holds ``test_mode`` or ``bist_en`` at 1, so every ICG has ENA
or SE at 1 and OpenSTA passes no clock edge through it. check_setup then
listed 7,761 unconstrained endpoints in each of the two modes. The placement
check traces each such endpoint's fan-in cone and leaves it to sign-off only
when every register or SRAM in the cone is clocked by a gate. Any other
unconstrained endpoint fails. The same limit means that the shift and BIST
figures of section 3 cover only the registers on the ungated clock. The
implementation SDC leaves the test pins free and times all paths at 1.0 GHz.

3. Timing at SS after placement
===============================

Timing was read in one session per mode, SS only, with placement parasitics,
the SDC as written, 5% derates and 10% on the SRAMs.

========== =========== =========== ============ ================================
Mode       WNS (ps)    TNS (ps)    Hold (ps)    Worst endpoint
========== =========== =========== ============ ================================
flow       -363.5      -363.5      -7.4         ``rst_n`` to ``hasnp_ready``
func       -363.5      -363.5      -7.4         ``rst_n`` to ``hasnp_ready``
shift      3836.5      0.0         100.1        ungated registers only
bist       -363.5      -363.5      100.1        ``rst_n`` to ``hasnp_ready``
========== =========== =========== ============ ================================

The only failing path is combinational from input to output:

.. code-block:: text

   500.0  500.0 v input external delay
    23.3  528.9 v wire90/Y (BUFx16f_ASAP7_75t_SL)
    74.3  603.2 v u_recall/_3048_/Y (OA21x2_ASAP7_75t_SL)
                  ...
  -700.0  270.0   output external delay
                 -363.5   slack (VIOLATED)

``roc_recall`` drove ``hasnp_ready`` from ``rst_n && count != 2'd2``, so the
500 ps and 700 ps budgets of the two ports met on one wire. The next worst
path (``cpl0_valid[1]`` to the busy register, 4 levels) has +3.4 ps. On the
RTL of the previous run, before this combinational term, the worst path was
``u_lookup/decided_line`` to ``u_pending/list_tail`` with 26 logic levels at
-3.4 ps. Commit 12b4b2a takes ``hasnp_ready`` from a register, and the slice
placed on that RTL met with +22.7 ps (run lead-r1 of the runs table).

4. Before and after
===================

The table below compares the shell run, the first run on the full RTL and
the last one. The overflow is the placer's own estimate (``GPL-0041``).

======================== ============== ================ ================
Figure                   Slice shell    Full RTL, first  Full RTL, last
======================== ============== ================ ================
Synthesized cells        2,365          21,897           23,203 placed
Outline (um)             85.97 x 106.38 110.16 x 136.62  111.89 x 138.78
Arrangement              short          columns          columns
Utilization at sizing    52.2%          52.2%            52.5%
Scan flops               229            4,018            4,422
Flops behind fine gates  not counted    97.4%            97.3%
SLVT share               not counted    25.8%            25.5%
Placer overflow estimate not read       7.69 (0.29%)     0.42 (0.02%)
Func WNS / TNS (ps)      +16.5 / 0      -3.4 / -9.6      -363.5 / -363.5
Placement checks         failed         pass             pass, 3 modes
======================== ============== ================ ================

5. Run time
===========

The CI target (synthesis, floorplan, scan, grid, global placement, chains,
the placement checks in three modes and the floorplan check) took 8 min 18 s
on four threads, with a second flow job running beside it. Global placement
is the longest step at 150 to 225 s, and synthesis takes about 90 s. No step
used more than 1.2 GB.

6. Not checked
==============

Hold is read with ideal clocks and means nothing before the clock tree. The
SRAM views are typical only, so every path through an SRAM is an estimate.
No routing, extraction or sign-off run was made on this database.
