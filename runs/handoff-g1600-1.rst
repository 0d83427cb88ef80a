.. ============================================================================
.. handoff-g1600-1.rst
.. Hand-off views and documents of the 1.6 GHz grade
.. ============================================================================

==================================================
Run handoff-g1600-1: hand-off of the 1.6 GHz grade
==================================================

1. Run
======

The run took the databases of run signoff-7 (commit 357a7f4, all four configurations) in a copy of
that run's build folder, at commit 728f141 with ``THREADS=4``. The copy came from another clone, so
its stage checksums named that clone's paths. They were rewritten to this clone's paths with the
same checksums, and the sources were dated before the build, so that make found every layout stage
up to date. No layout stage ran.

The commands were ``make handoff-g1600`` (14.5 s, of which 12 s for the grade top's three views)
and then ``make generated-docs-g1600 RUN=signoff-7 COMMIT=357a7f4``, which took 1,284 s. Its steps
are given below.

===================================================  ========
Step                                                 Time
===================================================  ========
Release 1.3's top views, three corners               18 s
Release 1.3's RF-DAC views, three flat sessions      315 s
Both hand-offs, with the grade's layout check        2 s
Load check of both grades (46 views, 4 jobs)         74 s
RF-DAC timing document of the grade                  under 1 s
Port slacks of the grade, four flat sessions         871 s
Layout and scan tables of the grade                  3 s
===================================================  ========

2. Results
==========

The check passed 46 of 46 views, and 26 of 26 hand-off files equal the files that the sign-off
configurations name. Release 1.3's rows of Hand-off Views equal release 1.2's, sizes included. The
grade's top views have release 1.3's pins and outline (652 LEF pins, 676 Liberty pins, 371.034 x
153.360 um). The RF-DAC Output Timing document of the grade came out equal to the committed one,
and the grade's layout and scan tables equal release 1.3's in every row.

The port slacks of the grade that differ most from release 1.3's are compared below, functional
mode, worst port of each group.

============================  ===========  ============
Group                         Release 1.3  1.6 GHz grade
============================  ===========  ============
dac0 to dac3, setup at SS     +32.0 ps     +69.5 ps
dac0 to dac3, hold at FF      +153.8 ps    +130.1 ps
scan_lclk0 to 3 inputs, SS    +53.3 ps     +18.2 ps
scan_bbclk outputs, SS        +740.9 ps    +685.2 ps
apb inputs, hold at FF        +11.4 ps     +11.4 ps
============================  ===========  ============

The scan inputs keep their 300 ps budget against a period of 625 ps, so they lose what the period
loses. Every port meets its budget in both modes.

3. Fault
========

The check was run on a copy of the grade's hand-off folder whose lane GDS had one byte of its
library date changed, so that the file still reads as a valid GDS. It ended with exit 1:

::

   FAIL  1_6_GHz  dtx_lane  dtx_lane.gds  dtx_lane_1600 [files] gds: differs, sha256 bf219f99d527 against 0947a82c49f9; ...
   check_views: 22 of 23 views pass, report build/tamper-work/handoff_views.rst

A configuration that is missing, does not parse, or names no ``[files] def`` stops the check with
exit 2 before any session starts.

4. Not Run
==========

No whole ``make signoff`` was run, so the release bars were not run on any configuration. The
changed ``signoff`` target was checked with ``signoff validate`` on the four configurations and by a
run of make whose shell only logged the commands. Note that ``make -n signoff`` is no dry run here:
the own checks call make inside a shell line, which ``-n`` executes, and such a run started the
ECO'd top's own checks until it was stopped. The grade's pictures (``make g1600-images``) were not
made again.
