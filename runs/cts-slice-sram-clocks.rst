.. ==========================================================================
.. cts-slice-sram-clocks.rst : slice clock tree, SRAM clocks and repair
.. ==========================================================================

====================================================================
Slice clock tree: SRAM clocks and the registers beside the root gate
====================================================================

The first tree of ``roc_slice`` was built with the six SRAMs taken off
``slice_clk`` and each clock pin connected afterwards to the nearest leaf net
of the ungated register tree. The leaves of that tree lie in the middle of the
slice, so the west SRAMs hung on wires up to 98 um long. Way 0 of the presence
array was clocked at 568 ps against a register mean of 365 ps (SS), which
gave the 242 ps of skew in the tool's report:

.. code-block:: text

    326.10         network latency u_output/response_entry[1][35]$_DFFE_PP_/CLK
           567.69  network latency g_presence[0].u_presence/u_macro/clk
           241.58  skew

Each SRAM now gets a buffer of its own (``BUFx8``, LVT) at its clock pins.
With the buffer fed from the leaf net itself, the SRAMs came out 64 to 88 ps
after the register mean, because the buffer adds a stage. Fed from the net
above the leaf, they came out 35 to 76 ps after it. The rest is the wire from
the middle of the slice to the west column.

The tree builder also delays the two ungated registers beside the root gate
(``busy`` and ``clock_stopped``) to the insertion delay of the gated tree.
Clocking them with the gate instead was tried on the second placement. Before
repair it cleared their hold misses from ``wake`` and ``idle_en``, but broke
setup at ``busy`` by 345 ps, because ``cmd*_valid`` reaches it with a budget
counted from the mean register arrival, and scan hold from ``busy`` by 314 ps.
The balanced tree was kept.

Hold repair then put 14 buffers on the ``wake`` net ahead of its branch to the
root gate, and that path missed setup by 308 ps. The nets into the gate's
enable are now marked dont_touch for hold repair, and the loads of ``wake``
that do not lead to the gate move behind a buffer of their own. That version
has not run yet.

The results are listed below. The runs started from three placements of the
RTL as it changed (05:58, 06:14 and 07:30), so the comparison is indicative
only. The third placement brought a combinational path from ``rst_n`` to
``hasnp_ready``, which no repair can meet.

=============================== ================ ================ ================
Figure                          Leaf net only    Buffer on leaf   Buffer above
                                                                  leaf, held cone
=============================== ================ ================ ================
Register mean latency, SS / FF  365 / 202 ps     386 / 216 ps     375 / 210 ps
Register latency, SS            not measured     356 to 417 ps    349 to 415 ps
SRAM latency, SS                up to 568 ps     449 to 473 ps    410 to 451 ps
Setup WNS / TNS, SS             -31 / -157 ps    -77 / -352 ps    -364 / -872 ps
Setup WNS, FF                   100 ps           86 ps            -330 ps
Hold WNS / TNS, SS              -374 / -558 ps   -339 / -637 ps   -323 / -615 ps
Hold WNS, FF                    -235 ps          -215 ps          -195 ps
Hold buffers                    161              1,024            3,614
Cell area                       8,580 um2        8,399 um2        8,644 um2
Run time, peak memory           662 s, 1.3 GB    525 s, 1.2 GB    413 s, 1.1 GB
=============================== ================ ================ ================

Of the 3,614 hold buffers of the third run, 1,130 drive scan inputs (SI) and
612 data inputs of flops, and 1,036 stand in chains. A scan path from Q to SI
has no logic, so it needs buffers wherever the chain joins a flop to one
clocked later by more than the clock-to-output (about 50 ps) less the 16 ps
of uncertainty and margin. The register arrivals spread over 66 ps.

The misses that remain after repair come from the budgets and the RTL, not
from the tree.

* ``rst_n`` reaches the root gate's enable (clocked 43 ps after the pin) with
  a budget of 500 ps counted from the mean register arrival (412 ps). That
  leaves 38 ps for the wire and the OR, against about 110 ps needed
  (-78 ps at SS).
* ``wake`` and ``idle_en`` are budgeted from the clock at the pin, and reach
  ``busy`` and ``clock_stopped``, which sit at the full insertion delay. Both
  need about 340 ps of hold delay at SS. ``busy`` has room for it (366 ps of
  setup slack at the wake input of its first OR), but the repair does not
  insert it. ``clock_stopped`` samples the root gate's own enable term, which
  also carries ``rst_n``, so a delay there breaks setup. Only a separate
  enable term for that register, or a register ahead of it, can fix it.
* Inputs with 700 ps budgets that end on clock-gate enables (``snp_ready``,
  ``hareq_ready``) lose the gate's lead on the register mean, about 100 ps
  (-28 to -48 ps). ``rst_n`` does the same at the fine-grained gates of the
  third placement (-35 to -61 ps).
* In the third placement ``hasnp_ready`` follows ``rst_n`` through logic
  alone. Its input budget (500 ps) and output budget (700 ps) add up to more
  than the period, so the path misses by 364 ps at SS and 330 ps at FF
  whatever the layout.
