.. ============================================================================
.. trial-1600-1.rst
.. Placed trial of the lane at lclk 1.6 GHz
.. ============================================================================

==============================================================
Run trial-1600-1: the lane at lclk 1.6 GHz, to global route
==============================================================

1. Run
======

The lane was built with release 1.2's flow through synthesis, floorplan, placement with repair, the
clock tree with its repair, and global route, with lclk at 625 ps (1.6 GHz, 3.2 GS/s at the
RF-DAC) instead of 678.168 ps. Nothing else changed: the same RTL, flow settings and scripts, setup
uncertainty of 20, 40.7 and 81.4 ps on lclk, lclk_div2 and lclk_div4, hold uncertainty of 8 ps,
SS with 5% OCV, scan flops and clock gates in, and bbclk and pclk at their own periods. Detailed
routing was not started.

The run used commit ac7280a, at which the lane's constraints are written for any lclk period by
``make trial-lane LCLK_PS=625``. The target writes a copy of the functional constraints into its own
build folder (``build/trial-lclk625``) and runs the flow there up to ``grt-dtx_lane`` on that copy.
The release constraints are not edited, so release 1.2 rebuilds as before. The copy differs from
them in four lines.

=====  ================================================================  ===========
Line   Release 1.2                                                       Trial
=====  ================================================================  ===========
11     ``set lclk_period 678.168``                                       ``625``
108    ``set_max_delay -ignore_clock_latency 678.0`` on the raw resets    ``625.0``
115    the same bound from bbclk to the lclk family                      ``625.0``
116    the same bound from the lclk family to bbclk                      ``625.0``
=====  ================================================================  ===========

The three bounds are written as one lclk period in the release, so they follow the period. The
divided clocks are generated from lclk, so they run at 1250 and 2500 ps without a change. The
uncertainties are written as literal values and stay, since they exceed 3% of the new periods.

The same target with ``LCLK_PS=678.168`` writes a copy equal to the release constraints byte for byte
and rebuilds the release lane in ``build/trial-lclk678.168``. That build gives 30,670 synthesized
cells, 34,412 cells and 15.07% SLVT at global route, as release 1.2 does, and is timed below with
the same commands as the trial, as a like-for-like reference.

Both builds ran with ``THREADS=8``. The stage times of the trial are given below, from the flow's
logs and the databases' times.

=====================================  ============  ===============
Stage                                  Trial (s)     Reference (s)
=====================================  ============  ===============
Synthesis                              8             9
Floorplan, macros, taps and grid       10            10
Placement with repair                  17            23
Clock tree and repair after it         16            19
Global route with its repair           8             6
Whole target                           60            68
=====================================  ============  ===============

2. Timing Commands
==================

Every figure below comes from OpenSTA in the layout tool, on the saved databases (``3_place.odb``
and ``5_1_grt.odb``) and the trial's copy of the constraints, with one corner's libraries loaded in
each session. The placed database is timed with the constraints' ideal latency of 250 ps on the
lclk family, and the routed one with propagated clocks on the global routes. A session at SS runs
the following commands.

::

   read_liberty <each SS library of the flow's SLOW_LIB_FILES, RVT, LVT, SLVT and the table>
   read_db build/trial-lclk625/dtx_lane/5_1_grt.odb
   source $FLOW_HOME/platforms/asap7/setRC.tcl
   set ::clock_tree_built 1                       ;# left unset on 3_place.odb
   source build/trial-lclk625/dtx_lane.func.sdc
   estimate_parasitics -global_routing            ;# -placement on 3_place.odb
   find_timing_paths -path_delay max -to [get_clocks lclk] \
     -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack
   report_checks -path_delay max -from <start> -to <end> -format full_clock_expanded \
     -fields {input_pin slew cap fanout} -digits 1

Hold is read in the same way at FF (``FAST_LIB_FILES``, ``-path_delay min``), and power at TT with
``report_power``. WNS is the worst endpoint of a capturing clock and TNS the sum over its failing
endpoints. A session took 1 to 3 s.

3. Slack by Clock
=================

