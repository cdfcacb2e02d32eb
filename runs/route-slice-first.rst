.. ==========================================================================
.. route-slice-first.rst : first routed slice, final database and views
.. ==========================================================================

======================================================
First routed slice: detailed route, finish and views
======================================================

The first detailed route of ``roc_slice`` ran on the global route of
``back-gr-1`` (placement of 06:14, adjustment 0.25 on every layer), with four
threads on a loaded machine. With extraction and reports it took 3 hours
38 minutes and 11.4 GB. The
first three passes took most of it:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 8797.   elapsed 00:37:18
    [INFO DRT-0199]   Number of violations = 1507.   elapsed 00:52:43
    [INFO DRT-0199]   Number of violations = 1051.   elapsed 00:52:39
    [INFO DRT-0199]   Number of violations = 36.     elapsed 00:27:53
    [INFO DRT-0199]   Number of violations = 3.

The three markers left are M4 spacing at the macro columns, where two SRAMs
stand on top of each other with no gap:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:presence_read_data\[192\] inst:u_tag_array/u_macro
        bbox = (17.1280, 84.5760) - (17.1520, 84.6240) on Layer M4

The lowest M4 pin of the upper SRAM (``rd_out[0]``) lies 48 nm above its
edge, so any wire to it passes within the M4 spacing of the lower SRAM's
obstruction. The router cannot fix this. The floorplan must leave a gap of at
least one M4 pitch between SRAMs of a column.

The finish stage filled the rows, wrote the final database, DEF and netlist,
and extracted the parasitics with the kit's rules. The GDS stream and the
views of both corners followed. The results are listed below.

=================================== =====================================
Figure                              Value
=================================== =====================================
Wire length                         192,430 um (M2 41,572, M3 89,187,
                                    M4 38,075, M5 22,692, M6 901)
Router violations                   3 (M4 spacing at SRAM columns)
Setup WNS / TNS, SS, extracted      -44.6 / -161.0 ps
Hold WNS / TNS, SS, extracted       -356.5 / -607.3 ps
Setup WNS, FF, extracted            +90.3 ps
Hold WNS / TNS, FF, extracted       -223.5 / -414.5 ps
Register latency, SS                310 to 411 ps, mean 340 ps
Register latency, FF                178 to 248 ps, mean 195 ps
Clock tree path in the views        295 to 418 ps (SS), 171 to 244 ps (FF)
Area with macros                    8,423 um2, 57% utilization
Run time, peak memory               route 13,127 s, 11.4 GB; finish 230 s,
                                    1.7 GB; GDS 17 s; views 129 s and 94 s
=================================== =====================================

The hold misses are those of ``busy`` and ``clock_stopped`` that the clock
tree record describes. The worst setup path is ``rst_n`` into the root gate's
enable. Slew at routing exceeded the 320 ps limit by up to 8 ps on a few
tracker nets, so global routing now repairs with 10% slew and load margins.

The layout checks of sign-off ran on this database and GDS. Placement,
macros, grid, antennas (the kit has none), DRC and LVS passed, apart from the
rows of the open-items list that no longer fail. Routing failed only on the
three markers above. DRC ran on 36 of the die's 168 windows, and its 11,724
markers all lie in rules that stock blocks break too:

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 1098 s
            fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt
    FAIL  drc          3 of 4 items passed, 2254 s
            fail pending/*: nothing fails under the pending row roc_*:drc: remove the row
            note: 11724 markers lie in 13 rules that stock blocks break too, and are not judged

The SPEF reader could not find the pins of the SRAM clock buffers, whose
instance and net had the same name, so those seven nets were timed without
their parasitics. The buffers now carry a name of their own. This database
also predates the RTL of 07:30 and is a test of the stages, not a result for
hand-off.
