.. ==========================================================================
.. integration.rst : what chip integration provides around Malachite-ROC
.. ==========================================================================

===============================
Malachite-ROC integration notes
===============================

1. Block at the boundary
========================

Malachite-ROC is placed once per x16 CXL port, as a hard block of about
487 x 305 um (the estimate of the Malachite-ROC specification, section 5.1,
fixed at RTL freeze). It uses every routing layer of ASAP7 over its whole
area, M1 to M7 for signals and M8 and M9 for its supply mesh, so no chip wire
may cross it. The only way across is the pass-through bus of section 6.

Each edge faces one neighbour, as listed below. Port budgets are those of the
Malachite-ROC interface specification, section 2.

======= ======================= ===============================================
Edge    Neighbour               Ports
======= ======================= ===============================================
West    link layer              ``lnk_*``
East    home agent              ``ha_*``
North   register master,        ``s_axil_*``, ``axil_clk_out``, ``pt_out_*``
        pass-through receiver
South   clock, reset and test,  ``clk``, resets, ``test_mode``, ``scan_*``,
        pass-through source     ``bist_*``, ``pt_in_*``
======= ======================= ===============================================

2. Link layer
=============

The link layer must meet the obligations below. The interface specification
defines each one in the section given.

========= ================================================================
Section   Obligation
========= ================================================================
3.4       While ``lnk_active`` is low, drop every grant, snoop and
          completion outstanding with the block
3.4       After a core reset, lower ``lnk_flush_done``, write back and
          invalidate every line held under the block's grants, then raise
          ``lnk_flush_done``
3.1       Send every line done and back-invalidate answer within a bounded
          time that never depends on the answer to another command
3.3       Answer every back-invalidate exactly once, in any order
3.1       Send a line done for every granted line
3.2       Take up to two grants per grant port per cycle, without
          back-pressure
3.2       Send again every command answered ``retry``
========= ================================================================

Note that the block takes the flush as complete only after it has seen
``lnk_flush_done`` low and then high while ``lnk_active`` is low. A link layer
that holds ``lnk_flush_done`` high throughout keeps the block closed after
every core reset.

3. Home agent
=============

The home agent must meet the obligations below.

========= ================================================================
Section   Obligation
========= ================================================================
4.2       While ``ha_active`` is low, drop every message and credit
          outstanding with the block
4.2       When ``ha_active`` rises after a core reset, treat every region
          recorded as owned by the block as released
8.1       Complete no snoop that was dropped while ``ha_active`` was low
          before ``ha_active`` rises
4.3       Answer an acquire without waiting for any snoop answer
4.3       Take an acquire as the answer to any unanswered snoop of its
          region, and ignore the ``ha_srsp`` word that still follows
4.3       Send at most one snoop per region until it is answered
4.3       Accept ``held`` = 0 for a region whose release has not yet
          arrived, and treat that release as the end of ownership
4.1       Return outbound credits without waiting for any snoop answer,
          and grant no more than 31 on each outbound channel
========= ================================================================

4. Clocks and resets
====================

The chip provides ``clk`` at 1.0 GHz on the south edge, and the same pin
carries the 100 MHz scan clock in scan shift. The block divides it by two for
its registers and forwards that clock on ``axil_clk_out``. The register master
must be clocked from ``axil_clk_out``, not from a divider of its own, because
the register port is timed against that phase.

``rst_n`` and ``axil_rst_n`` are asynchronous and active low, and either may
be applied alone. Both are synchronized inside the block. Power-up must
assert both, because the AXI4-Lite outputs are unknown until the AXI domain
has been reset, and the register master must not start a transfer before
``axil_rst_n`` is released (interface specification, sections 8.2 and 8.3).

5. Power
========

The block takes its supply from bumps at a 50 um pitch over its whole area,
on its own M8 and M9 mesh. At least 54 bump sites of that grid lie over the
block. The block's static IR budget (3% per rail at 1.25 times full-load
power) is taken from the bumps to the cells, so the drop in the package and
the bumps themselves is the chip's. The block has one supply pair, VDD and
VSS.

6. Pass-through
===============

A neighbour's 576-bit bus with its valid enters at the middle of the south
edge and leaves at the same x on the north edge, two cycles later (interface
specification, section 6). The neighbour below must place its pins under
``pt_in_*`` and the neighbour above over ``pt_out_*``. Each edge has a 500 ps
budget. The data is undefined while the valid is low, and the valid is low
during a core reset and for two cycles after it.

7. Test
=======

``test_mode`` and ``bist_en`` are static. Ten scan chains shift at 100 MHz on
``clk`` with ``scan_en`` high, eight through the slices and two through the
top. ``bist_en`` runs memory BIST on all 48 SRAMs at the core clock, and
``bist_done`` and ``bist_fail`` report the result. A core reset must follow a
BIST run before functional traffic, because the SRAMs are left holding test
patterns.
