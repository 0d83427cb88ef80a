.. ============================================================================
.. signoff-5.rst
.. Whole sign-off of release 1.2: lane and ECO'd top
.. ============================================================================

================================================
Run signoff-5: whole sign-off of release 1.2
================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone at commit 80f300e with an empty build folder,
beside the lock, from 05:02 to 06:11. It rebuilt the lane, release 1.0's top and the ECO on it,
signed off the lane, ran the lane's own checks, signed off the ECO'd top with
``signoff/dtx_top_eco1.toml``, and ran the ECO'd top's own checks (``make final-checks-eco1``, which
now includes the project's own equivalence proofs ``equiv-eco1-synth`` and ``equiv-eco1``). The whole
command took 4,142 s (69 minutes) and ended with exit 0.

Release 1.2 changes no RTL, constraint, flow script or database of release 1.1. It changes the
lane's bench, the ECO'd top's bench patch (``eco/eco1/30-bench.patch``), Ports and Registers
(sections 1.3, 1.6 and 4.1), the tools' equivalence targets and CI. The rebuilt layout equals
release 1.1's: every figure of section 3 and 4 equals run signoff-4's.

2. Verdicts
===========

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The excerpts of both reports are ``runs/signoff-dtx_lane-5.txt`` and
``runs/signoff-dtx_top_eco1-5.txt``. ``signoff/pending`` was empty.

3. Frozen Comparison and Goals of the ECO
=========================================

Against release 1.0's routed top (``build/dtx_top/final/dtx_top.def``, rebuilt in the same run):

=====================================  =============  ===========
Figure                                 signoff-5      Goal
=====================================  =============  ===========
Ports, pins, pin order, outline        0 changes      kept
Placement outside the listed cells     0 changes      kept
Cells added                            1,886          at most 2,000
Cells removed                          2,095          at most 2,500
Cells resized (all of the unit)        5,263          at most 6,500
Cells moved (all of the unit)          5,978          at most 6,500
Nets rerouted                          12,154         at most 12,500
=====================================  =============  ===========

4. Figures
==========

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
Synthesized cells                      30,668                        17,362
Wire length                            124,779 um                    314,706 um
Lines, branches covered                515 of 515, 164 of 166        1,605 of 1,637, 686 of 707
Mutants caught, all and control        29 of 30, 19 of 20            28 of 30, 18 of 20
=====================================  ============================  ============================

5. Bench Time
=============

The sign-off command's bench check runs every plusargs entry once and asks for all runs to take
under 40 s together. The times below are the simulator's wall time of each run in this sign-off,
read from ``build/signoff/<level>/bench/run.*.log``; the check ran beside the others at ``-j 8``.

===================  ===============  =================  ==============================
Level                Runs             Total, signoff-5   Total, signoff-4 (runs)
===================  ===============  =================  ==============================
dtx_lane             11               0.36 s             under 40 s, not recorded (9)
dtx_top_eco1         11               11.0 s             43 s (10)
===================  ===============  =================  ==============================

The top's runs in signoff-5: ``align_reset`` 2.61 s, ``align_no_signal`` 2.45 s, ``align_band``
2.13 s, ``adapt_gain`` 1.53 s, ``requests`` 0.79 s, ``adapt`` 0.78 s, and 0.27 s or less for each of
the other five. In release 1.1 most of the time went into the four lanes' full-rate clock trees
during the engine's alignment search, which takes 4.5 times as long as release 1.0's estimate. The
bench now disables the lanes while the engine works on a capture, stops each idle lane's LO as
Integration Notes, sections 2 and 3 allow, and runs them again from the LMS step, before the table
update. Every case and comparison stays: the full-band and narrow-band adaptation runs are still
compared bit by bit with the model's words (``ALIGN``, ``LOOP_GAIN`` and every table word). The new
run ``requests`` takes 0.8 s. Before its words that meet a lane's start were added, the top's runs
took 7.2 s together on an otherwise idle machine.

6. Mutant Survivors, Before and After
=====================================

The draws are the default ones of release 1.1, unchanged. Survivors in signoff-4 and signoff-5:

==============  ===========================  =====================  ============================
Level           signoff-4                    signoff-5              Outcome
==============  ===========================  =====================  ============================
dtx_lane        9, 30, 90, 94, 96, 102       9, 94                  30, 90, 96 and 102 caught by
                                                                    the runs table, idle_reset,
                                                                    cfg_race and full_scale
dtx_top_eco1    6, 7, 95, 110                6, 7, 95, 110          kept, with the argument of
                                                                    each in run mutants-2
==============  ===========================  =====================  ============================

Run mutants-2 (``runs/mutants-2.rst``) gives the test that catches each caught survivor and the
cycle-by-cycle argument that keeps each of the others.

7. Own Checks
=============

``make final-checks-dtx_lane`` and ``make final-checks-eco1`` ran inside ``make signoff`` and passed:

* Lane: no control output unknown after reset, SLVT 15.07%, skew across the lclk trees 11.3 ps,
  insertion of lclk, lclk_div2 and lclk_div4 198.4, 195.3 and 200.0 ps, bbclk skew 4.3 ps and
  insertion 110.7 ps, 16 of 16 scan chains flushed, idle power 3.93% of full load.
* ECO'd top: no control output unknown after reset (four states, routed netlists); SLVT 4.72%;
  lclk skew in the top 11.3 ps and insertion 200.1 to 200.2 ps; bbclk skew 27.2 ps and insertion
  279.7 ps; flat timing in both modes at SS and FF with no negative slack (worst setup +23.4 ps,
  worst hold +10.1 ps); 72 of 72 scan chains flushed; idle power 5.94% of full load; the ECO'd
  netlist equal to the ECO's synthesized netlist as one combinational miter (``make miter-eco1``,
  4,563 inputs and 4,780 outputs compared); and the project's own proof of the ECO's synthesized
  netlist (``make equiv-eco1-synth``) and of its routed netlist (``make equiv-eco1``) against the
  patched RTL, each ending EQUIVALENT (exit 0) with ``scan_en`` and ``test_mode`` at 0, registers
  matched freely, and the RAMs and the four lanes (12 boxes) compared at their pins.

The own proof's check on a changed gate (``make equiv-eco1-fault``, exit 1 required) is not part of
``make signoff``. It passed in the CI run at the same commit (step ``equiv-eco1-fault``, 103 s), in
which every other own check also passed: 29 steps passed and 1 listed miss (release 1.0's full-band
case), in 1,565 s from an empty build folder with an empty HOME.

8. Release Bars
===============

After the run, ``signoff run signoff/dtx_top_eco1.toml --release -j 6 --out
build/signoff/eco1-release`` in the same clone, on the same databases, gave ``SIGNOFF PASS
dtx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults`` (29 minutes). The lane's release
bars were not run again; the lane's layout is release 1.0's, on which they passed in run signoff-1.

9. Hand-off Views
=================

``make generated-docs RUN=signoff-5 THREADS=4`` then ran in the same clone (20 minutes). It rebuilt
every hand-off view of both levels and loaded each in the tool that reads it: 23 of 23 pass
(``doc/handoff_views.rst``), with the same file sizes as in run signoff-4. The RF-DAC timing, port
slack and integration tables differ from signoff-4's in their run and commit names only, and the unit
pictures came out byte for byte the same.
