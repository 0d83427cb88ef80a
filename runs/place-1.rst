=============================================
Runs place-1 and place-2: first placements
=============================================

1. Run
======

Each level was floorplanned and placed from its first synthesis, the lane
first. The top was then synthesized and placed on views written from the
lane's placed database, since the lane is not routed yet. Clocks are ideal,
with the latencies that the constraints give before the tree (250 ps on the
lclk family, 200 ps on bbclk), and parasitics are placement estimates. Setup
is timed at the slow corner and hold at the fast one.

2. Failure and fix
==================

In place-1 the top missed lclk2 by 52 ps on four RF-DAC outputs, and the
other lanes' outputs kept only 25 ps. The worst path, from the placed timing
report, runs as follows.

::

   -250.0 ^ u_lane2/lclk (dtx_lane)
    188.9 ^ u_lane2/dac_phase_a[5] (dtx_lane)
    301.6 ^ load_slew4782/Y (BUFx2_ASAP7_75t_R)
    336.5 ^ rebuffer1570/Y (BUFx2_ASAP7_75t_SL)
    375.3 ^ rebuffer4168/Y (BUFx4f_ASAP7_75t_SL)
    439.9 ^ dac2_phase_a[5] (out)
    388.2   data required time
    -51.7   slack (VIOLATED)

The lane pin and the top's pin stand 2.16 um apart, but the estimated wire
was 294 um long. Layout puts a buffer on every port, and the only rows of
the top were in the north band, so each output went up past the lane to its
buffer and came back down. The fix gives the top 12 rows under the lanes for
the buffers of the south ports, and the lanes stand 3.24 um higher. With the
same lane, every lane's outputs then kept 172 ps.

place-2 also changes the lane's core aspect from 1.3 to 1.15, because the
first synthesis gave 44% of the estimated cells and the top came out at
2.21:1. The table compares the two runs of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Outline (um)
     - 351.5 x 156.1
     - 371.0 x 153.4
   * - Aspect
     - 2.25:1
     - 2.42:1
   * - lclk0 to lclk3 setup WNS (ps)
     - 25.1 to 26.7, lclk2 -51.7
     - 172.4 to 172.6
   * - bbclk setup WNS (ps)
     - 109.3
     - 162.8
   * - Failing endpoints
     - 4
     - 0

3. Placed timing
================

The lane's placed timing by capturing clock is given below (place-2). The
lane is 84.2 x 96.6 um at 72% after placement, with 32,505 cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - lclk
     - 6.7
     - 0
     - 0.8
     - 0
   * - lclk_div2
     - 112.3
     - 0
     - 8.9
     - 0
   * - lclk_div4
     - 93.2
     - 0
     - 8.0
     - 0
   * - bbclk
     - 513.4
     - 0
     - -12.0
     - -75.9

The top's placed timing by capturing clock is given below (place-2). The
top holds 22,188 cells, 8 RAMs and the 4 lanes, at 73% of its core.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - bbclk
     - 162.8
     - 0
     - 0.1
     - 0
   * - lclk0 to lclk3
     - 172.4
     - 0
     - 48.5
     - 0
   * - pclk
     - 587.7
     - 0
     - 21.8
     - 0

4. Slowest paths
================

The lane's slowest paths are all at lclk inside the sample paths, and all
but one are set by logic depth. The table lists them with the share of the
678 ps period that goes to logic and to wire.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
     - Gates
     - Logic (ps)
     - Wire (ps)
   * - g_path[1].u_path.square_q[3][18]
     - u_hb2.out_q
     - 6.7
     - 14
     - 490
     - 19
   * - g_path[0].u_path.qi[3][19]
     - g_path[0].u_path.gain_i
     - 14.4
     - 18
     - 532
     - 23
   * - g_path[1].u_path.gain_i[6]
     - g_path[1].u_path.step_i_low
     - 17.7
     - 12
     - 414
     - 128
   * - g_path[0].u_path.difference[15]
     - g_path[0].u_path.polar_u
     - 17.8
     - 20
     - 532
     - 13

The square of the envelope stage, the complex multiply and the polar map's
difference each spend about 500 ps in one stage, so a tree that lands later
than the 250 ps of the constraints will take them negative first. The bin
interpolation path is the one set by wire, since its slope and gain
registers stand 48 um apart. The top's slowest paths are the alignment's
slope and threshold sums and the LMS error at bbclk, with 163 ps or more to
spare.

5. Not checked
==============

No clock tree was built, so the ideal latencies stand in for insertion and
skew, and hold was not repaired. The lane's 15 hold misses are the tables'
write address and data pins, whose 50 ps hold time the repair after the
tree must cover. The top rests on the lane's views from placement, which
time the lane with ideal clocks, so every top figure across a lane is an
estimate until the lane is routed. The tables and RAMs have a typical view
only. No routing, no DRC and no early sign-off run were part of these runs.
