.. ============================================================================
.. g1600-lane-1.rst
.. Lane of the 1.6 GHz grade, placement to detailed route
.. ============================================================================

============================================================
Run g1600-lane-1: the lane at lclk 1.6 GHz, release outline
============================================================

1. Run
======

The lane of the 1.6 GHz grade was built with ``make g1600-lane THREADS=8`` at commit 799079b, in
its own build folder (``build/g1600``). The grade runs the release's flow rules on its own
settings (``flow/dtx_lane_1600/config.mk``) and constraints (``constraints/dtx_lane_1600.func.sdc``).
The release's files are not edited, and the release lane rebuilt from the same make call gave
databases equal to run signoff-6's, byte for byte.

The grade differs from release 1.3 in the following points, each taken from run trial-1600-1.

=====================================  ===============================  ===============================
Item                                   Release 1.3                      Grade
=====================================  ===============================  ===============================
lclk period                            678.168 ps                       625 ps
Synthesis constraints                  the release's                    the release's (same netlist)
Die and core                           from 64% utilization             the release's, given as areas
Pins                                   I/O placer in regions            the release's pin file
``dac_`` output delay at the lane      280 ps                           312 ps (specification, 9.3)
Ideal latency before the tree          250 ps                           200 ps, 175 ps at ``dac_`` flops
``dac_`` capture before the tree       ideal latency                    the lclk pin (no latency)
lclk root buffer                       where the tree builder puts it   beside the lclk pin
``dac_`` output registers              leaves of the lclk tree          four buffers two levels below
                                                                        the branch gate
Setup repair margin                    10 ps                            40 ps
=====================================  ===============================  ===============================

The synthesized netlist is the release's (30,670 cells, 4,975.8 um2 in the release's core of
7,744.6 um2, 64.2%), so repair at 625 ps adds what the paths need. Every stage took seconds.

2. Levers at Global Route
=========================

Each lever was judged at global route, with the grade's constraints and propagated clocks, at SS
with the 5% derate, in one session per corner. The first row is the trial, which used release 1.2's
flow with the period alone changed. The ``dac_`` slack of the trial is restated against the grade's
312 ps (it had +22.7 ps against 280 ps). Each later row adds one lever to the baseline. The builds
ran in scratch folders with the settings given on make's command line, and the last row is the
grade's own setting.

========================================  =========  ========  ==========  =========  ======
Build                                     Register   ``dac_``  ``dac_``    SLVT       Hold
                                          WNS (ps)   (ps)      flop clock  share      (ps)
========================================  =========  ========  ==========  =========  ======
Trial, release 1.2 flow at 625 ps         +16.5      -9.3      198.0       19.9%      +19.1
Baseline: release outline, netlist and    +16.6      +17.2     189.2       24.7%      +19.7
pins, root beside the pin, pin window
Baseline without the root move            +16.6      +12.0     206.0       -          -
Early branch, two buffers                 +18.5      +21.8     177.8       -          -
Repair margin 40 ps                       +33.9      +11.9     199.6       -          -
Early branch (two buffers), margin 40     +40.5      +20.6     194.2       -          -
Early branch (four buffers), margin 40    +40.7      +33.8     183.8       27.6%      +17.7
Early branch (four buffers), margin 50    +51.5      +32.4     188.7       30.8%      -
========================================  =========  ========  ==========  =========  ======

The gains are the following.

- Release outline and netlist with the pin window from placement on: placement sees the
  ``dac_`` paths against the pin (before, the capturing edge took the same ideal latency as the
  launching one and hid the window), so the output registers, inverter and buffer were sized
  and placed for it. With the root move, 26.5 ps over the trial on ``dac_``.
- Root beside the pin: +5.2 ps on ``dac_``, none on register paths. The tree builder had put the
  root 30 um north of the pin, on the way to the branch gate.
- Early branch: +4.6 ps (two buffers) to +13.2 ps (four buffers, with the margin) on ``dac_``.
  Two buffers of 30 upsized registers each took 47 ps. Four buffers take 40 ps, for a flop clock
  of 183.8 ps against 188 to 216 ps for the rest of lclk.
- Repair margin of 40 ps: +17.3 ps on the registers (threshold swaps and sizing that the flow's
  10 ps margin left out). It costs the ``dac_`` paths, whose launching clock repair cannot change,
  until the early branch gives them back.
- A margin of 50 ps gained another 10.8 ps on the registers for 3.2 points of SLVT, 1.2 points
  under the cap. It was not taken, because detailed routing added 2 to 14 ps on every class here and
  the ECO stages need room under the cap.

The floorplan lever was not needed. The multiply, the worst class, moved from +16.5 to +40.7 ps
with threshold swaps and sizing alone. The RTL was not changed.

