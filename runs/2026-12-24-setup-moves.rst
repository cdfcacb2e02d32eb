.. ==========================================================================
.. 2026-12-24-setup-moves.rst : slice ECO plan and the top's gate enables
.. ==========================================================================

======================================================
Setup closure of the slice and the top's gate enables
======================================================

Figures come from the runs named with them (rows of ``runs/runs.csv``).
Both levels missed setup on the repaired RTL at the enables of clock gates
whose clock arrives well ahead of the registers' mean: the slice by 4.6 ps
at sign-off (final-slice-12) and the top by 131.0 ps at global route
(back-top-gr-17).

1. Slice ECO plan
=================

The ECO stage's plan on the routed database of back-route-14 had put one
clock buffer ahead of the snoop queue's gate ``u_recall/_4752_`` and refused
the rest (back-eco-17). Three rules of the plan, not the routing, held it
back:

- A hold pad on a capture pin needed 50 ps of setup in hand before it was
  tried. The register of ``queue_region[37]`` was 1.1 ps short of the 8 ps
  hold margin with 37.8 ps of setup, so the second buffer was refused.
- A clock buffer was refused whenever the gate's registers launched a path
  under the 15 ps aim, even where that path had more slack than the enable
  it was to mend (``_4753_``: launch 12.2 ps, enable -2.2 ps).
- The leaf swaps in the OR tree of ``busy`` were judged on the worst input
  alone, and the tree's depths were exchanged along with its inputs. With
  two inputs at 1.4 ps no swap improved the worst, and the third input was
  never offered a shallow pin.