The lane's slack by capturing clock is given below, after placement and after global route, with
setup at SS and hold at FF. TNS is 0 wherever no endpoint fails.

============  ==========  ==========  ==========  ==========  ==========  ==========
Clock         Placed                              Global route
------------  ----------------------------------  ----------------------------------
\             Setup WNS   Setup TNS   Hold WNS    Setup WNS   Setup TNS   Hold WNS
============  ==========  ==========  ==========  ==========  ==========  ==========
lclk          -2.8        -4.5        +0.6        +16.5       0           +20.0
lclk_div2     +102.0      0           +6.6        +102.1      0           +20.0
lclk_div4     +23.1       0           +7.6        +57.4       0           +20.0
bbclk         +473.9      0           -8.1        +487.7      0           +19.1
============  ==========  ==========  ==========  ==========  ==========  ==========

All figures are in ps. Hold after global route stands at the flow's hold margin of 20 ps. Hold
after placement, before the tree and hold repair, misses on the tables' write address pins
(11 endpoints, -62.4 ps in total), as in the release. Global route ended with no overflow. The first routes
overflowed 265 gcell edges, the router's own passes left 14 and its extra iterations one and then
none (263, 7, 1 and none in the reference). The tightest area was at 85% of what detailed routing
can fill.

The placed database misses on two endpoints, by 2.8 ps in the complex multiply and 1.7 ps in the
envelope's square, because the flow repairs setup only after the tree. The repair there
(``4_1_cts``) found 144 endpoints under its 10 ps margin, the worst at -97.2 ps on
``dac_phase_a[2]`` against the tree that had just been built. It left +20.9 ps with 19,558 cells
resized (15,704 of them to another threshold voltage), 320 buffers added and 540 removed. At global
route the flow found no setup miss and added 155 hold buffers.

4. Worst Paths by Class
=======================

The worst setup path of each class after global route is given below, at SS. A class is chosen by
its endpoints (or its start for the table read), in both sample paths. The cell and wire columns
split the data path after the startpoint into cell delay and wire (RC) delay.

==================================  ========  =========  =======  =========  =========
Class                               WNS (ps)  Endpoints  Gates    Cell (ps)  Wire (ps)
==================================  ========  =========  =======  =========  =========
Sector sequencer loop               +164.6    60         5        248.9      12.6
Table read (RAM to ``word``)        +245.3    128        1        55.7       0.8
Envelope and table address          +22.9     538        16       461.9      3.4
Bin interpolation                   +18.7     276        13       493.6      3.1
Complex multiply                    +16.5     1,088      15       454.5      15.6
Polar map                           +19.6     334        17       473.7      2.2
lclk_div2 and lclk_div4 into lclk   +48.0     140        11       396.2      4.1
``dac_`` outputs against lclk pin   +22.7     60         2        38.5       0.8
Half-bands (outside the classes)    +19.5     1,681      16       465.9      2.0
==================================  ========  =========  =======  =========  =========

No class fails. The complex multiply is the worst, and the envelope, interpolation, polar map and
half-bands all lie within 7 ps of it, because the repair after the tree brought every one of them to
its margin. The stage delays of one path of each class follow (delay and arrival in ps, arrival from
the lclk edge at the pin). The sequencer loop runs from ``live`` through the weight gating.

