=====================================================
Run eco1-1: timing, clock and fill of the align ECO
=====================================================

1. Finding
==========

The first build of the ECO replaced ``u_adapt.u_align`` with the unit synthesized again from
unchanged RTL, and missed setup at sign-off. The routed checks gave:

::

   setup/func/SS  -0.002398 ns (at least 0), u_adapt.product1[0]$_DFF_P_/QN to
                  u_adapt.u_align.sum_q[39]$_SDFFE_PP0P_/D; 2 of 8183 endpoints miss
   hold/func/SS    0.001213 ns
   FIGURE clock_skew_bbclk 56.2 ps limit 120 PASS
   FIGURE insertion_bbclk 319.7 ps limit 650 PASS

The flow's own final report read -40.7 ps of setup (TNS -250.6 ps), and release 1.0 has 16.9 ps
of bbclk skew and 279.9 ps of insertion.

2. Cause
========

Repair ran once, on placement parasitics, and left +27.3 ps there. A trial that kept this repair
and timed the layout again on its global routes read -67.9 ps, so a single round on placement
estimates cannot hold the margin.

The clock skew came from placement. The new cells were placed at a target density of 0.85 into
the west half of the cleared area (x = 140 to 200 um), while the clock leaves that had served the
unit stand where the release put them, up to x = 259 um. The flops of leaf
``clknet_leaf_52_u_adapt__0755_`` lay up to 104 um from its buffer and were clocked at 312 to
319 ps. Pairing flops to leaves over all pairs, shortest first, brought the skew only to 51.9 ps. A
target density of 0.35 spread the unit, but the top's own bbclk flops still spread over 47 ps,
because many flops were still far from their leaves.

Filler placement fills a cleared area anew, widest cells first, so the decaps did not return to
the places they had held.

3. Fix
======

The ECO's stages now work as follows:

* A flop whose name and cell match a flop of the release takes that flop's place and its clock
  leaf, and is held while the other new cells are placed around it. The remaining flops are paired
  to the remaining leaves, shortest distance first. In the identity ECO 1,705 of 1,772 flops kept
  their places, and 1,430 in the changed unit.
* After the first repair on placement parasitics, the touched nets are routed globally, and
  setup and then hold are repaired on the global-route parasitics with the top's margins (10 ps
  each). Old cells stay held in size and place, new cells are legalized, and only the nets that
  repair changed are routed again.
* Fill and decap cells return to their own places wherever these are free, and filler placement
  closes the gaps that remain.
* Each stage runs again only when the checksums of its inputs and settings change.
* The exceptions of the frozen check are written by the swap, one line and reason for each flow
  cell that it takes out of the release's database.

4. Results
==========

The table compares the first build of the identity ECO with the identity ECO and the changed
unit after the fix. Slacks are sign-off's, with extracted parasitics, except the setup into the
unit after the fix, which the flow's timing of the final database gives for the unit's flops
alone.

==========================================  ================  ================  ================
Figure                                      Identity, first   Identity, fixed   Changed unit
==========================================  ================  ================  ================
Setup, func at SS (ps)                                  -2.4              47.1              79.7
Setup into the unit's flops, SS (ps)                    -2.4             121.0             120.9
Output setup, func at SS (ps)                           30.2              30.2              30.2
Hold, func at SS (ps)                                    1.2              23.6              23.8
Hold, func at FF (ps)                                    1.4               7.7               7.9
Hold, shift at FF (ps)                                   1.4               7.7               7.9
Setup, shift at SS (ps)                               6862.2            6861.3            6861.1
Flow's final setup WNS (ps)                            -40.7                 -              29.9
bbclk skew (ps)                                         56.2              16.4              21.0
bbclk insertion (ps)                                   319.7             279.3             284.1
Cells added by the swap                                 8951              8951              8414
Cells added by repair                                   3062              2143              2200
Cells removed                                           9393              9390              9389
Start cells moved or resized                               0                 0                 0
Nets routed again                                      11084             10501              9903
Router violations                                          0                 0                 0
Global-route edges over derated capacity                  48                 6               121
Fill and decap cells put back in place                     0             18369             18571
Decap area there, before / after (um2)                     -   3172.6 / 3093.4   3172.6 / 3174.2
Drop on VDD / VSS (%)                                      -       1.53 / 1.54       1.53 / 1.54
==========================================  ================  ================  ================

The drop of the identity ECO was read by the drop check alone, and that of the changed unit by
the power and drop checks together (22.8 mW on the workload, of which the lanes and memories
count only what their views state). Both are worst at accumulator 2, at the east end, far from
the unit. A whole sign-off of the release read 2.05% and 2.19% (run signoff-1), worst over lanes
3 and 1, so these figures are not the design's until a whole sign-off of the ECO has run.

Every global-route edge over its derated capacity still has free tracks, and detailed routing
ends with no violation. The setup of the changed unit's worst path into it (from
``u_adapt.product1[0]``, whose ``INVx1`` driver is an old cell) is now set by a chain of full
adders. That driver sees a slew of 31 ps in the identity ECO and 60 ps in the changed unit, so
no buffer was put behind it. The lowest hold at FF is the scan link ``u_adapt.product1[5]`` to
``u_adapt.product1[4]``, outside the unit. The flow's final WNS of the changed unit is that of
the lane's ``dac_phase_a`` output, as in the release, and its report was not kept for the fixed
identity ECO.

5. Not checked
==============

Only the sign-off checks lock, frozen, placement, routing and slack were run on each layout, and
the drop check on the last two. The scan flush of the changed unit passed (72 chains, none broken).
Antenna, electrical, clocks, equivalence, the RTL check, gate-level simulation, DRC, LVS and flat
timing were not run on the ECO.
