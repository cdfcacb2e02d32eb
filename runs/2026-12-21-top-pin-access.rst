.. ==========================================================================
.. 2026-12-21-top-pin-access.rst : the top's pin access to the slices
.. ==========================================================================

==========================================
Top pin access: the slice's clk pin
==========================================

1. Symptom
==========

The top's detailed route of back-top-gr-1 stopped in pin access with no
access point for ``bist_done`` of ``u_slice0`` and ``u_slice4``, the west
column's two slices (run back-top-route-1). Changes to the router's options,
layers, grid and the cells around the pin did not move it (scratch-top-pa-1,
in the top clock tree record, section 5).

2. A small case
===============

``scripts/slice_pin_access.tcl`` places eight slices from an abstract as the
top does (columns, channels, orientations and tracks from the top's
settings), puts every signal pin on a net of its own and runs the router's
pin access alone. It takes about 20 seconds, against several minutes for the
whole top, and with the abstract of back-top-gr-1 it stops with the same two
errors (run scratch-top-pa-2).

3. Cause
========

The abstract that the flow wrote had every obstruction, on M1 to M6 and the
threshold layers, reach 0.096 um beyond the slice's north edge:

.. code-block:: text

   SIZE 112.32 BY 139.32 ;
   PIN clk     RECT  56.148 139.224 56.172 139.416 ;
   OBS         RECT  0.432 0 111.888 139.416 ;      (each layer)

``write_abstract_lef`` draws the obstructions over the block's bounding box,
and the slice's ``clk`` pin reached past the outline: the floorplan placed it
with its centre on the edge, 0.192 um long. The pin also stood 0.012 um west
of the M5 tracks, whose centres lie at 56.124 and 56.172 um (the router warns
with DRT-0419 for each slice's ``clk``). In the small case:

* with the obstructions ended at the outline, ``bist_done`` had its access
  points, and ``clk`` of the west column's slices had none;
* with ``clk`` moved onto its track (56.160 to 56.184 um) and inside the
  outline as well, every pin of the eight slices had access points, and so
  they had with ``clk`` kept where it was, ended at the outline, and given a
  second shape on the M5 track at 56.22 um (56.208 to 56.232 um), which is
  what section 4 does;
* the top's database of back-top-gr-1, written as DEF and read with the
  latter abstract, passed pin access as a whole (scratch-top-pa-3).

Why only the west column failed was not found. The router computes access
points once for each group of instances with the same offsets to the tracks,
and with the west column moved 36, 54 or 64 nm east in the small case the
failures moved between ``bist_done`` and ``clk`` and between the first two
columns. The abstract with both changes passes at the top's positions; it
was not run at other positions.

4. Changes
==========

The slice's ``clk`` wire comes up on the M5 track at 56.22 um and reaches
the pin by an M6 jog with two vias:

.. code-block:: text

   NEW M5 ( 56220 138828 ) ( * 139280 )
   NEW M6 ( 56160 139280 ) ( 56220 * )
   NEW M5 ( 56220 139280 ) VIA56
   NEW M5 ( 56160 139280 ) VIA56

Moving the pin onto a track meant routing the net again, and the router,
given the one net without wires, routed the whole slice again: its first
pass had 373 violations at half way after 13 minutes, as the slice's own
route did (stopped). So the pin keeps its shape and gets a second one:

* ``eco_block_pins`` (flow/common.tcl) ends each signal pin shape at the
  outline and adds the shapes that the level's settings list in
  ``eco_pin_shapes``. The slice lists one, for ``clk``, on the M5 track of
  its wire at the edge (56.208 139.236 56.232 139.320), which lies on the
  wire's last M5 segment, so no routing changes. The ECO stage
  (flow/eco.tcl) runs it on the routed slice, and the placement-stage
  abstract (flow/abstract.tcl) is written after it, so that the top is
  placed with the pins the routed slice will have:

  .. code-block:: text

     pin clk on M5: 56.148 139.224 56.172 139.416 ended at the outline: 56.148 139.224 56.172 139.320
     pin clk on M5: shape added at 56.208 139.236 56.232 139.320

* ``clip_abstract_obstructions`` (flow/common.tcl) ends each obstruction of
  the written abstract at the outline. In the session that changes the pin
  the abstract still reached past the edge, so both are kept.
* ``make check-slice-pin-access`` runs the small case on the slice's hand-off
  abstract, and ``make check-slice-pin-access-fault`` writes the abstract as
  it was before (``tests/cases/slice_pin_access_fault.py``) and must see the
  check fail on it.

The slice's floorplan still places ``clk`` as before, off its track; the
next build of the slice should place it on a track and inside the outline,
and drop the added shape.

5. Results
==========

* ``make check-slice-pin-access`` on the rebuilt slice's hand-off abstract:
  PASS, every one of the 3,592 signal pins of the eight slices has an
  access point; ``make check-slice-pin-access-fault`` fails the old
  abstract with the same DRT-0073 on ``bist_done`` of ``u_slice0`` and
  ``u_slice4`` (checks-pinaccess-1).
* The slice's ECO stage (back-eco-9) changed only ``clk``; its extracted
  figures equal those before it (SS setup -27.1 ps, FF hold -3.6 ps, both
  corners loaded), and the finished slice reads SS -27.7 ps and FF hold
  -0.6 ps, as before. The hand-off views' mean clock latency is 302.8 ps
  SS, 217.7 ps TT and 169.9 ps FF.
* The top, placed again on the new abstract (flow-top-31), had its tree
  built (back-top-cts-2) and was routed globally with 20 gcells of overflow
  (back-top-gr-2), against 2,528 on the old abstract (back-top-gr-1). Its
  detailed route got through pin access; the router warns with DRT-6000
  ("Macro pin has more than 1 polygon") for each slice's ``clk``, since the
  pin now has two shapes.

6. Not checked
==============

The added shape adds about 0.002 um2 of M5 to the slice's clock input. The
slice's DRC and LVS with it are those of the slice's sign-off run named in
section 5.