::

   Sector sequencer loop, +164.6 ps
      0.6  199.1  u_sector_seq.live[0]/CLK                 (SDFHx2_ASAP7_75t_R)
    141.5  340.6  u_sector_seq.live[0]/QN                  (SDFHx2_ASAP7_75t_R)
     45.7  394.2  rebuffer1134/Y                           (INVx1_ASAP7_75t_R)
     62.7  457.1  u_sector_seq._415_/Y                     (AND4x1_ASAP7_75t_R)
     52.6  510.0  u_sector_seq._421_/Y                     (AND4x1_ASAP7_75t_R)
     55.7  565.8  u_sector_seq._422_/Y                     (INVx1_ASAP7_75t_SL)
     32.1  602.0  u_sector_seq._430_/Y  -> dac_weight_b[7] (NOR2x1_ASAP7_75t_R)
           766.7  required

   Table read, +245.3 ps
    239.8  456.2  g_path[1].u_table.u_ram/rdata_out[21]    (fakeregfile_128x64)
     55.7  512.0  g_path[1].u_path._15774_/Y  -> word[21]  (AO32x1_ASAP7_75t_R)
           758.0  required

   Envelope, +22.9 ps
     70.5  267.2  g_path[1].u_path.power_q[4]/QN           (SDFHx1_ASAP7_75t_L)
     35.4  302.7  g_path[1].u_path._15915_/Y               (AND2x2_ASAP7_75t_L)
     56.0  358.9  g_path[1].u_path._15919_/Y               (OA332x1_ASAP7_75t_L)
           ...    12 stages of the envelope sum, 10 to 43 ps each
     38.7  701.4  g_path[1].u_path._15949_/Y               (XOR2x2_ASAP7_75t_SL)
     30.3  732.4  g_path[1].u_path._18271_/Y  -> table_addr[1] (OR2x2_ASAP7_75t_L)
           755.4  required

   Bin interpolation, +18.7 ps
     62.5  260.0  g_path[1].u_path.word_frac[1]/QN          (SDFHx1_ASAP7_75t_SL)
     21.5  281.7  g_path[1].u_path._15220_/Y               (INVx1_ASAP7_75t_SL)
     45.3  327.1  g_path[1].u_path._15229_/Y  fanout 17    (AND2x2_ASAP7_75t_SL)
     29.3  356.8  g_path[1].u_path._15230_/Y  fanout 15    (INVx3_ASAP7_75t_SL)
     49.7  407.5  g_path[1].u_path._15675_/Y               (OA222x2_ASAP7_75t_L)
     92.8  500.6  g_path[1].u_path._15678_/SN              (FAx1_ASAP7_75t_L)
           ...    7 stages of the adder, 25 to 46 ps each
     24.9  756.6  g_path[1].u_path._15722_/Y  -> step_q_low[19] (XNOR2x1_ASAP7_75t_L)
           775.4  required

   Complex multiply, +16.5 ps
     70.3  267.2  g_path[0].u_path.gain_q[8]/QN            (SDFHx4_ASAP7_75t_SL)
     38.9  319.5  g_path[0].u_path._13116_/Y               (OR2x2_ASAP7_75t_L)
     19.2  338.8  g_path[0].u_path._13117_/Y               (NOR2x1_ASAP7_75t_SL)
     28.7  367.8  g_path[0].u_path._13122_/CON             (FAx1_ASAP7_75t_L)
           ...    10 stages of the carry chain, 18 to 50 ps each
     28.3  724.0  g_path[0].u_path._13269_/Y               (MAJx2_ASAP7_75t_SL)
     13.2  737.3  g_path[0].u_path._13272_/Y  -> qq[2][19] (XNOR2x1_ASAP7_75t_SL)
           753.9  required

   Polar map, +19.6 ps
     67.7  265.8  g_path[0].u_path.polar_v[2]/QN            (SDFHx1_ASAP7_75t_SL)
     29.8  296.0  g_path[0].u_path._10585_/Y               (INVx1_ASAP7_75t_R)
     31.4  327.4  g_path[0].u_path._10587_/Y               (AO22x1_ASAP7_75t_SL)
           ...    13 stages of the compare and subtraction, 10 to 68 ps each
     29.6  707.7  g_path[0].u_path._17656_/Y               (AO21x1_ASAP7_75t_L)
     33.7  741.6  g_path[0].u_path._17661_/Y  -> difference[13] (XOR2x1_ASAP7_75t_R)
           761.2  required

   lclk_div4 into lclk, +48.0 ps
     93.5  292.4  u_fifo.u_write_gray_sync.stage2[4]/QN    (SDFHx1_ASAP7_75t_L)
     56.1  350.5  u_fifo._2314_/Y                          (XOR2x2_ASAP7_75t_L)
           ...    9 stages of the pointer decode and compare, 18 to 55 ps each
     22.5  692.7  u_ctrl._332_/Y  -> u_ctrl.idle           (AO32x1_ASAP7_75t_SL)
           740.7  required

   dac_ output against the lclk pin, +22.7 ps
     16.3   16.3  lclk (in), driven by the constraints' BUFx4
      5.0   21.3  clkbuf_0_lclk/A, 41.1 um from the pin
           ...    root, branch gate and three tree buffers
      0.8  198.0  u_sector_seq.dac_phase_a[4]/CLK           (SDFHx2_ASAP7_75t_SL)
     64.9  263.0  u_sector_seq.dac_phase_a[4]/QN            (SDFHx2_ASAP7_75t_SL)
     13.8  276.9  rebuffer2508/Y                           (INVx2_ASAP7_75t_SL)
     24.7  301.9  output138/Y                              (BUFx2_ASAP7_75t_SL)
      0.4  302.3  dac_phase_a[4]
           325.0  required (625 - 20 - 280)