The plan now measures each pad and keeps it while the pin keeps 5 ps of
setup, judges a clock buffer on the worst of the enable, the launch paths
and the padded pins against the enable's slack before the buffer, bounds
the registers at 45 ps from the mean (sign-off's limit is 50 ps, and the
last route moved the plan's farthest gate by under a picosecond), judges
tree swaps on all inputs worst first, and keeps each pin's depth. The tree
procedures moved to ``flow/timing_moves.tcl``, shared with the top.

A first trial swapped the failing gates to SLVT, which shortens ICGx1's
setup time at SS by 6 to 7 ps (back-eco-18 and back-eco-19, both stopped).
It was dropped, because the plan keeps clock cells off SLVT and the
project's slvt-share check counts gates among them. The runs are listed
below.

============= ===================================== =========================
Run           Plan                                  Result
============= ===================================== =========================
back-eco-17   rules as before (final-slice-12)      plan -4.2 ps, final -4.6 ps
back-eco-18   SLVT gates judged against the target  plan -4.2 ps, stopped
back-eco-19   SLVT gates judged on enable/capture   plan -3.6 ps, stopped
back-eco-20   LVT only, pads measured at target     plan -4.2 ps, stopped
back-eco-21   launch against the enable, bound 45   plan -3.7 ps, stopped
back-eco-22   pads kept at 5 ps                     busy 1.4 ps after swaps, stopped
back-eco-23   depth kept per pin                    plan +12.9 ps, ECO +6.3 ps
============= ===================================== =========================

The plan of back-eco-23 put 15 clock buffers ahead of 14 gates (two ahead of
``_4752_``, whose registers stand 40.1 ps from the mean), 127 hold pads,
three swaps in the tree of ``busy`` and 40 sizings, and took 12 hold buffers
out::

    eco setup: busy$_SDFF_PN1_/D: input1655/Y takes _223_/C at input1768/Y
      (depth 1 for 4), worst input 1.4 ps to 25.0 ps
    eco setup plan: 2 endpoints left under 15.0 ps:
      busy$_SDFF_PN1_/D -3.6 ps     (before its tree's swaps)
      u_recall/_4753_/ENA 12.9 ps

The ECO route ended with no marker (1,990 s on eleven threads). The table
below follows the slice from the ECO to its final database.

=============== ================= ============ ==================================
Run             Stage             Setup (SS)   Hold (FF) and notes
=============== ================= ============ ==================================
back-eco-23     ECO               +6.3 ps      +2.5 ps, no marker
final-slice-13  final             +5.9 ps      +9.5 ps, leakage 0.2299 mW at SS
=============== ================= ============ ==================================

Sign-off on final-slice-13 passes every check (signoff-slice-16, 22 minutes
on five threads)::

    SIGNOFF PASS roc_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

It reads setup +5.8 ps at SS, hold +9.4 ps, port registers within 38.9 ps
of the mean, and 22.58 mW at full load. The run before it
(signoff-slice-15) failed only because the pending row of the slice's
slack had nothing left to cover.

2. Top gate enables
===================

At the top the five endpoints of back-top-gr-17 were enables of the
home-agent port's gates. The enable of ``_4233_``, the channel state gate
of the home-agent responses, ORs the eight slices' ``hasrsp_valid`` with the
port's own register bits in four OR levels, and synthesis, which does not
know that the slice outputs arrive across the die, had put u_slice4's valid
at the deepest level. The RTL's own gates are RVT (ICGx2), with 77 ps of
setup time at a snoop entry gate against about 45 ps for LVT.

The core hold pass of the tree stage (``flow/cts_hold.tcl``) now makes two
moves before its setup repair on derated wires: an RVT gate whose enable
misses takes the LVT flavour where the worse of its enable and its
registers' capture setup gains, and the latest input of an OR or AND tree
is exchanged with a shallower one while the inputs, worst first, gain.
After the hold repair the gate swaps are tried again with 40 ps in hand,
since hold buffers land on input paths into gate enables.

A trial on copies of the top's placement with the views of final-slice-12
(scratch-top-moves-2, without the second gate pass) swapped 20 gates to LVT
and made 6 tree swaps::

    setup moves: u_ha_port/_4233_/ENA: u_ha_port/wire25145/Y takes
      u_ha_port/_4179_/B (depth 1 for 5), worst input -463.6 ps to -188.4 ps

Its global route had no overflow and missed setup at SS by 24.7 ps (TNS
-48.1 ps) on 5 endpoints, against 131.0 ps at back-top-gr-17: ``ha_rsp_valid``
into ``_4230_`` (-24.7 ps, through an inverter and two AND4 cells behind a
31 ps hold buffer) and ``ha_snp_valid`` into four snoop entry gates (-9.1 to
-2.7 ps) that had not been under the margin when the moves ran.

The build of the committed flow, with the views of final-slice-13 and the
second gate pass after the hold repair, is listed below.

=============== ================= ============ ==================================
Run             Stage             Setup (SS)   Notes
=============== ================= ============ ==================================
flow-top-41     placement         -8.6 ps      as flow-top-40
back-top-cts-17 tree, hold passes -88.3 ps     24 moves before the repair, 3 gate
                                               swaps after it; FF hold +14.8 ps
back-top-gr-18  global route      -31.3 ps     0 overflow, 4 endpoints, TNS
                                               -44.3 ps
=============== ================= ============ ==================================

The second pass moved three snoop entry gates to LVT, their enables from
+17.1, +31.3 and +35.9 ps to +62.1, +80.2 and +118.4 ps on the kit's wires.
At global route ``ha_rsp_valid`` into ``_4230_`` is left at -31.3 ps. That
gate is an LVT gate of synthesis, and its enable passes an inverter and two
AND4 cells, which are no tree of like gates, behind a hold buffer.

3. Top route and sign-off
=========================

The top was routed in detail from back-top-gr-18 on eleven threads beside
CI (back-top-route-8, 4,003 s). Thirteen passes left 261 markers::

    20313 7463 6396 1464 841 652 513 437 372 337 316 294 261

Of these, 219 are 'Rect Only' on M4 and M5 where the clock trunk's nets
(``clock_centre_net``, ``clock_column*_net``) turn along the spine at y
about 165 um. Those nets carry the clock plan's wide rule, 0.048 um on M4
and M5 and 0.064 um on M6 and M7. Both are even multiples of the layers'
minimum widths, which the kit's deck forbids, and sign-off's DRC reads 344
markers of width and bend rules on them. The rest are shorts and spacing on
M6 at the east edges of ``u_slice3`` and ``u_slice7`` beside the home-agent
port's fence, and a few on M3 against the rails. The rule needs odd
multiples of the minimum widths, or spacing alone, before the next route.

Sign-off on final-top-4 with the views of final-slice-13 (signoff-top-5)
passed 22 checks and failed only on the pending row of the levels check,
which had nothing left to cover once the slice passed. With the row removed
the run ends in SIGNOFF OPEN with 23 checks passing (signoff-top-6). The
open checks are listed below.

============ ==========================================================
Check        Figure (signoff-top-5)
============ ==========================================================
slack        setup -84.0 ps at SS on 99 of 10,824 endpoints (1.808 ns),
             worst ``u_slice5/hasrsp_valid`` into a landing gate; FF hold
             -6.1 ps on ``scan_in[8]``; shift hold +38.6 ps
clocks       clk port registers up to 70.0 ps from the mean (37 over
             50 ps); the handshake gate's registers 108.0 ps from
             ``axil_clk``'s mean; 10 clock pins at 110.1 ps at TT
electrical   191 pins over 320 ps of slew at SS, worst 709.2 ps
routing      the 261 router markers
drc          344 width and bend markers at the trunk's wide wires
lvs          3 shorts at the router's markers
============ ==========================================================

Setup at sign-off is 52.7 ps worse than at global route, on the wires
across the die into the home-agent port and the router. Flat timing, the
power ratios and the IR maps of the project's own checks were not run on
this build.
