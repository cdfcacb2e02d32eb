.. ==========================================================================
.. index.rst : the Malachite-ROC specification set
.. ==========================================================================

=======================
Malachite-ROC documents
=======================

Malachite-ROC is the region ownership cache of one x16 CXL port, with eight
hardened slices under one top level in ASAP7 at 1.0 GHz. Its documents are
listed below in reading order.

============================================ ==================================================
Document                                     Content
============================================ ==================================================
`Malachite-ROC specification`_               design, clocks, slice and top structure,
                                             floorplan, power grid, budgets
`Malachite-ROC interface specification`_     ports, transfers, registers, resets, outcomes
                                             where requests meet
`Malachite-ROC slice`_                       slice units in detail
`Malachite-ROC top level`_                   top units in detail
`Malachite-ROC protocol models`_             model-checked messages and pipeline, decisions
                                             and what the models leave out
`Malachite-ROC constraints`_                 timing constraints by mode, clock and interface
`Malachite-ROC verification`_                testbench, runs and coverage
`Malachite-ROC integration notes`_           what chip integration provides at the boundary
`Malachite-ROC design checks`_               the project's own checks beside sign-off
`Malachite-ROC design review`_               review findings, fixes and covering runs
============================================ ==================================================

.. _Malachite-ROC specification: plan.html
.. _Malachite-ROC interface specification: interface.html
.. _Malachite-ROC slice: slice.html
.. _Malachite-ROC top level: top.html
.. _Malachite-ROC protocol models: protocol.html
.. _Malachite-ROC constraints: constraints.html
.. _Malachite-ROC verification: verification.html
.. _Malachite-ROC integration notes: integration.html
.. _Malachite-ROC design checks: checks.html
.. _Malachite-ROC design review: design_review.html
