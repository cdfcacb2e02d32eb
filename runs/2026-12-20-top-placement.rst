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

The placed database shows the select multiplexer ``u_ha_port/_2613_`` inside
the east fence at y = 3.8 um and a wire buffer of the same path at
y = 282 um. The east fence spans the whole die height, so the grant
registers, the multiplexers and the data registers of the home-agent port
are spread along it, and one cycle carries the select and the data about
280 um up and down the east channel through 14 to 20 logic levels. The last
wire is left with a 756 ps slew. The snoop read pointer to the slices' wake
registers (-600 ps) has the same shape.

3. Fix for the next run
=======================

Put a register stage between the slices' ready bits and the arbitration, so
the arbitration no longer depends on a wire along the whole fence in the
same cycle, take the wakes from a registered snoop pointer, and keep the
port's cells in a shorter region of the east channel. None of these has been
run yet.
