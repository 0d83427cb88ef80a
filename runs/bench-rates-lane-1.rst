.. ============================================================================
.. bench-rates-lane-1.rst
.. Lane testbench over the lclk range
.. ============================================================================

===============================================================
Run bench-rates-lane-1: the lane's testbench over the LO range
===============================================================

1. Cause
========

lclk comes from the LO divider and follows the carrier from 1.47456 to 1.6 GHz, while bbclk stays at
491.52 MHz (Ports and Registers, section 1.6). Release 1.2's lane bench derived bbclk from lclk as 3
x lclk x 1.001 and held the start windows of section 1.6 as constants fitted at a ratio of 3. At an
lclk of 0.625 ns it therefore ran bbclk at 1.877 ns (533 MHz), and the sign-off bench check fails on
the clock it applied:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 14 s
           fail clock/bbclk: period_ns is 2.034505; the runs applied 1.876 ns

Each sign-off also ran the lane at its own period only, so the fast end of the range was never
simulated, and the later release slot R + 319 had not been seen in any run.

2. Changes
==========

The bench (``tb/dtx_lane_tb.sv``) was changed as follows, in the commits from 279cd8d to 4cbfd5e.

* bbclk runs at 2.034505 ns x 1.001 whatever lclk is. The 0.1% offset keeps the phase between the
  clocks sweeping at the slow end, where three lclk periods equal one bbclk period. Every edge is
  placed from its ideal time, because the simulator rounds each delay to 1 ps and a half period of
  0.3125 ns would otherwise run lclk at 0.626 ns.
* The windows that depend on r, the bbclk period over the lclk period of the run, are computed from
  the formulas of section 1.6: the first start after a release at 295 + D, with D the first
  multiple of 4 at or after 12 + floor(2r) to 12 + floor(3r), and the start after the beat that meets
  the level at 48 + floor(r) to 59 + ceil(r). The slot grid 4k + 3, the word window 43 to 55, the
  240-cycle readiness, the 13-cycle table read and the 110-cycle cfg_ready bound stay exact.
* The slow source of the run ``levels`` spaces its beats by floor((59 + ceil(r)) / r) + 1 bbclk
  cycles, more than the longest start, in place of a fixed 20. A table write's new word is required
  13 lclk cycles after ``tw_ready`` rises, the read-to-pins latency, in place of 24.
* The bench holds the two ends of the range, 0.625 and 0.678168 ns. With ``+lclk_end=other`` it runs
  lclk at the end away from ``+period_ns``, so one run list serves both speed grades.
* The new run ``range`` takes, after one power-up, the sequences of ``starts``, ``cfg_race``,
  ``levels``, ``idle_reset`` and ``table``, a held bbclk reset that refills the tables, and the
  sequence of ``resets``. It carries every check that counts across a crossing: release offsets and
  the slot grid, the word and beat windows, cfg_ready after resets of both domains, resets in
  mid-traffic and while idle, and table versions against the read cycle.
* Each run prints r, the windows that it checks, and the minimum and maximum of every window that it
  times at the ports.

The design's bench list (``designs/dtx_lane.json``) gains the twelfth run, the most that sign-off
allows. No case, comparison, RTL, constraint or sign-off configuration was changed.

3. Runs and Commands
====================

The runs at 0.65 and 0.625 ns used a design JSON and a sign-off configuration made in the build
folder from the committed ones, not committed:

.. code-block:: sh

   for period in 0.65 0.625; do
     mkdir -p build/rate-$period
     python3 -c "import json, sys; d = json.load(open('designs/dtx_lane.json')); d['clocks'][0]['period_ns'] = d['clocks'][0]['target_ns'] = float(sys.argv[1]); json.dump(d, open(sys.argv[2], 'w'), indent=2)" $period build/rate-$period/dtx_lane.json
     sed "s#^design = .*#design = \"build/rate-$period/dtx_lane.json\"#" signoff/dtx_lane.toml > build/rate-$period/dtx_lane.toml
   done
   signoff run signoff/dtx_lane.toml --only design,bench -j 4 --out build/rate-0.678168/so
   signoff run build/rate-0.65/dtx_lane.toml --only design,bench -j 4 --out build/rate-0.65/so
   signoff run build/rate-0.625/dtx_lane.toml --only design,bench -j 4 --out build/rate-0.625/so
   signoff run signoff/dtx_lane.toml --only design,bench,coverage,mutants -j 4 --out build/so-mut

