.. ============================================================================
.. empty-build-1.rst
.. The targets of the README's Use table from an empty build folder
.. ============================================================================

=======================================================================
Runs empty-build-1 and empty-build-2: every Use target from empty
=======================================================================

1. Runs
=======

Before commit 2899fff, ``make eco1`` stopped at the ECO's input stamp in an empty build folder,
since the ECO read release 1.0's routed top and lane and no rule built them. Commit 2899fff names
their ``final/`` copies as prerequisites of that stamp, makes the grade top's repair depend on the
ECO'd top and the release lane's views in the same way, gives the routed levels' own-check targets
their routed files (the grade's at its pinned thread count), and makes the power breakdown stop
with a message where a sign-off folder is missing. The release levels' RTL, constraints, flow
scripts and rules were not changed. Commit 9863c4b adds the lane's GDS to the checksums of the
ECO's last stage (section 4). The last run of the layout sequence, after every target below, took
2 s and ran no stage.

Both runs were made from a fresh clone with ``build`` linked to an empty folder:

* **empty-build-1**, commit 2899fff: ``make check-views THREADS=8``, once, exit 0 in 820 s. Each
  remaining target of the Use table then ran in the same folder, one after another (section 5).
* **empty-build-2**, commit 9863c4b: ``make check-views THREADS=8``, once, exit 0 in 868 s, beside
  the own checks of empty-build-1. The Hand-off Views document that it wrote is the committed
  one.

In a third fresh clone at 2899fff, ``make eco1`` alone, at the default thread count (6), built
release 1.3's lane, release 1.0's top and the ECO from an empty folder in 205 s.

2. Steps
========

The times come from the dates of each stage's last file. Release 1.3's top is the ECO'd top.

=================================================  ================  ================
Step                                               empty-build-1     empty-build-2
=================================================  ================  ================
Release 1.3's lane to GDS                          61 s              68 s
Lane views, three corners                          9 s               11 s
Release 1.0's top to GDS                           64 s              74 s
ECO to GDS                                         38 s              45 s
Release 1.3's top views and RF-DAC views           204 s             221 s
The grade's lane to GDS and views                  97 s              85 s
The grade's top to GDS                             76 s              75 s
The grade's top views and RF-DAC views             233 s             248 s
Both hand-offs and the load check                  38 s              41 s
Whole command                                      820 s             868 s
=================================================  ================  ================

The load check passed 46 of 46 views in both runs, and 26 of 26 hand-off files equal the files
that the sign-off configurations name.

3. Equality with run signoff-8
==============================

Run signoff-8's build folder is no longer at hand. The reference is the build that wrote Hand-off
Views at commit 46ceed4 after signoff-8, from the same files; that document records that its DEF,
SDC, LEF and Liberty hand-off files have signoff-8's checksums and every view signoff-8's size. Its
hand-off DEF and GDS files still have the checksums printed in that document, GDS included, whose
stream dates are unique to one write, so the folder compared is that build.

Every DEF, netlist, SPEF, SDC, LEF, Liberty and GDS file under the layout folders (release lane,
release top, ECO, both grade levels and both hand-offs; logs, objects and the ECO's source copy
left out) was compared byte for byte with ``cmp``: 305 files in each run.

================================================  =====  ==========================================
Files                                             Count  Result
================================================  =====  ==========================================
DEF, netlist, SPEF, SDC, LEF, Liberty             274    byte-equal in both runs
GDS (three copies per level, and the hand-offs)   19     same size; every record equal except the
                                                         dates of the library and structure records
RF-DAC Liberty views (build and hand-off copies)  12     only the commit in the header comment
================================================  =====  ==========================================

The databases (``6_final.odb``) of the release lane, release top and ECO are byte-equal too.
The routed netlists have signoff-8's sizes and instance counts (Hand-off Views); their checksums
in signoff-8 were not recorded, so their byte equality is shown against the reference build only.

The default thread count gives release 1.3 the same layout: in the clone built with 6 threads, the
lane's, release 1.0 top's and ECO'd top's DEFs and netlists and the lane's slow Liberty view equal
those built with 8.

The documents that ``generated-docs`` and ``generated-docs-g1600`` wrote to a folder of their own
(``DOC_DIR``) equal the committed ones except in the run and commit that they name. The committed
RF-DAC Output Timing document also has a title rule one character longer than its generator now
writes. Both unit pictures equal the committed ones byte for byte.

4. Stamps follow content
========================

In the folder of empty-build-1, the layout targets ran again with no stage (section 5). In the
scratch clone built by ``make eco1`` alone, in this order:

* With ``flow/scripts/top_final.tcl`` touched, only release 1.0's top's last step ran again (18 s).
  The ECO's input stamp kept its checksums, and no ECO stage ran.
* With four bytes added to the lane's GDS, the release top's last step ran and the ECO's placement
  ran again with the same result, so its routing stayed. The ECO's fill and GDS stage did not run,
  because its checksums left out the lane's GDS, which its GDS takes in: a lane rebuilt with other
  shapes and the same abstract would have reached release 1.0's GDS but not the ECO'd top's.
* Commit 9863c4b adds the lane's GDS to that stage's inputs. With it, the next make ran the fill
  and GDS stage, an unchanged make after it ran no stage, and four more bytes in the lane's GDS
  ran the release top's last step, the ECO's placement and the ECO's fill and GDS.

5. Targets
==========

``make -n`` is no dry run for these rules. The synthesis stamp is written after the netlist, so
``-n`` lists every later stage as due even when make would run none, and a recipe line that calls
make runs for real under ``-n``. The order of each target was therefore read from ``make -n`` in
a second empty folder at 2899fff, as far as its first recursive make; each target was then run in
the built folder of empty-build-1, where a layout that was already up to date must not run again.
The layout sequence is ``make final-dtx_lane abstract-dtx_lane final-dtx_top eco1 g1600-layout``.

=================================================  ===============================================  =====================================================
Target                                             Run                                              Outcome
=================================================  ===============================================  =====================================================
``make check-views``                               from empty, both runs                            exit 0; 820 s and 868 s; 46 of 46 views, 26 of 26
                                                                                                    files equal
``make eco1``                                      from empty, default threads                      exit 0, 205 s; same files as with 8 threads
the layout sequence under Use                      ``-n`` from empty; run when built (twice)        order: release lane, lane views, release top, ECO,
                                                                                                    grade lane, grade top; exit 0 in 1 s and 2 s, no
                                                                                                    stage ran
``make handoff``                                   ``-n`` from empty; run when built                order: release lane, release top, ECO, top views,
                                                                                                    RF-DAC views; exit 0 in 1 s (copies)
``make handoff-g1600``                             ``-n`` from empty; run when built                order: release lane, grade lane, release top, ECO,
                                                                                                    grade top; exit 0 in 2 s (copies)
``make generated-docs RUN=empty-build-1``          run when built, ``DOC_DIR`` of its own           exit 0 in 801 s; documents as in section 3
``make generated-docs-g1600 RUN=empty-build-1``    run when built, ``DOC_DIR`` of its own           exit 0 in 867 s; documents as in section 3
``make final-checks-dtx_lane``                     ``-n`` from empty; run when built                order: lane, then the checks; exit 0 in 291 s, every
                                                                                                    figure as in signoff-8 (SLVT 15.07%, idle 3.93%)
``make final-checks-eco1``                         ``-n`` from empty; run when built                order: lane, release top, ECO, then the checks;
                                                                                                    exit 0 in 1,439 s; 198 of 198 figures pass, as in
                                                                                                    signoff-8 (SLVT 4.72%, idle 5.94%); miter and both
                                                                                                    proofs equivalent
``make final-checks-g1600-lane``                   ``-n`` from empty; run when built                order: release lane, grade lane at 8 threads, the
                                                                                                    checks; exit 0 in 343 s; figures as in signoff-8
                                                                                                    (SLVT 8.23%, lclk skew 34.7 ps, idle 3.12%)
``make final-checks-g1600-top``                    ``-n`` from empty; run when built                order: release lane, grade lane, release top, ECO,
                                                                                                    grade top, at 8 threads, then the checks; exit 0 in
                                                                                                    1,543 s; 198 of 198 figures pass, as in signoff-8
                                                                                                    (flat lclk0 +10.0 ps, SLVT 2.01%, idle 4.84%);
                                                                                                    miter and proof equivalent
``make power-breakdown-record RUN=empty-build-1``  run when built, with no sign-off folder          stops with exit 2 and "build/signoff/dtx_lane_1600
                                                                                                    holds no power check; make signoff RUN=name writes
                                                                                                    it"; stays open
``make signoff RUN=run``                           ``-n`` from empty; ``-n`` with ``MAKE=echo``     not run: it is a sign-off run of 163 minutes.
                                                   when built                                       Order: release lane, lane views, release top, ECO,
                                                                                                    grade lane, grade top, the sign-off runs, the own
                                                                                                    checks, the grade's documents. Run signoff-8 ran it
                                                                                                    from empty at a0e1d2e; its own rule is unchanged
                                                                                                    since
``make ci``                                        CI from a fresh clone, empty HOME                at 9863c4b: 40 passed, 1 listed miss, 0 failed,
                                                                                                    1,713 s, beside the own checks of empty-build-1;
                                                                                                    at 1bb42d1, alone: the same in 1,803 s
=================================================  ===============================================  =====================================================

6. Left open
============

* ``make power-breakdown-record`` and ``make power-breakdown`` break down a sign-off run's own
  power check, which only ``make signoff`` writes, so they do not build from an empty folder.
* ``make g1600-top`` alone needs the grade's lane first; it is not in the Use table, and
  ``g1600-layout`` builds both at the grade's thread count.
* ``make -n`` misleads on these rules, as section 5 says. No rule was changed for it.
* Two makes in one build folder at once may race on a stage's checksum file, which each writes as
  ``.new`` and then keeps or moves. This was read from the rules and not tried; the runs here went
  one at a time in each folder.
* The netlists' checksums in run signoff-8 were not recorded (section 3).
