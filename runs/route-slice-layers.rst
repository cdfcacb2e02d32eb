.. ==========================================================================
.. route-slice-layers.rst : slice global-route layer adjustments
.. ==========================================================================

=====================================
Slice global route: layer adjustments
=====================================

The first global route of ``roc_slice`` held back 0.25 of every layer from M2
to M6. It had no overflow, but put most of the demand on the two lowest
layers, as the final congestion report shows:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              266580         86992           32.63%             0 /  0 /  0
    M3              362267        151789           41.90%             0 /  0 /  0
    M4              279457         51013           18.25%             0 /  0 /  0
    M5              314561         41300           13.13%             0 /  0 /  0
    M6              242688           899            0.37%             0 /  0 /  0

Detailed routing of that result took 37 minutes for its first pass on four
threads and left 6,412 violations. M2 and M3 carry the cells' pin access, so
the adjustment now holds back 0.6 of M2 and 0.45 of M3, and 0.2 of M4 to M6.
On the next placement the demand moved up as listed below, again without
overflow.

=========== ================ ================
Layer       0.25 everywhere  0.6, 0.45, 0.2
=========== ================ ================
M2          32.6%            41.2%
M3          41.9%            49.5%
M4          18.3%            28.7%
M5          13.1%            24.3%
M6          0.4%             1.6%
Wire length 240,509 um       257,205 um
Overflow    0                0
=========== ================ ================

The two columns come from different placements (06:14 and 07:30), so the
wire lengths are not comparable. The pin access pass ahead of global routing
was dropped as well, since the map leaves room to spare. Global routing with
its repairs then took 275 s instead of 735 s.

Detailed routing was not faster. Its passes are compared below. The machine
carried more load during the second run, so the times show only that the
layers do not explain the length of the route.

=============================== ================ ================
Figure                          0.25 everywhere  0.6, 0.45, 0.2
=============================== ================ ================
Violations after passes 0 to 3  8797, 1507,      7385, 1004,
                                1051, 36         622, 22
Time of passes 0 to 3           37, 53, 53, 28   46, 63, 51, 32
                                minutes          minutes
Violations at the end           3                3
Wire on M2 / M3                 41,572 / 89,187  31,074 / 75,948
                                um               um
Wire in all                     192,430 um       203,268 um
Whole stage                     13,127 s         14,495 s
=============================== ================ ================

Both runs end with the same three M4 spacing markers at the stacked SRAMs,
which the first routed record describes.
