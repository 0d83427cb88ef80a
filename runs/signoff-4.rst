.. ============================================================================
.. signoff-4.rst
.. Whole sign-off of release 1.1: lane and ECO'd top
.. ============================================================================

================================================
Run signoff-4: whole sign-off of release 1.1
================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone at commit 4e0a522 with an empty build folder,
beside the lock, from 22:28 to 23:30. It rebuilt
the lane, release 1.0's top and the ECO on it, signed off the lane, ran the lane's own checks, signed
off the ECO'd top with ``signoff/dtx_top_eco1.toml``, and ran the ECO'd top's own checks
(``make final-checks-eco1``). The whole command took 3,717 s (62 minutes) and ended with exit 0.

Run signoff-3, the same command at commit 3bd15be, had passed every check at both levels but the
ECO'd top's record check: its recorded power (22.8 mW) had been written from a build folder in which
no run of the lane had given the lanes' power, and the run measured 190.99 mW. The figure was renewed
with ``signoff run signoff/dtx_top_eco1.toml --only power --record`` in that clone (commit 7bdc06f),
and signoff-4 was run again from a fresh clone. Every other figure of signoff-3 equals signoff-4's.

2. Verdicts
===========

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The excerpts of both reports are ``runs/signoff-dtx_lane-4.txt`` and
``runs/signoff-dtx_top_eco1-4.txt``. ``signoff/pending`` was empty.

3. Frozen Comparison and Goals of the ECO
=========================================

Against release 1.0's routed top (``build/dtx_top/final/dtx_top.def``, rebuilt in the same run):

=====================================  =============  ===========
Figure                                 signoff-4      Goal
=====================================  =============  ===========
Ports, pins, pin order, outline        0 changes      kept
Placement outside the listed cells     0 changes      kept
Cells added                            1,886          at most 2,000
Cells removed                          2,095          at most 2,500
Cells resized (all of the unit)        5,263          at most 6,500
Cells moved (all of the unit)          5,978          at most 6,500
Nets rerouted                          12,154         at most 12,500
=====================================  =============  ===========

4. Figures of the ECO'd Top
===========================

=====================================  ============================
Figure                                 signoff-4
=====================================  ============================
Setup, func SS (dac0 outputs)          +30.2 ps
Hold (sign-off's worst, func/shift)    +9.2 ps
Clock slew, skew, port skew            35.4 ps, 23.9 ps, 16.2 ps
Clock insertion (sign-off)             251.0 ps
Static IR drop                         2.19% (15.3 mV)
Power at TT, lanes included            191.0 mW (estimate, RAMs)
Die area                               56,902 um2
Synthesized cells                      17,362
Wire length                            314,706 um
=====================================  ============================

5. Own Checks
=============

``make final-checks-dtx_lane`` and ``make final-checks-eco1`` ran inside ``make signoff`` and passed:

* Lane: no control output unknown after reset, SLVT 15.07%, skew across the lclk trees 11.3 ps,
  insertion of lclk, lclk_div2 and lclk_div4 198.4, 195.3 and 200.0 ps, bbclk skew 4.3 ps and
  insertion 110.7 ps, 16 of 16 scan chains flushed, idle power 3.93% of full load.
* ECO'd top: no control output unknown after reset (four states, routed netlists); SLVT 4.72%;
  lclk skew in the top 11.3 ps and insertion 200.1 ps; bbclk skew 27.2 ps and insertion 279.7 ps;
  flat timing in both modes at SS and FF with no negative slack (worst setup +23.4 ps, worst hold
  +10.1 ps); 72 of 72 scan chains flushed; idle power 5.94% of full load; and the ECO'd netlist equal
  to the ECO's synthesized netlist as one combinational miter (``make miter-eco1``).

6. Mutant Survivors
===================

The lane's draw left 6 survivors and the ECO'd top's 4; both bars are met. The top's survivors 6
(an operand bit forced in a sign test of ``u_lms``) and 7 (a configuration hold bit of a lane) are
release 1.0's, with their reasons in ``runs/mutants-1.rst``. Survivors 95 (the live bit of lane 1's
sample path 1 forced on) and 110 (the test of the bridge's request inverted in the logic of
``u_cfg_bridge.chain_b``) were not drawn for release 1.0. One probe was made: the run's compiled
mutant bench, run with ``+test=adapt +signoff_mutant=110``, passes the adaptation run on chain 2,
so under that mutant the chain still reaches the engine. Neither was analysed further, and no better
test was written for them in this run.

7. Release Bars
===============

After the run, ``signoff run signoff/dtx_top_eco1.toml --release -j 8 --out
build/signoff/eco1-release`` in the same clone, on the same databases, gave ``SIGNOFF PASS
dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults`` (23 minutes). The lane's
release bars were not run again in this run; they passed on the same lane in run signoff-1.