5. SLVT Share and the RF-DAC Window
===================================

The SLVT share of the lane's standard cells (``scripts/slvt_share.py`` on each stage's DEF, with the
global-route DEF written from ``5_1_grt.odb``) is given below.

==========================  ========================  ========================
Stage                       Trial                     Reference (678.168 ps)
==========================  ========================  ========================
Placement                   14.70% (4,889 of 33,264)  12.20% (3,951 of 32,375)
Clock tree and repair       19.98% (7,105 of 35,565)  15.07% (5,160 of 34,244)
Global route                19.89% (7,105 of 35,720)  15.07% (5,186 of 34,412)
==========================  ========================  ========================

The ``dac_`` outputs keep +22.7 ps against the lane's own budget, an output delay of 280 ps against
the lclk pin (specification, section 9.3), at SS on global routes. At 625 ps the window at the lane
is 625 - 20 - 280 = 325 ps. The tree takes 198.0 ps of it to the output register, the register
65 ps and the inverter, output buffer and wire 39 ps. The reference takes 209.7 ps of tree and
keeps +43.9 ps at 678.168 ps with the same commands, and release 1.2 signed off with +63.9 ps on
sign-off's extraction. The tree of the trial came out shorter than the reference's at every
clock (10 to 14 ps at each end of each range, lclk 163.3 to 216.4 ps against 175.0 to 230.6 ps with
the tables included).

Before the tree the outputs' capturing edge takes the same 250 ps of ideal latency as the launching
one, so the pin reference only takes effect once the tree is built. The placed figure (+111.3 ps)
is therefore not a measure of the window and is left out here.

6. Power and IR Drop
====================

Every power and drop figure of this section is an estimate. They are scaled from release 1.2's
figures (42.0 mW for the lane at full load at TT, a lane drop of 0.26% against its 0.5% share and a
top drop of 2.19% against its 2.5% share at 191.0 mW, run signoff-5), since the trial was not
routed, simulated or analysed for drop.

The tables are taken at the requirements' 3 mW each (6.0 mW), which do not scale. The rest of the
release's 42.0 mW (36.0 mW) is split into a part that follows lclk and a part that does not
(bbclk logic and leakage) by timing the trial's global-route database at TT twice with default activity,
once at each lclk period. The standard-cell power rises by 5.8% for a frequency rise of 8.5%, so
68% of it follows lclk. Standard-cell leakage is 0.08 mW at TT (0.06 mW in the reference, the
difference being the added SLVT cells) and is left out. At the same period and activity the trial's
cells draw 3.0% less than the reference's, which is not credited.

=============================================  ====================  ====================
Figure                                         Release 1.2           Trial (estimate)
=============================================  ====================  ====================
Lane, tables                                   6.0 mW                6.0 mW
Lane, standard cells                           36.0 mW               38.1 mW (39.1 mW)
Lane at full load, TT                          42.0 mW               44.1 mW (45.1 mW)
Lane static IR drop, share 0.5%                0.26%                 0.27% (0.28%)
Top at full load with four lanes, TT           191.0 mW              199.4 mW (204.4 mW)
Top static IR drop, share 2.5%                 2.19%                 2.29% (2.34%)
Lane and top together, limit 3%                2.45%                 2.56% (2.62%)
=============================================  ====================  ====================

