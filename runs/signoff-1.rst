===========================================
Run signoff-1: whole sign-off at one commit
===========================================

1. Run
======

The repository was cloned afresh at commit 59b0e6f, ``build`` was linked to an empty folder, and
``make signoff THREADS=8`` was run once. It synthesized and laid out both levels to GDS, wrote the
lane's views, and ran the sign-off command and the project's own checks on the lane and then on
the top. It started at 07:36 and ended after 3,361 s (56 minutes) with exit 0. ``make -j4
generated-docs RUN=signoff-1 THREADS=4`` then built every hand-off view from the same databases,
loaded each in the tool that reads it, and wrote the generated documents (247 s). The load check
was run once more alone (38 s) so that its table names the clean commit, because the regenerated
integration tables had marked the tree as changed. ``make checks`` (RTL four-state and latency) was
run in the same clone afterwards.

Both levels give SIGNOFF PASS, the lock check included, and every own check passes. The layout is
that of commit 11de665 (run top-route-7c). Commits after 59b0e6f change documents and run records
only.

2. Sign-off Command
===================

The lane's report ends as below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  macros       7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  corners      11 of 11 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  crossings    12 of 12 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  bench        13 of 13 items passed, 247 s
   PASS  constrained  19 of 19 items passed, 254 s
   PASS  clocks       28 of 28 items passed, 254 s
   PASS  sdc          21 of 21 items passed, 254 s
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  gatesim      18 of 18 items passed, 287 s
   PASS  power        4 of 4 items passed, 359 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  rtl          7 of 7 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's report ends as below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  electrical   13 of 13 items passed, 65 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  corners      11 of 11 items passed, 66 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  crossings    12 of 12 items passed, 85 s
   PASS  clocks       16 of 16 items passed, 209 s
   PASS  constrained  19 of 19 items passed, 209 s
   PASS  exceptions   3 of 3 items passed, 210 s
   PASS  sdc          25 of 25 items passed, 212 s
   PASS  routing      5 of 5 items passed, 225 s
   PASS  bench        15 of 15 items passed, 228 s
   PASS  gatesim      14 of 14 items passed, 233 s
   PASS  macros       15 of 15 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  power        8 of 8 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  rtl          7 of 7 items passed, 366 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1134 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check of either level is on the pending list. The checks marked not applicable have nothing to
judge here: no ECO freezes anything, the kit has no antenna rules, no rebuilt view and no fault are
listed, and the lane holds no hardened block for the levels check.

3. Own Checks
=============

The lane's checks (``make final-checks-dtx_lane``) gave the figures below.

::

   FIGURE unknown_outputs_dtx_lane 0 ports limit 0 PASS
   FIGURE slvt_share 15.07 % limit 32 PASS
   FIGURE clock_skew_lclk_trees 11.3 ps limit 60 PASS
   FIGURE insertion_lclk 198.4 ps limit 650 PASS
   FIGURE insertion_lclk_div2 195.3 ps limit 765 PASS
   FIGURE insertion_lclk_div4 200.0 ps limit 765 PASS
   FIGURE clock_skew_bbclk 4.3 ps limit 120 PASS
   FIGURE insertion_bbclk 110.7 ps limit 650 PASS
   FIGURE scan_chains_failing 0 chains limit 0 PASS
   FIGURE idle_power_share_dtx_lane 3.93 % limit 15 PASS

The top's checks (``make final-checks-dtx_top``) gave the figures below. Flat timing is shown for
lane 0 where the four lanes give the same figure, and the shift mode's setup and SS hold rows are
left out (all pass, the least at 6,848.9 ps and 26.4 ps).

::

   FIGURE unknown_outputs_dtx_top 0 ports limit 0 PASS
   FIGURE slvt_share 3.20 % limit 32 PASS
   FIGURE clock_skew_lclk_trees_u_lane0 11.2 ps limit 60 PASS
   FIGURE insertion_lclk0 174.8 ps limit 650 PASS
   FIGURE clock_skew_lclk_trees_u_lane1 11.2 ps limit 60 PASS
   FIGURE insertion_lclk1 174.8 ps limit 650 PASS
   FIGURE clock_skew_lclk_trees_u_lane2 11.2 ps limit 60 PASS
   FIGURE insertion_lclk2 174.8 ps limit 650 PASS
   FIGURE clock_skew_lclk_trees_u_lane3 11.2 ps limit 60 PASS
   FIGURE insertion_lclk3 174.8 ps limit 650 PASS
   FIGURE clock_skew_bbclk 27.8 ps limit 120 PASS
   FIGURE insertion_bbclk 279.9 ps limit 650 PASS
   FIGURE wns_setup_func_ss_bbclk 88.1 ps limit 0 PASS
   FIGURE wns_setup_func_ss_lclk0 23.4 ps limit 0 PASS
   FIGURE wns_setup_func_ss_lclk0_div2 116.6 ps limit 0 PASS
   FIGURE wns_setup_func_ss_lclk0_div4 53.4 ps limit 0 PASS
   FIGURE wns_setup_func_ss_pclk 3848.9 ps limit 0 PASS
   FIGURE wns_hold_func_ff_bbclk 9.8 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk0 14.6 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk0_div2 18.7 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk0_div4 18.5 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk1 16.9 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk1_div2 18.7 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk1_div4 19.0 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk2 17.5 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk2_div2 18.7 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk2_div4 18.5 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk3 15.9 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk3_div2 18.3 ps limit 0 PASS
   FIGURE wns_hold_func_ff_lclk3_div4 17.6 ps limit 0 PASS
   FIGURE wns_hold_func_ff_pclk 11.3 ps limit 0 PASS
   FIGURE scan_chains_failing 0 chains limit 0 PASS
   FIGURE idle_power_share_dtx_top 5.93 % limit 15 PASS

The scan flush passed all 72 chains of the top (16 of the lane alone), with no chain broken,
losing or inverting bits. ``make checks`` gave no unknown control output on the RTL of either
level, and a latency of 16 lclk cycles from the last half-band to the RF-DAC pins at both path
counts (limit 20).

4. Figures
==========

The main figures of the run are given below. Slacks are the sign-off command's, on its own
extraction.

===========================================  ==============  ==============
Figure                                       dtx_lane        dtx_top
===========================================  ==============  ==============
Setup slack, func, SS                        +27.6 ps        +30.2 ps
Hold slack, func and shift, FF               +14.8 ps        +9.6 ps
Outline                                      84.2 x 96.6 um  371.0 x 153.4 um
Die area, goal                               8,132 um2       56,902 um2
Placed cells                                 34,412          23,281
Router violations, DRC deck violations       0, 0            0, 0
Full-load power at TT                        42.0 mW         191.0 mW
Static IR drop, worse rail                   0.26%           2.19%
===========================================  ==============  ==============

5. Release Bars
===============

The sign-off command was then run with ``--release`` on both levels of the same checkout, each into
a folder of its own, without rebuilding. Both end as below.

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. What Was Not Run
===================

The sign-off command's early checks and the floorplan check run in CI and were not part of this
run. Figures through the fakeram macros (paths into the RAMs, power and drop) rest on their single
typical view and are estimates.
