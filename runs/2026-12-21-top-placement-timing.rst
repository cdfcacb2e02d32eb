.. ==========================================================================
.. 2026-12-21-top-placement-timing.rst : top's two long paths fixed in RTL
.. ==========================================================================

=================================
Top placement timing in the RTL
=================================

The top's placement of run flow-top-13 missed setup at SS by 59.3 ps in
``func`` and ``bist``, against -50 ps allowed at this stage. Two path
families were behind it, a router entry word into the idle control's wake
register and the synchronized core reset to the far slices. Both were
changed in the RTL, and the top was synthesized and placed again on three
threads with the slice abstract and timing views of the routed slice of
f528ffe (run flow-top-14, commit 00c846f). Timing is the flow's own report
at SS with 5% OCV, estimated wires and ideal clocks. Two more placements
(runs flow-top-15 and flow-top-16) tried a fence for the idle control on
the same netlist, with the top's settings changed in a scratch checkout
only, and a last one (run flow-top-17) took one more cell off the wake path.

1. Cause
========

The wake path ran from the port register through the region hash (four
XOR levels), the credit select of the hashed slice, the send decision and
the slice decode (OA31 and AND3 at fanout 21) into the wake OR. The wake
register had been placed in the spine below slice 7, about 400 um from the
router, so the last wire took about 400 ps.

.. code-block:: text

   flow-top-13
     u_router/g_port[0].g_entry[0].word[72]$_DFF_P_/QN     72.3
     u_router/_3229_/Y (XNOR2x2)                          212.7
     u_router/_3264_/Y (OA31x2, fanout 21)                377.4
     u_router/_3476_/Y (AND3x4, fanout 21)                468.2
     u_router/_3654_/Y (AO21x2)                           603.8
     u_idle_ctrl/_163_/Y (OA21x2)                        1005.4
     u_idle_ctrl/wake[7]$_SDFF_PN0_/D   required  946.1   slack -59.3

The core reset left its synchronizer in the south channel at x = 92 um and
was buffered along the spine to every slice's reset pin, whose setup in the
slice's timing view is 342.3 ps. The same net fed the counters' clock-gate
enables in the registers at the north-west corner.

.. code-block:: text

   flow-top-13
     u_reset_sync/u_core_sync/sync_out$_DFF_P_/QN           84.8
     wire23644/Y (BUFx24, fanout 25)                       336.8
     wire23642/Y (BUFx24)                                  547.0
     u_slice7/rst_n                     required  627.7   arrival 660.6   slack -32.8
     u_slice3/rst_n                     required  627.7   arrival 653.8   slack -26.0

2. Fix
======