The run at 0.678168 ns used the committed design JSON with a build folder of its own. All ran at
commit 4cbfd5e. The failure quoted in section 1 is release 1.2's bench and design JSON (commit
01e11f8) run in the same way at 0.625 ns. The window figures of section 5 are the ``window`` lines at
the end of each run's log, grouped by the lclk period on the run's first line, so the run ``range``
counts under the other end.

4. Results
==========

Every run passed at each rate, as the table below gives with the lclk period of the run and the
simulator's wall time. The design and bench checks passed at each rate. The clock check reported lclk
applied at the design's period and at the other end (0.625 or 0.6782 ns), and bbclk at 2.037 ns.

=====================  ======================  ======================  ======================
Run                    design 0.678168 ns      design 0.65 ns          design 0.625 ns
=====================  ======================  ======================  ======================
workload               0.678168  pass 0.028 s  0.65      pass 0.042 s  0.625     pass 0.022 s
idle                   0.678168  pass 0.008 s  0.65      pass 0.007 s  0.625     pass 0.013 s
resets                 0.678168  pass 0.036 s  0.65      pass 0.033 s  0.625     pass 0.017 s
table                  0.678168  pass 0.034 s  0.65      pass 0.016 s  0.625     pass 0.016 s
octants                0.678168  pass 0.019 s  0.65      pass 0.011 s  0.625     pass 0.011 s
idle_reset             0.678168  pass 0.013 s  0.65      pass 0.011 s  0.625     pass 0.013 s
fifo                   0.678168  pass 0.030 s  0.65      pass 0.015 s  0.625     pass 0.015 s
levels                 0.678168  pass 0.014 s  0.65      pass 0.012 s  0.625     pass 0.013 s
full_scale             0.678168  pass 0.005 s  0.65      pass 0.004 s  0.625     pass 0.004 s
starts                 0.678168  pass 0.062 s  0.65      pass 0.053 s  0.625     pass 0.029 s
cfg_race               0.678168  pass 0.086 s  0.65      pass 0.063 s  0.625     pass 0.064 s
range, lclk_end=other  0.625     pass 0.185 s  0.678168  pass 0.127 s  0.678168  pass 0.125 s
All twelve runs        0.52 s                  0.39 s                  0.34 s
=====================  ======================  ======================  ======================

The run ``range`` takes 41 to 44 us of simulated time against the bench's 100 us watchdog. The
twelve runs stay far inside the 35 s of the bench's budget (release 1.2: 0.36 s for eleven runs).

The gate-level check was also run on a lane netlist synthesized in the build folder from the same
RTL (``make $PWD/build/dtx_lane/1_2_yosys.stamp THREADS=4``, then ``signoff run
signoff/dtx_lane.toml --only gatesim -j 4 --out build/gates``). All twelve runs passed on the
synthesized netlist from three random starts and from all ones, the run ``range`` in 1.8 to 1.9 s
of wall time each. The check itself ended in error, because no routed netlist was built.

5. Windows Observed
===================

The windows that the bench timed are given below as the minimum and maximum over all runs at each
lclk period, with the number of events. Cycles are lclk cycles unless bbclk is named. The specified
values are those of Ports and Registers, sections 1.6 and 5.2, and for the top's transfers into an
awake lane, section 2.3.

=====================================  ============  ===============  ===============  ===============
Window                                 Specified     0.678168 ns      0.65 ns          0.625 ns
                                                     (r 3.0030)       (r 3.1331)       (r 3.2585)
=====================================  ============  ===============  ===============  ===============
Release to start, ready early          315 or 319    315 (39)         315-319 (13)     315-319 (26)
Of these at 319                                      0                1                10
Release to start, otherwise            315 or more   507-4751 (15)    535-4963 (11)    555-5151 (13)
Release to every start, modulo 4       3             3 (174)          3 (62)           3 (118)
Release to word and beat, ready early  240 at most   49-88            50-92            53-99
Word to start                          43 to 55      43-54 (72)       43-54 (24)       43-54 (48)
Beat to start                          51 to 63      52-59 (18)       53-62 (6)        52-60 (12)
cfg_ready after held bbclk reset       110 bbclk     6-75 (5)         71 (1)           6-67 (3)
cfg_ready after bbclk reset pulse      110 bbclk     10-92 (6)        9-89 (2)         9-85 (4)
cfg_ready after sts_lrst falls, bbclk                0-2 (52)         0-2 (24)         0-2 (38)
lrst_n low to sts_lrst, bbclk                        2-3 (42)         2-3 (14)         2-3 (28)
Release to sts_lrst low                              15-17 (55)       15-18 (25)       15-18 (40)
Table read of new word after write                   2-28 (36)        2-30 (12)        2-31 (24)
Configuration words, awake, bbclk      8 (2.3)       8 (418)          8 (139)          8 (281)
Table words, awake, bbclk              10 (2.3)      10 (21)          10 (7)           10 (14)
Cut to rest                                          1-58 (51)        1-60 (17)        1-59 (34)
=====================================  ============  ===============  ===============  ===============