3. Worst Paths by Class
=======================

The worst setup path of each class is given below at SS (ps), after global route and on the routed
database with the flow's extraction. Classes are chosen by endpoint name as in run trial-1600-1.

================================  ===============  ===============  ===============
Class                             Trial, global    Grade, global    Grade, routed
                                  route            route
================================  ===============  ===============  ===============
Complex multiply                  +16.5            +40.7            +42.5
Envelope and table address        +22.9            +41.1            +45.6
Bin interpolation                 +18.7            +42.1            +48.9
Polar map                         +19.6            +48.4            +50.3
Half-bands                        +19.5            +45.0            +45.9
Sector sequencer                  +164.6           +128.9           +141.0
Table read                        +245.3           +170.6           +174.6
``dac_`` outputs (280 / 312 ps)   +22.7 / -9.3     +33.8            +48.1
================================  ===============  ===============  ===============

The sequencer class lost 35.7 ps to the early branch, which clocks its ``dac_`` registers earlier
than the registers that feed them. The table read lost 74.7 ps for the same reason as the trial's
notes give (the tables hang on the register tree, whose latency fell). Neither comes near
the margin.

The ``dac_`` path on the routed lane runs as follows (SS, ps, the flow's extraction). The output
register is clocked at 170.5 ps, inside the target of 170 to 180 ps.

::

     5.9    5.9  lclk (in)
    21.5   27.4  clkbuf_0_lclk/Y, beside the pin          (BUFx16f_ASAP7_75t_SL)
    42.2   69.6  u_clocks.u_gate_lclk.u_icg/GCLK          (ICGx4_ASAP7_75t_R)
    24.3   93.9  clkbuf_0__130_/Y                          (BUFx16f_ASAP7_75t_SL)
    38.0  131.9  clkbuf_2_2__f__130_/Y                     (BUFx16f_ASAP7_75t_SL)
    36.8  168.7  dac_branch_0/Y                            (BUFx12f_ASAP7_75t_SL)
     1.8  170.5  u_sector_seq.dac_weight_b[4]/CLK          (SDFHx4_ASAP7_75t_SL)
    46.1  216.6  u_sector_seq.dac_weight_b[4]/QN
     7.1  223.8  u_sector_seq._320_/Y                      (INVx3_ASAP7_75t_SL)
    18.6  242.4  output268/Y                               (BUFx6f_ASAP7_75t_SL)
     2.5  244.9  dac_weight_b[4]
          293.0  required (625 - 20 - 312), slack +48.1

4. Routed Lane
==============

Detailed routing ended with no violation. Global route ended with one gcell edge one track over its
adjusted capacity, with free tracks left, as in the release (GRT-9010). The routed lane, timed with
sign-off's extraction (``signoff run ... --only corners,parasitics,slack,clocks,electrical,sdc``),
gave the figures below.

==================================  ================  ================
Figure                              Release 1.3       Grade
==================================  ================  ================
lclk period                         678.168 ps        625 ps
Setup WNS at SS                     +27.6 ps          +44.8 ps
Hold WNS                            +14.8 ps          +10.1 ps
Clock skew, lclk family             -                 19.0 ps (limit 60)
Insertion, lclk / div2 / div4       -                 188.0 / 177.8 / 184.3 ps
Insertion, bbclk                    -                 127.8 ps
SLVT share                          15.07%            27.58% (cap 32%)
Design area, utilization (1)        5,737 um2, 74%    5,874 um2, 76%
Die                                 84.223 x 96.556   84.223 x 96.556
Pins                                -                 the release's, all 229
==================================  ================  ================

The clocks check passed with the 60 ``dac_`` output registers listed as clocked apart for pin
timing. The lane's LEF has the release's size and pins, and equals the release's byte for byte in
run signoff-7. An earlier version of this record said that the obstructions differed, which the
files do not show (review row Y6).
The skew and insertion figures come from the project's clock tree check at SS.

(1) The flow's design area counts the standard cells, the two table macros (561.8 um2) and the
1,161 tap cells (33.9 um2). Sign-off's cell area counts standard cells alone: 5,141 um2 for release
1.3 and 5,278 um2 for the grade in run signoff-7 (review row Y7).

The full sign-off of the grade lane is recorded in the release's sign-off run.

5. Not Run or Not Checked
=========================

Hold was repaired to the flow's 20 ps at placement estimates and came out at +10.1 ps at sign-off,
4.7 ps less than the release. The top's flat timing reads hold inside a lane 4 to 6 ps worse, so
the margin is small. The floorplan and RTL levers of run trial-1600-1 were not tried. Power and IR
drop are in the sign-off run.
