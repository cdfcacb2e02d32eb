.. ==========================================================================
.. 2026-12-20-top-placement.rst : first detailed placement of roc_top
.. ==========================================================================

===================================
First detailed placement of the top
===================================

The top was placed with the eight slices as hardened blocks (abstract of the
slice placed from the same RTL), the RTL of commit 2b8558a and the flow as of
commit 1c5068d, four threads (run flow-top-1 of the runs table). Timing is
the flow's own report at SS with 5% OCV, estimated wires and ideal clocks.

1. Result
=========

The floorplan holds the plan's arrangement: four columns and two rows, the
north row mirrored, channels of 12 um between slices and 14 um north and
south. The wires counted across each channel at the first floorplan are
listed below, at the three cuts between slice columns.

.. code-block:: text

   channel  x=129.9    x=253.8    x=377.7
   south    354        367        359
   spine    118        138        122
   north    353        333        359

The top's own logic grew from 11,559 cells at synthesis to 24,966 after
placement, most of it repair buffers on the channel wires. Setup fails by
741.6 ps in func. The global-route congestion map was not yet made.

2. Cause
========

The worst paths start at the home-agent port's outbound grant registers and
end at its ``ha_srsp`` and ``ha_req`` data registers, all of them cells of
``u_ha_port``:

.. code-block:: text

   Startpoint: u_ha_port/hasrsp_ready[0]$_SDFF_PN0_
   Endpoint: u_ha_port/ha_srsp_data[5]$_DFF_P_
   ...
     2    3.8   26.8  156.6  680.7 v u_ha_port/place18628/Y (BUFx12f_ASAP7_75t_SL)
     1    7.5   38.3   42.2  723.0 v u_ha_port/_2613_/Y (AO22x2_ASAP7_75t_SL)
     1   47.2   23.6   36.1  759.1 v u_ha_port/place15595/Y (BUFx12f_ASAP7_75t_SL)
     1    3.8   39.4  230.5  989.6 v u_ha_port/wire21197/Y (BUFx16f_ASAP7_75t_SL)
   ...
                755.9  250.5 1639.9 v u_ha_port/ha_srsp_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -741.6   slack (VIOLATED)

The select multiplexers (``AO22``) were placed beside the far slices, where
their data inputs arrive, while the grant and data registers stand in the
east channel. The select therefore crosses the die westward and the selected
data crosses it back, about twice the die width in one cycle, and the last
wire is left with a 756 ps slew. The snoop read pointer to the slices' wake
registers (-600 ps) has the same shape.

3. Fix for the next run
=======================

Keep every cell of the home-agent port, the multiplexers included, inside the
east channel's fence, so each slice's data crosses the die once. Where that
still misses, give each row its own outbound register in the channel beside
the slices, which moves the crossing into a cycle of its own. Neither has
been run yet.
