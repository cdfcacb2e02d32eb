.. ==========================================================================
.. tracker_sizing.rst : tracker sizing at first synthesis
.. ==========================================================================

=================================
Tracker sizing at first synthesis
=================================

The slice was synthesized with the project's ORFS synthesis
(``make build/flow/roc_slice/synth.v``, four threads) at six values of
``TRACKER_ENTRIES``, each from a checkout of commit 6ed159e (or a later one with the same RTL
and synthesis scripts) with only the
parameter's default changed. The cell count is the flow's ``synth_stat.txt``
total for ``roc_slice``, the six SRAM macros and the clock gates included.

============ ========= ===================
Entries      Cells     Distance to 24,000
============ ========= ===================
32           22,202    -1,798
40           23,879    -121
41           23,541    -459
42           24,251    +251
43           24,460    +460
44           24,543    +543
============ ========= ===================

The count does not rise evenly with the entry count, because ABC restructures
the tracker's match and priority logic differently at each size. 40 entries
come nearest to the planned 24,000 cells, so ``TRACKER_ENTRIES`` is set to
40. At 0.25 grants per slice per cycle that size keeps retries under 1% for
a mean line completion time below 116 cycles (Malachite-ROC specification,
section 3.5). Sizes 33 to 39 and 45 to 48 were not synthesized.