The bracketed figures are the bound with all of the lane's standard-cell power following lclk and,
for the top, its own standard cells too (13.0 mW of its 23.0 mW, the rest being its RAMs at the
requirements' figures). The drops are scaled with each level's total power, since each level's grid
and its worst point stay as they are. Both levels keep their shares.

7. Levers
=========

The trial closes every clock at global route, with 16.5 ps on lclk and 22.7 ps on the ``dac_``
outputs. The levers below are for the margin that detailed routing, extraction and the top's flat
timing will take. Each gain was measured by a change made in memory on the trial's global-route
database and timed again (nothing was saved), except where it is given as a bound.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Lever
     - Gain
     - Figure it rests on
   * - SLVT up to the specification's 32% (19.9% now)
     - +17.4 ps on the lclk registers, none on ``dac_``
     - Threshold swaps alone, aimed at 60 ps, took SLVT to 29.0% (3,256 more cells) and the register
       WNS from 16.5 to 33.9 ps. The worst path of each class, all in SLVT, gains 13.3 to 34.5 ps.
   * - lclk root buffer beside the lclk pin
     - +2.3 ps on ``dac_`` here, +22.3 ps on the release's tree, none on register paths
     - The root stands 41.1 um from the pin here, 21.3 ps from it. In the reference it stands 68.2 um
       away, 28 um past the lclk branch gate, 30.0 ps from the pin.
   * - Floorplan of the sample paths and sequencer
     - About 10 to 15 ps on the multiply and envelope
     - With every wire at zero the classes gain 26.7 to 36.6 ps. The multiply path is 31.2 um long
       with a 16.5 um hop, the envelope path 30.5 um with 10.3 um.
   * - Sizing
     - +14.1 ps on lclk, +11.5 ps on ``dac_``
     - Sizing alone, aimed at 60 ps, took WNS from 16.5 to 30.6 ps with no threshold change and 1.3 um2
       more area.
   * - RTL restructuring within the present register stages
     - At most 2 to 4 ps
     - Every stage of the classes lies at 16.5 to 28.3 ps but the sector compare (74.8), polar
       rotation (68.6), table word (158.0) and the sequencer (134.9 and 175.9).

The worst path of each class, with every cell on it moved to SLVT, gains 22.2 ps (envelope),
13.3 ps (interpolation), 17.4 ps (multiply), 34.5 ps (polar map) and 26.2 ps (half-bands). The
``dac_`` path is SLVT already, so the threshold lever does nothing there. Sizing and threshold swaps
together, aimed at 60 ps, gave 63.8 ps on the lclk registers and 36.5 ps on the ``dac_`` outputs
with SLVT at 31.3%, inside the cap. The flow aims its repair at 10 ps (``SETUP_SLACK_MARGIN``), which
is why this slack is left on the table.

The root buffer only moves the clock common to launch and capture of the register paths, so it
helps the outputs timed against the pin alone. Its gain depends on where the tree builder puts the
root. Here the root stands on the way from the pin to the branch gates, and moving it to the pin
shifts the wire to its output. In the reference tree it stands past the gates and the move saves the
detour.

The wire of the interpolation and polar map paths is load on short nets (14.5 and 15.7 um, with no
hop over 3.2 um), in the fanout of ``word_frac`` and of the polar compare, which a floorplan does not
remove. The multiply path crosses 16.5 um from ``gain_q`` to its partial products and the envelope
path 10.3 um, and about half of their wire cost is in those hops. The sequencer loop spans 41.4 um
across both sample paths (a 25.8 um hop) and has 164.6 ps in hand.

Restructuring the RTL within the present register stages moves logic between adjacent stages, which
keeps every port's cycle behaviour. The gain is bounded by the gap to the next stage that binds.
Paths from ``sample`` into the multiply's products keep 20.9 ps against 16.5 ps from ``gain``, paths
from ``word`` into the interpolation keep 22.4 ps against 18.7 ps from ``word_frac``, and the polar
map's scaling stage keeps 21.5 ps against 19.6 ps in its difference stage. Registering the polar
octant compare in the rotation stage would give the difference stage up to 24.5 ps, but the class
gains only 1.9 ps until the scaling stage moves too. The lever becomes worth taking once the levers
above have raised some stages more than others.

8. Before and After
===================

The trial is compared below with release 1.2's records at 1.47456 GHz (runs place-2, route-3 and
signoff-5) and with the reference build timed with the same commands.

