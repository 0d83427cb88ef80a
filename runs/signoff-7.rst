.. ============================================================================
.. signoff-7.rst
.. Whole sign-off of release 2.0: both grades of the lane and the top
.. ============================================================================

=========================================================
Run signoff-7: whole sign-off of release 2.0, both grades
=========================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone at commit 357a7f4 with an empty build folder,
beside the lock, from 14:25 to 16:32. It rebuilt release 1.3's lane, release 1.0's top and the
ECO on it, and the 1.6 GHz grade's lane and top, then signed off the four configurations in turn,
each followed by its own checks. The whole command took 7,576 s (126 minutes) and
ended with exit 0. Two CI runs ran beside it at a lower priority: one at this commit (40 passed, 1
listed miss, 2,973 s), and one at commit f1cb13d, which changes only CI and the split of the grade
top's own checks (40 passed, 1 listed miss, 1,638 s).

Release 1.3's layout came out equal to run signoff-6's: the routed DEFs of the lane and the ECO'd
top have the same checksums. The grade's lane and top came out equal to the builds of runs
g1600-lane-1 and g1600-top-1 (the port-buffer stage at commit f3e779f), which were made with the
same thread count.

2. Verdicts
===========

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dtx_lane_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top_1600: 31 passed; not applicable: antenna, rebuilt, faults

The excerpts of the reports are ``runs/signoff-dtx_lane-7.txt``, ``runs/signoff-dtx_top_eco1-7.txt``,
``runs/signoff-dtx_lane_1600-7.txt`` and ``runs/signoff-dtx_top_1600-7.txt``. ``signoff/pending``
was empty. The record check passed for all four against ``runs/signoff.csv``: release 1.3's rows
are signoff-6's, and the grade's were written by full runs of each grade configuration with
``--record`` on the same databases (the lane built at commit 799079b, the top at commit f3e779f).

3. Figures
==========

The main figures of the four configurations are given below.

=====================================  ===============  ===============  ===============  ===============
Figure                                 dtx_lane         dtx_top_eco1     dtx_lane_1600    dtx_top_1600
=====================================  ===============  ===============  ===============  ===============
lclk period                            678.168 ps       678.168 ps       625 ps           625 ps
Setup, func SS                         +27.6 ps         +30.2 ps         +44.8 ps         +50.9 ps
Hold (worst, func and shift)           +14.8 ps         +9.2 ps          +10.1 ps         +9.2 ps
Clock slew, skew, port skew (ps)       26.9, 6.2, 3.5   35.4, 23.9,      28.6, 17.3, 8.0  35.4, 23.8, 16.2
                                                        16.2
Static IR drop, worse rail             0.26%            2.19%            0.36%            2.43%
Power at TT (estimates, RAMs)          42.0 mW          191.0 mW         46.6 mW          209.4 mW
Die area                               8,132 um2        56,902 um2       8,132 um2        56,902 um2
Cell area                              5,141 um2        3,190 um2        5,278 um2        3,213 um2
Bench runs, total                      0.32 s           12.7 s           0.40 s           20.5 s (1)
Lines, branches covered                515 of 515,      1,605 of 1,637,  515 of 515,      1,605 of 1,637,
                                       164 of 166       686 of 707       164 of 166       686 of 707
Mutants caught, all and control        29 of 30,        28 of 30,        29 of 30,        28 of 30,
                                       19 of 20         18 of 20         19 of 20         18 of 20
=====================================  ===============  ===============  ===============  ===============

(1) The top's bench ran beside the CI run of section 1, whose function checks run the same bench;
alone it took 12.3 s in the recording run of the grade's top. The grade's top is timed by sign-off
with the lanes by their Liberty views. The project's flat
timing, with the lanes' netlists and parasitics inside the top, is in section 5.

4. Mutant Survivors
===================

The draws are the default ones. Both grades run the same RTL and benches, and give the same
survivors as release 1.3: lane 9 and 94, top 6, 7, 95 and 110. Each is kept with its argument in run
mutants-2, sections 4 and 6. Top 7's rests on three lclk periods fitting in one bbclk period, which
holds with 159.5 ps to spare at 625 ps, the grade's period for eleven of its twelve runs.

5. Own Checks
=============

``make final-checks-dtx_lane``, ``final-checks-eco1``, ``final-checks-g1600-lane`` and
``final-checks-g1600-top`` ran inside ``make signoff`` and passed. Release 1.3's gave signoff-6's
figures. The grade's, at lclk 625 ps:

* Lane: no control output unknown after reset, SLVT 27.58%, skew across the lclk trees 19.0 ps,
  insertion of lclk, lclk_div2 and lclk_div4 188.0, 177.8 and 184.3 ps, bbclk skew 15.7 ps and
  insertion 127.8 ps, 16 of 16 scan chains flushed, idle power 3.40% of full load.
* Top: no control output unknown after reset; SLVT 6.07%; lclk skew in each lane 19.0 ps and
  insertion 189.6 to 189.7 ps; bbclk skew 35.7 ps and insertion 288.2 ps; flat timing in both modes
  at SS and FF with no negative slack (worst setup +18.2 ps on lclk1_div4, +42.7 ps on lclk0 to
  lclk3; worst hold +10.1 ps on bbclk at FF); 72 of 72 scan chains flushed; idle power 5.26% of full
  load; the combinational miter of the grade top's netlist against the ECO's synthesized netlist;
  and the ECO'd top's own proof on the grade top's routed netlist, ending EQUIVALENT.

The four RF-DAC groups of the grade's top keep +69.5 ps at SS and +130.1 ps at FF, timed flat
(``make g1600-rfdac-doc RUN=signoff-7`` on this run's build, RF-DAC Output Timing, 1.6 GHz Grade).

6. Not Run
==========

The release bars (``--release``) were not run for either grade. The hand-off views of release 1.3
are release 1.2's (run signoff-5), and ``make generated-docs`` was not run again. The grade's
timing views of the lane were written by the flow and read by the grade's top, and its RF-DAC view
was generated, but the grade has no ``make handoff`` of its own and its views were not loaded by
``make check-views``.