The later slot R + 319 is seen at 0.65 and 0.625 ns and not at 0.678168 ns, where the share of
phases that gives it is 0.3%. The bbclk reset maxima come from a live lane, which drains first, and
the 6-cycle minima from the idle lane refilled in the run ``range``. The 110-cycle bound keeps 18
bbclk cycles of margin at the slow end and 25 at the fast end. Transfers count as awake when the lane
is not idle, neither reset is asserted or shown in ``sts_lrst``, and the lclk side is past its
latest exit from reset. A word taken just after ``sts_lrst`` falls waits for the lclk side and took
up to 16 bbclk cycles. The word window never reached 55, and the beat window reached neither 51 nor
63 in these runs.

6. Mutants
==========

The lane's draw was run again with the default seed, as in run signoff-5. The totals and survivors
are unchanged, and the four survivors of release 1.1 that release 1.2 caught stay caught (30 by the
run ``table``, 90 by ``idle_reset``, 96 by ``cfg_race``, 102 by ``full_scale``).

==============  ===============  ===============  =============  ====================
Run             All              Control          Survivors      Coverage
==============  ===============  ===============  =============  ====================
signoff-5       29 of 30         19 of 20         9, 94          515 of 515 lines,
                                                                 164 of 166 branches
this run        29 of 30         19 of 20         9, 94          515 of 515 lines,
                                                                 164 of 166 branches
==============  ===============  ===============  =============  ====================

The arguments of both survivors are in run mutants-2, section 4. Over the lclk range they hold as
follows.

* Lane 9 (test enable inverted at the full-rate gate) changes only idle power. Its argument counts
  lclk edges alone: 255 gate-open drain cycles before idle, and a gate enable that rises one cycle
  after ``idle`` falls. The wake and flush requests from bbclk reach the root group through the
  same synchronizers in both designs, so no step compares an lclk interval with a bbclk one. It
  holds unchanged from 0.625 to 0.678168 ns with the same cycle counts, the drain lasting 159.4 ns
  at the fast end and 172.9 ns at the slow end.
* Lane 94 (a live bit of path 1 loading in reset) needs the lclk reset to last at least two gated
  edges, after which the bit equals the design's. Release 1.2's argument counted nine. By section
  1.6 the lclk domain leaves reset D = 20 or 24 cycles after the release edge at every rate of the
  range, and the full-rate gate is forced open from the cycle after the reset is raised, so every
  path sees at least 20 gated edges in reset. That is a margin of at least 18 edges at both ends,
  12.5 ns at 0.625 ns and 13.6 ns at 0.678168 ns. The two-cycle lclk resets of the runs ``starts``
  and ``range`` show no difference at either end.

7. Not Run or Checked
=====================

* The mutant check ran on the committed design JSON only, so its twelfth run is the one at 0.625 ns.
  It was not repeated on the JSONs of 0.65 and 0.625 ns. Gate-level runs were made with the
  committed design JSON on the synthesized netlist only, and not on a routed netlist.
* The runs ``workload``, ``idle``, ``octants``, ``fifo`` and ``full_scale`` run at the other end
  only when the design's period is that end (they passed at 0.625 ns here), because the run
  ``range`` leaves them out.
* r = 3.0 exactly was not simulated, since bbclk always runs 0.1% slow. Section 1.6 gives the beat
  window there as 51 to 62.
* The share of phases that gives R + 319 is observed but not checked. The counts are small and the
  restart phases are not drawn uniformly.
* The top's bench and the timing of the lane at 0.625 ns are outside this run.

8. Spacing Checks
=================

After this run, Ports and Registers gave the transfer spacing in the lane's own sections (1.2 and
1.3) as well as in section 2.3, so the bench now checks what it had only observed: configuration
words 8 bbclk cycles apart when the lane is awake, and table words 10 apart to an awake lane and 11
to an idle one (``sts_idle`` at 1, no reset and no word crossing). The three rates were run again at
commit fe933c5 with the commands of section 3, each in its own output folder.

===========  ============  ==================  =====================================
Design JSON  Runs passing  Simulator time (s)  Table words to an idle lane, spacing
===========  ============  ==================  =====================================
0.678168 ns  12 of 12      0.51                11 (133 seen)
0.65 ns      12 of 12      0.38                11 (133 seen)
0.625 ns     12 of 12      0.32                11 (133 seen)
===========  ============  ==================  =====================================