=====================================  ======================  ======================  ======================
Figure                                 Release 1.2 record      Reference, 678.168 ps   Trial, 625 ps
=====================================  ======================  ======================  ======================
lclk setup WNS, placed (ps)            +6.7 (place-2)          -30.8                   -2.8
lclk setup TNS, placed (ps)            0                       -56.0                   -4.5
lclk_div2, lclk_div4 WNS, placed       +112.3, +93.2           +162.6, +67.7           +102.0, +23.1
bbclk WNS, placed (ps)                 +513.4                  +533.7                  +473.9
lclk setup WNS, global route (ps)      not recorded            +17.4                   +16.5
lclk_div2, lclk_div4, global route     not recorded            +159.9, +107.5          +102.1, +57.4
bbclk WNS, global route (ps)           not recorded            +535.1                  +487.7
lclk setup WNS, sign-off (ps)          +27.6                   not run                 not run
Hold WNS at FF (ps)                    +14.8 (sign-off)        +18.4 (global route)    +19.1 (global route)
``dac_`` slack against the pin (ps)    +63.9 (sign-off)        +43.9 (global route)    +22.7 (global route)
Worst class                            polar map difference    polar map difference    complex multiply
SLVT share                             15.07%                  15.07%                  19.89%
Global-route overflow                  0                       0                       0
Synthesized cells                      30,668                  30,670                  31,494
Cells at global route                  34,412 (routed)         34,412                  35,720
Cell area, utilization                 5,141 um2, 74%          5,737 um2, 74%          5,872 um2, 75%
Die (um)                               84.223 x 96.556         84.223 x 96.556         84.711 x 97.118
Power at TT (estimate)                 42.0 mW                 not run                 44.1 mW
Static IR drop, lane and top           0.26%, 2.19%            not run                 0.27%, 2.29%
=====================================  ======================  ======================  ======================

The placed figures of release 1.2's record come from place-2, at an earlier state of the flow,
which is why they differ from the reference rebuilt with release 1.2's flow. The release's cell area
is that of its final database, and the two builds give theirs at global route.

9. Not Run or Not Checked
=========================

Detailed routing, extraction, the final database and every sign-off check were not run, so all
timing above rests on global-route estimates. In the release the flow at global route read 10 ps
below sign-off on lclk (+17.4 against +27.6 ps) and 20 ps below on the ``dac_`` outputs (+43.9
against +63.9 ps). The shift mode, whose scan clock does not change, was not timed. The power and
drop figures are scaled and not analysed, the split of the lane's power rests on default activity,
and the tables' figures rest on their single typical view.

The flow sizes the die from its utilization target, and the 625 ps synthesis came out 1.2% larger
(5,023.7 against 4,964.4 um2), so the trial's die is 84.711 x 97.118 um against the release's
84.223 x 96.556 um, with the pins moved to match (the lclk pin at x = 44.172 um against 43.980 um).
A grade that drops into the chip's floorplan must keep the release's outline and pins, at about 1%
more utilization. That was not tried.

The top was not built or timed at 625 ps. Its ``dac0`` outputs signed off with +30.2 ps at
678.168 ps, and 53.2 ps less period would take them to about -23 ps with release 1.2's lane. This
trial's lane delivers its ``dac_`` outputs 32.0 ps earlier than the reference at global route
(302.3 against 334.3 ps), which would bring the top to about +9 ps, an estimate until the lane is
routed and the top timed flat. The lever figures of section 7 are changes made in memory on global
routes, without legalization or routing, and were not carried into a flow run. The wire figures of
the floorplan lever set every wire to zero, the clock tree's too, on placement estimates.