The router now hashes the region and decodes both completion slots from the
arriving word, ahead of the port register, and keeps the result as one-hot
slice targets beside each skid entry. Send, steering, credits and the wake
start from these registers. The input path takes the hash instead, with the
400 ps input delay of the link edge, and has 56.1 ps of slack at its worst
(a slot's kind bits) and 189.9 ps through the hash.

The synchronized core reset is registered once more beside each slice and
each unit of the top (``roc_reset_copy``, 16 copies), all loaded from the
second synchronizer stage at the same edge. The divider keeps the
synchronizer's output, because its hold is defined on both synchronizers.
Copies of the second stage would have kept the reset timing at the ports,
but a first stage that is still settling could then be read differently by
different copies, and the crossing check allows a first stage to feed only
the next stage. The outputs therefore take their reset values at the fourth
``clk`` edge after ``rst_n`` falls instead of the third. The interface
specification, section 8, states the new edge with its reason, and the
bench's reset window starts one cycle later to match.

3. Result
=========

The placement after the fix is compared with the one before in the table
below.

===================================== ============== ==============
Figure                                flow-top-13    flow-top-14
===================================== ============== ==============
Commit                                beb8ec6        00c846f
WNS, ``func`` and ``bist``            -59.3 ps       -3.2 ps
TNS, ``func`` and ``bist``            -131.0 ps      -6.2 ps
WNS, ``shift``                        +950.7 ps      +954.3 ps
Hold, ideal clocks                    +16.3 ps       +17.6 ps
Router to wake register, worst        -59.3 ps       +41.7 ps
Core reset to ``u_slice7/rst_n``      -32.8 ps       +432.7 ps
Core reset to ``u_slice3/rst_n``      -26.0 ps       +450.5 ps
Core reset into ``u_regs``, worst     -6.3 ps        +339.0 ps
Synchronizer to the farthest copy     none           +585.0 ps
Cells after placement                 26,591         26,537
Cell area                             5,005.3 um2    5,025.0 um2
Global-route overflow, gcells         29,721         30,258
Wire length                           1.41 m         1.42 m
===================================== ============== ==============

Every copy was placed beside its load, for example the copy of slice 3 at
(440.6, 155.5) um beside the slice's reset pin at (444.9, 152.7) um. The
wake register of slice 7 moved from the spine to the north channel beside
the slice's wake pin, so its worst path is now the router's credit count
through seven cells and about 400 ps of wire, with 593 ps of slack left on
the register's output.

.. code-block:: text

   flow-top-14
     u_router/credit[9]$_SDFFCE_PN0P_/QN                   96.9
     u_router/_3934_/Y (OR3x1)                            366.4
     u_idle_ctrl/_163_/Y (OA21x2)                         796.9
     u_idle_ctrl/wake[7]$_SDFF_PN0_/D   required  931.6   arrival 889.9   slack +41.7

The worst paths of run flow-top-14 are the home-agent port's registers to
the west slices and a scan output. Paths of the same kind were listed in run
flow-top-13 at -1.8 to +7.2 ps.

.. code-block:: text

      -3.2 ps  7 levels  u_ha_port/g_landing[2].srsp_word_held[16]$_DFF_P_/QN -> scan_out[9]
      -2.1 ps  7 levels  u_ha_port/harsp_valid[0]$_SDFFCE_PN0P_/QN -> u_slice0/harsp_valid
      -1.0 ps  6 levels  u_ha_port/hasrsp_ready[4]$_SDFFCE_PN0P_/QN -> u_slice4/hasrsp_ready
      +0.9 ps  6 levels  u_ha_port/hasnp_valid[0]$_SDFFCE_PP0P_/QN -> u_slice0/hasnp_valid
      +1.2 ps 14 levels  u_ha_port/rsp_error$_SDFFCE_PN0P_/QN -> u_regs/increment[21]$_SDFF_PN0_/D

4. Fence of the idle control
============================

A fence was tried as the other way to shorten the wake path, with the
idle control placed in the west channel beside the router. Both runs used the
netlist of run flow-top-14 and changed only the ``link_west`` region of the
top's settings, which was not committed.

Run flow-top-15 fenced the eight wake registers alone. It failed by
250.2 ps, because the OA21 in front of each register, which merges the
router's and the home-agent port's wake, is not part of the fence and stayed
where global placement had put it. The wire now went east and back:

.. code-block:: text

   flow-top-15
     u_router/_3625_/Y (OR3x2)          at (1.9, 226.3)     359.3
     u_idle_ctrl/_120_/Y (OA21x2)       at (360.2, 155.8)   777.5
     u_idle_ctrl/wake[3]$_SDFF_PN0_/D   at (0.5, 227.6)    1138.3   slack -250.2

Run flow-top-16 fenced the whole idle control. The router's wake paths left
the list, but the long wire moved to the home-agent side of the OR, whose
registers sit in the east channel, and to the idle control's
``active_next``, which the home-agent port's clock-gate enables read:

.. code-block:: text

   flow-top-16
      -3.0 ps  7 levels  u_ha_port/harsp_valid[0]$_SDFFCE_PN0P_/QN -> u_slice0/harsp_valid
      +3.8 ps  8 levels  u_ha_port/head_valid$_SDFFCE_PP0P_/QN -> u_idle_ctrl/wake[7]$_SDFF_PN0_/D
     +20.1 ps 11 levels  u_idle_ctrl/active_next$_SDFF_PN0_/QN -> u_ha_port/_4134_/ENA

The three placements are compared below.

===================================== ============== ============== ==============
Figure                                flow-top-14    flow-top-15    flow-top-16
===================================== ============== ============== ==============
Fence of the idle control             none           wake flops     whole unit
WNS, ``func`` and ``bist``            -3.2 ps        -250.2 ps      -3.0 ps
TNS, ``func`` and ``bist``            -6.2 ps        -692.6 ps      -4.9 ps
Worst path into a wake register       +41.7 ps       -250.2 ps      +3.8 ps
Cells after placement                 26,537         26,630         26,546
===================================== ============== ============== ==============

The wake register merges sources at both ends of the die, so a fence at
either end leaves one of them on a wire across it. No fence is proposed, and
the register stays free to sit beside its slice's wake pin, where its output
keeps more than 380 ps of slack.

5. Registered credit flag
=========================

The cell that turned each credit count into its nonzero flag was the first
on the worst wake path of run flow-top-14. The flag is now a register beside
the count, loaded with the compare of the count's next value, so the two
always agree (commit ed278cc). The top was placed again without its global
route (run flow-top-17).

===================================== ============== ==============
Figure                                flow-top-14    flow-top-17
===================================== ============== ==============
Commit                                00c846f        ed278cc
WNS, ``func`` and ``bist``            -3.2 ps        -7.3 ps
TNS, ``func`` and ``bist``            -6.2 ps        -12.0 ps
WNS, ``shift``                        +954.3 ps      +937.1 ps
Worst path into a wake register       +41.7 ps       +66.5 ps
Core reset copies to the slices       +432.7 ps      +405.3 ps
Core reset copy into ``u_regs``       +339.0 ps      +205.9 ps
Cells after placement                 26,537         26,427
Cell area                             5,025.0 um2    5,039.1 um2
===================================== ============== ==============

The worst wake path now starts at a port's read pointer, which selects the
head entry for the send decision at a fanout of 27. The top's worst paths
are again the home-agent port's, which moved by a few picoseconds between
the two placements:

.. code-block:: text

   flow-top-17
      -7.3 ps  7 levels  u_ha_port/g_landing[3].srsp_word_held[7]$_DFF_P_/QN -> scan_out[9]
      -4.7 ps  6 levels  u_ha_port/hareq_ready[0]$_SDFFCE_PN0P_/QN -> u_slice0/hareq_ready
      +3.4 ps  7 levels  u_ha_port/hasrsp_ready[0]$_SDFFCE_PN0P_/QN -> u_slice0/hasrsp_ready

6. Function
===========

Both levels' benches pass at the new RTL (runs bench-top-5 and
bench-slice-4, and bench-top-6 and bench-slice-5 with the credit flag), with
the hit latency of 7 cycles and 128.0 GB/s unchanged. The mutants of the top
are caught at 27 of 30 and 16 of 20 at commit 00c846f (run bench-mut-top-4),
and were not run again with the credit flag. ``make reset-xcheck`` passes with no unknown output after
reset in its four phases. It judges outputs from five cycles after power-up,
one cycle after the copies have made them known.

7. Not checked
==============

The figures rest on the slice abstract and timing views and on estimated
wires with ideal clocks, and are estimates. All four placements used the
top floorplan of commit d23f203 (die about 508 by 318 um) and were not
repeated on a later floorplan. The top's clock tree and routing
were not run, so the wake register's margin against the skew between the
router and the register, and the copies' hold with a built tree, are not
known. The crossing check runs on a final netlist and was not run, so the
copies behind the core synchronizer are not yet judged by it. The scan shift
simulation was not rerun, although the 16 copies now sit on the top's
chains.
