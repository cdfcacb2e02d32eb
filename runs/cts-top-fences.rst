.. ==========================================================================
.. cts-top-fences.rst : first clock tree of the top, stopped by its fences
.. ==========================================================================

==============================================
Top clock tree: new cells inside the fences
==============================================

The clock tree stage ran once on the placed top of 08:27, in a scratch
folder, with the slice's views from its first routed database (clock tree
path 295 to 418 ps at SS). The tree was built, but legalization failed:

.. code-block:: text

    Rip-up and replace Failure:      478
    Total Placement Failures:        484
    [ERROR DPL-0036] Detailed placement failed.

The buffers and loads with the names that the tree and the repairs give
(``clkbuf``, ``clkload``, ``delaybuf``, ``wire``, ``max_length``) were counted
by where they stand. Of 8,196, 443 stand inside one of the top's exclusive
regions without belonging to its group, and 7 over a slice:

=========================== =======
Place                       Cells
=========================== =======
``link_west``               170
``registers``               101
``agent_east``              98
``passthrough_south``       43
``passthrough_north``       31
Over a slice                7
=========================== =======

An exclusive region keeps out every cell outside its group, so these cells
have nowhere legal to go. New cells that stand inside a region must join that
region's group before each legalization, after the tree and after every
repair. This needs a procedure beside the one that makes the regions. The top
was not routed.
