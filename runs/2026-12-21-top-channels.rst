.. ==========================================================================
.. 2026-12-21-top-channels.rst : top overflow from the edge channels and spine
.. ==========================================================================

=================================================
Top overflow: edge channels, spine and snoop words
=================================================

The top was placed four times on the slice abstract of f528ffe (the slice RTL
of today after eefea7f), each with its global route for the congestion map,
on three threads in a scratch build (runs flow-top-20 to flow-top-23 of the
runs table). The starting point was run flow-top-13 with 29,721 gcells of
overflow.

1. Edge channels
================

The congestion report of flow-top-13 was sorted by place and by net. Of the
horizontal overflow, 8,393 gcells lay over slices, where the top has no
horizontal layer, on 869 nets that the router had sent across a slice
because the channel beside it was full. Most were link wires of slice 4
(``cmd0_data``, ``cpl0_data``, ``hasnp_data``) with both ends in the north
channel, and router wires from the west channel to the north row:

.. code-block:: text

   net30585  wire30585 (132, 305)  u_slice4/cmd0_data[7] (58, 303)  wire30586 (33, 310)
             overflow at y 288 to 295 over u_slice4, x 74 to 123

The vertical overflow lay in the north end of the west channel (4,600 gcells,
where the router's wires for the north row turn east) and in the east channel
beside the home-agent port (1,700 gcells). The plan's budget had counted the
busiest cut of an outer channel at 451 wires against 536 usable tracks. The
global router gives a gcell of 0.57 um about 24 horizontal tracks, so the
channel itself had room, and the overflow came where traffic turns and where
the channel's own cells take the lower layers.

The edge channels are not channels between slices, so they were widened:
16.8 um west and east and 16.74 um north and south in run flow-top-20, and
21.6 um and 19.71 um in run flow-top-22. Each pair holds the die at an aspect
of 1.6 with the slice outline unchanged.

2. Snoop words in the spine
===========================

After the first widening, 9,152 gcells remained, most of them in the spine.
A count of the nets that cross the spine at x = 150 um gave 390 wires, of
which 286 were snoop words: the snoop merge's fence at the west end of the
spine drew all eight slices' 47-bit words there, while the plan counts one
word per row. The fence now holds only the merge's output queue, so that the
gates that select a slice's word settle beside their slices (run
flow-top-21). The spine cut at x = 150 um fell to 81 routed wires.

Synthesis still built the select as a tree of AO22 pairs and one OR4 per bit,
so the pairs of the two east columns met at x = 375 to 425 um, where the
remaining overflow sat in run flow-top-22. The snoop merge now chains each
row from its east slice to its west slice, one stage module beside each
slice, so that one word per row crosses each cut (run flow-top-23).

3. Pass-through
===============

In run flow-top-21 the rest of the spine's overflow lay at its centre, where
the 1,154 stage flops and their inverters stood within 220 um, each with a
via stack from M7. The bits are now dealt to 40 slots over 400 um, which
halves that density (run flow-top-22). The registers moved east of the
corner where the north row's link wires turn, which did not change that
corner's overflow.

4. Results
==========

The table below compares the runs at SS after placement.

=========================== ============ ============ ============ ============ ============
Figure                      flow-top-13  flow-top-20  flow-top-21  flow-top-22  flow-top-23
=========================== ============ ============ ============ ============ ============
Die (um)                    507.6 x      517.2 x      517.2 x      526.8 x      526.8 x
                            317.6        323.0        323.0        329.0        329.0
Overflow, gcells            29,721       9,152        3,638        501          105
Overflow on M6              14,851       n/a          971          125          23
WNS func, ps                -59.3        -58.5        -31.4        -67.6        -97.1
Wire length, m              1.41         1.42         1.39         1.38         1.35
=========================== ============ ============ ============ ============ ============

The last column is run flow-top-24. Its first attempt (flow-top-23) stopped
in legalization with DPL-0017 on a home-agent port flop: the port's fence,
160 um tall beside its pins, had filled with repair buffers of the east
channel, which join the fence they stand in. The fence is now 200 um tall.
The spine's routed wires at the three column cuts fell from 82, 50 and 65
to 6, 19 and 42.

The worst paths are the core reset to the far slices' ``rst_n`` and the
router word to the idle control's wake. Their slack moves by tens of
picoseconds from run to run with the placement of the reset buffers, and the
RTL now addresses both (a reset
copy beside each destination, and the slice targets decoded ahead of the
router's port register).

5. Not checked
==============

No run here reached the clock tree or a detailed route. The slice abstract
is that of f528ffe without the port buffers and the denser register-file
straps of 666ace4, so the slice pins' timing will move slightly with the
rebuilt slice.
