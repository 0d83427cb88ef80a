.. ============================================================================
.. signoff-6.rst
.. Whole sign-off of release 1.3: lane and ECO'd top
.. ============================================================================

================================================
Run signoff-6: whole sign-off of release 1.3
================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone at commit c2d8e2d with an empty build folder,
beside the lock, from 08:40 to 09:34. It rebuilt the lane, release 1.0's top and the ECO on it,
signed off the lane, ran the lane's own checks, signed off the ECO'd top with
``signoff/dtx_top_eco1.toml``, and ran the ECO'd top's own checks, the project's own equivalence
proofs included. The whole command took 3,237 s (54 minutes) and ended with exit 0.

Release 1.3 changes no RTL, constraint, flow script or database of release 1.2. It changes the
lane's bench, the ECO'd top's bench patch (``eco/eco1/30-bench.patch``) and both run lists, so that
each bench runs at any lclk from 1.47456 to 1.6 GHz and every sign-off runs both ends of that range.
It also adds the function's LO range to Ports and Registers (sections 1.2, 1.3, 1.6, 2.3 and 5.2),
the specification and the integration notes, and the targets ``bench-rates`` and ``trial-lane``.
The rebuilt layout equals release 1.2's: every layout figure of section 4 equals run signoff-5's.

2. Verdicts
===========

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The excerpts of both reports are ``runs/signoff-dtx_lane-6.txt`` and
``runs/signoff-dtx_top_eco1-6.txt``. ``signoff/pending`` was empty. The record check passed at both
levels against ``runs/signoff.csv`` without a new recording: the bench's activity windows moved by
at most 0.2% (the top's workload window ends at 5,781 ns against 5,793 ns, because its lclk now runs
0.2% fast) and power by less than 0.1%.

3. Frozen Comparison and Goals of the ECO
=========================================

Against release 1.0's routed top, rebuilt in the same run, the comparison gives the figures of run
signoff-5: no change of ports, pins, pin order, outline or placement outside the listed cells, and
1,886 cells added, 2,095 removed, 5,263 resized, 5,978 moved and 12,154 nets rerouted, each within
its goal.

4. Figures
==========

The main figures of both levels are given below.

=====================================  ============================  ============================
Figure                                 dtx_lane                      dtx_top_eco1
=====================================  ============================  ============================
Setup, func SS                         +27.6 ps                      +30.2 ps (dac0 outputs)
Hold (worst, func and shift)           +14.8 ps                      +9.2 ps
Clock slew, skew, port skew            26.9 ps, 6.2 ps, 3.5 ps       35.4 ps, 23.9 ps, 16.2 ps
Static IR drop                         0.26% (1.8 mV)                2.19% (15.3 mV)
Power at TT                            42.0 mW (estimate, RAMs)      191.0 mW, lanes included
                                                                     (estimate, RAMs)
Die area                               8,132 um2                     56,902 um2
Lines, branches covered                515 of 515, 164 of 166        1,605 of 1,637, 686 of 707
Mutants caught, all and control        29 of 30, 19 of 20            28 of 30, 18 of 20
=====================================  ============================  ============================

5. Bench Runs and Time
======================

Each bench has twelve runs. Eleven run at the design's period, 0.678168 ns, and the twelfth at the
other end of the LO range, 0.625 ns, selected by ``+lclk_end=other``: ``range`` in the lane (the
sequences of ``starts``, ``cfg_race``, ``levels``, ``idle_reset`` and ``table``, a held bbclk reset
with a refill, then ``resets``) and ``adapt_live`` in the top (the adaptation run with all four
lanes streaming through the estimate). The times are the simulator's wall time of each run in this
sign-off, which ran the bench check beside the others at ``-j 8``.

===================  ======  =================  =================
Level                Runs    Total, signoff-6   Total, signoff-5
===================  ======  =================  =================
dtx_lane             12      0.38 s             0.36 s (11 runs)
dtx_top_eco1         12      12.9 s             11.0 s (11 runs)
===================  ======  =================  =================

The top's runs: ``adapt_live`` 4.48 s, ``align_reset`` 2.05 s, ``adapt_gain`` 1.62 s,
``align_band`` 1.52 s, ``align_no_signal`` 1.39 s, ``requests`` 0.67 s, ``adapt`` 0.54 s, and
0.18 s or less for each of the other five. The gate-level runs of the sign-off command (``gatesim``)
passed all twelve runs on the synthesized and final netlists of both levels, the run at 0.625 ns
included.

Both benches also passed every run on the RTL with every lclk at 0.678168, 0.65 and 0.625 ns
(``make bench-rates THREADS=4`` at commit cdf8bd4, 4 minutes): the lane's runs took 0.34, 0.33 and
0.44 s and the top's 12.4, 15.4 and 13.1 s. Runs bench-rates-lane-1 and bench-rates-top-1 give the
windows observed at each rate.

6. Mutant Survivors
===================

The draws are the default ones, unchanged since release 1.1. Survivors in signoff-5 and signoff-6:

==============  ==================  ==================  ====================================
Level           signoff-5           signoff-6           Outcome
==============  ==================  ==================  ====================================
dtx_lane        9, 94               9, 94               kept, with the argument of each in
                                                        run mutants-2, sections 4 and 6
dtx_top_eco1    6, 7, 95, 110       6, 7, 95, 110       kept, as above
==============  ==================  ==================  ====================================

No mutant caught in release 1.2 came back. Run mutants-2, section 6 gives each argument over the
LO range. Top 7's rests on three lclk periods fitting in one bbclk period, with a margin of 1 ps at
0.678168 ns and 159.5 ps at 0.625 ns.

7. Own Checks
=============

``make final-checks-dtx_lane`` and ``make final-checks-eco1`` ran inside ``make signoff`` and passed
with the figures of run signoff-5:

* Lane: no control output unknown after reset, SLVT 15.07%, skew across the lclk trees 11.3 ps,
  insertion of lclk, lclk_div2 and lclk_div4 198.4, 195.3 and 200.0 ps, bbclk skew 4.3 ps and
  insertion 110.7 ps, 16 of 16 scan chains flushed, idle power 3.93% of full load.
* ECO'd top: no control output unknown after reset; SLVT 4.72%; lclk skew in the top 11.3 ps and
  insertion 200.1 to 200.2 ps; bbclk skew 27.2 ps and insertion 279.7 ps; flat timing in both modes
  at SS and FF with no negative slack (worst setup +23.4 ps, worst hold +10.1 ps); 72 of 72 scan
  chains flushed; idle power 5.94% of full load; the combinational miter of the ECO'd netlist
  against the ECO's synthesized netlist (4,563 inputs, 4,780 outputs); and the project's own proofs
  of the ECO's synthesized and routed netlists against the patched RTL, each ending EQUIVALENT.

CI at commit ada12de, which differs from c2d8e2d in documents only, ran from an empty build folder
in a fresh clone with an empty HOME: 29 steps passed and 1 listed miss (release 1.0's full-band
case), in 1,209 s. Its steps include the own proof's check on a changed gate
(``equiv-eco1-fault``), which is not part of ``make signoff``.

8. Not Run
==========

The release bars (``--release``) and ``make generated-docs`` were not run again: the layout and
every hand-off view are release 1.2's (run signoff-5). The sign-off command checked both benches at
0.678168 ns and at 0.625 ns only. The run at 0.65 ns comes from ``make bench-rates`` on the RTL.
The lane's placed trial at 1.6 GHz (run trial-1600-1) is not part of this sign-off, and no layout
was signed off at 1.6 GHz.
