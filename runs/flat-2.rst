==================================================
Run flat-2: flat timing on sign-off's parasitics
==================================================

1. Run
======

The flat check was run twice on the routed top and lane of commit e0e5c04,
once with the flow's SPEF files as in flat-1 and once with the files that
sign-off's extraction wrote for the last whole sign-off of each level
(top-full-3 and lane-10). Both runs pass in every mode, corner and clock,
with no untimed register and no unannotated net. The question was how far
the flow's parasitics sit from sign-off's on the worst paths.

Both sign-off runs were made on the current databases. Their reports record
the same DEF hashes as build/dtx_top/final/dtx_top.def (762181d8) and
build/dtx_lane/final/dtx_lane.def (786e876b), and top-full-3 also records the
lane's current LEF. Run lane-10 read its DEF from another working copy, but
the file is the same one. Sign-off extracts in one process corner and copies
the result, so its SS, FF and TT files are byte-identical.

The check now takes the fast corner's files from SPEF_FF and LANE_SPEF_FF,
which default to SPEF and LANE_SPEF. When they are not set, the files are
joined once under the same names as before. The flow run gave figures
identical to the final flat-1 run, line for line. The two runs were:

::

   SDC_FUNC=constraints/dtx_top.flat.func.sdc SDC_SHIFT=constraints/dtx_top.flat.shift.sdc \
   REPORT_DIR=<scratch>/flow sta -threads 1 -no_init -exit scripts/flat_timing.tcl

   SDC_FUNC=constraints/dtx_top.flat.func.sdc SDC_SHIFT=constraints/dtx_top.flat.shift.sdc \
   SPEF=build/signoff/top-full-3/parasitics/SS.spef \
   LANE_SPEF=build/signoff/lane-10/parasitics/SS.spef \
   SPEF_FF=build/signoff/top-full-3/parasitics/FF.spef \
   LANE_SPEF_FF=build/signoff/lane-10/parasitics/FF.spef \
   REPORT_DIR=<scratch>/signoff sta -threads 1 -no_init -exit scripts/flat_timing.tcl

The path-by-path comparison loads each session the same way as the check
does. It lists the 400 worst endpoints of every capture clock, and the 40
worst of each group of output ports, for each run. It then matches the 20
worst endpoints of each group in the flow run against the sign-off run.
Every one of them was found in both lists.

2. Worst slack
==============

The worst slack of each group is given below in ps. The clock rows are the
check's own figures per capture clock, taken as the worst of the four lanes.
The output rows cover those ports alone. In shift, hold gives the same
figures as in func at both corners in both runs.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Group
     - Flow SPEF
     - Sign-off SPEF
     - Difference
   * - func setup, SS
     - lclkN
     - 23.4
     - 27.6
     - +4.2
   * - func setup, SS
     - lclkN_div2
     - 103.6
     - 105.2
     - +1.6
   * - func setup, SS
     - lclkN_div4
     - 58.5
     - 60.5
     - +2.0
   * - func setup, SS
     - bbclk
     - 87.6
     - 103.5
     - +15.9
   * - func setup, SS
     - pclk
     - 3840.1
     - 3855.4
     - +15.3
   * - func setup, SS
     - dac outputs
     - 32.0
     - 34.5
     - +2.5
   * - func setup, SS
     - stream outputs
     - 615.9
     - 622.9
     - +7.0
   * - func hold, SS
     - lclkN
     - 38.1
     - 37.6
     - -0.5
   * - func hold, SS
     - lclkN_div2
     - 44.6
     - 44.7
     - +0.1
   * - func hold, SS
     - lclkN_div4
     - 43.4
     - 43.2
     - -0.2
   * - func hold, SS
     - bbclk
     - 25.7
     - 26.6
     - +0.9
   * - func hold, SS
     - pclk
     - 48.1
     - 46.9
     - -1.2
   * - func hold, SS
     - dac outputs
     - 272.0
     - 269.9
     - -2.1
   * - func hold, SS
     - stream outputs
     - 159.3
     - 154.3
     - -5.0
   * - func hold, FF
     - lclkN
     - 11.7
     - 10.2
     - -1.5
   * - func hold, FF
     - lclkN_div2
     - 17.8
     - 17.3
     - -0.5
   * - func hold, FF
     - lclkN_div4
     - 15.3
     - 13.8
     - -1.5
   * - func hold, FF
     - bbclk
     - 11.5
     - 11.3
     - -0.2
   * - func hold, FF
     - pclk
     - 13.8
     - 13.3
     - -0.5
   * - func hold, FF
     - dac outputs
     - 153.8
     - 153.1
     - -0.7
   * - func hold, FF
     - stream outputs
     - 69.4
     - 67.2
     - -2.2
   * - shift setup, SS
     - lclkN
     - 7186.9
     - 7196.0
     - +9.1
   * - shift setup, SS
     - lclkN_div2
     - 7466.1
     - 7467.8
     - +1.7
   * - shift setup, SS
     - lclkN_div4
     - 7461.8
     - 7463.7
     - +1.9
   * - shift setup, SS
     - bbclk
     - 7122.1
     - 7128.8
     - +6.7
   * - shift setup, SS
     - pclk
     - 6840.1
     - 6855.4
     - +15.3
   * - shift setup, SS
     - dac outputs
     - 7343.8
     - 7346.4
     - +2.6
   * - shift setup, SS
     - stream outputs
     - 7242.5
     - 7249.5
     - +7.0

The closest hold figure at FF is now scan_in[59] to
u_lane3/u_sector_seq.dac_weight_a[22] on lclk3 (11.7 ps before, 10.2 ps on
sign-off's SPEF). Per lane, the lclk hold figure at FF dropped by 1.4 to
2.4 ps.

3. Path by path
===============

The table below gives the range of the slack difference (sign-off's SPEF
less the flow's) over the 20 worst endpoints of each group, in ps. Clock
rows here count register endpoints alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - lclkN
     - +2.7 to +5.2
     - -0.8 to -0.3
     - -2.4 to +0.7
   * - lclkN_div2
     - +1.1 to +12.0
     - -0.7 to +0.3
     - -0.8 to 0.0
   * - lclkN_div4
     - +1.2 to +3.3
     - -1.4 to +1.5
     - -1.5 to +0.9
   * - bbclk
     - +8.9 to +29.8
     - -0.8 to +1.0
     - -1.0 to +0.3
   * - pclk
     - +8.3 to +15.3
     - -2.3 to +0.5
     - -0.9 to 0.0
   * - dac outputs
     - +2.1 to +2.6
     - -2.7 to -2.0
     - -0.9 to -0.6
   * - stream outputs
     - +3.0 to +7.4
     - -6.0 to -2.6
     - -2.6 to -0.2

These ranges are for func. Shift setup ranges match them except for lclkN
(-2.5 to +3.3), lclkN_div4 (+1.2 to +17.1) and bbclk (+6.1 to +7.0), and
shift hold ranges are the same as func.

The largest difference is on u_adapt.product1[8] to
u_adapt.u_lms.error_i[15] (bbclk setup, func SS), which gains 29.8 ps
(145.3 to 175.1 ps). Its data arrives 32.1 ps earlier and its capture clock
2.4 ps earlier. The largest loss is 6.0 ps of hold at SS on fbin_tready
(352.9 to 346.9 ps). At FF the largest loss is 2.6 ps on a stream output,
and 2.4 ps on scan_in[12] to u_lane0/g_path[1].u_path.step_i_low[9], the
worst lclk0 hold path:

::

   flow SPEF
    Cap    Slew   Delay    Time   Description
  14.78   45.60   22.70   95.58 v hold7702/Y (BUFx2_ASAP7_75t_R)
   0.83    7.57   24.40  134.56 v u_lane0/input54/Y (BUFx2_ASAP7_75t_R)
                         151.54   data arrival time
                          16.56   slack (MET)

   sign-off SPEF
  13.91   43.39   21.36   92.91 v hold7702/Y (BUFx2_ASAP7_75t_R)
   0.79    7.44   24.07  131.54 v u_lane0/input54/Y (BUFx2_ASAP7_75t_R)
                         148.47   data arrival time
                          14.15   slack (MET)

4. Cause
========

Sign-off's extraction gives less capacitance than the flow's, and a little
more resistance. The totals of the two SPEF files of each level are given
below. Nets are matched by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, flow
     - Lane, sign-off
     - Top, flow
     - Top, sign-off
   * - Nets
     - 39,814
     - 39,805
     - 24,594
     - 24,576
   * - Total capacitance (fF)
     - 20,636
     - 18,491
     - 53,297
     - 49,311
   * - Change in capacitance
     -
     - -10.4%
     -
     - -7.5%
   * - On nets under 2 fF
     -
     - -13.1%
     -
     - -13.3%
   * - On nets of 10 fF and more
     -
     - -3.7%
     -
     - -5.5%
   * - On clock tree nets
     -
     - -14.4%
     -
     - -11.1%
   * - Coupling share of capacitance
     - 16%
     - 43%
     - 38%
     - 54%
   * - Change in total resistance
     -
     - +2.1%
     -
     - +1.4%

Each cell therefore drives a lighter load. On the worst bbclk setup path
(u_adapt.operand_b1[1] to u_adapt.product1[32]) the load of each of the 39
data stages drops by up to 4%, and each cell is 0.1 to 2.3 ps faster.
Data arrives 18.4 ps earlier and the capture clock 2.5 ps earlier, for 15.9 ps
more slack. On the nets of the reported paths, wire delays agree within
0.1 ps below 2 fF and within 2 ps on larger nets. Hold loses for the same
reason. On the scan_in[12] path above, the joined boundary net under
hold7702 falls from 14.78 to 13.91 fF, and the data arrives 3.1 ps earlier
against 0.7 ps for the capture clock.

The coupling share plays no part in these figures. Sign-off keeps coupling
capacitors down to 0.1 fF and lists 4.2 times as many as the flow in the
lane and 14% more at the top. No crosstalk analysis is run, however, and the
timer grounds every coupling capacitor at its full value, so only the totals
count.

On long nets of the top, sign-off's SPEF gives a longer wire delay even with
less capacitance. For example, the net from rebuffer5915/Y on the bbrst_n
path goes from 14.46 to 15.90 ps while its capacitance falls from 18.44 to
17.46 fF. Its total resistance is within 1% (1,249 and 1,257 ohm). The two
files split it differently (31 resistors against 12), so the difference lies
in where R and C sit along the net. Via resistance does not explain it,
because both files give the V1 cut at the driver pin the same value (17.16
and 17.2 ohm). On every path compared here the gain in cell delay outweighs
the longer wires.

The M8 and M9 values play no part. The top's signal routing uses M1 to M7
only, and the M8 and M9 resistance that the flow sets at the final stage
serves the drop analysis of the straps. No net was left unannotated in
either run. The flow's files hold 18 top nets and 9 lane nets that sign-off's
do not. These are inputs with no wire and no load: apb_paddr[1:0] and
apb_pwdata[31:16] at the top, and cfg_data bits 3 and 8 to 15 in the lane.

5. Margin
=========

Over the 20 worst paths of every group, sign-off's SPEF gives at most
2.6 ps less hold slack at FF and 2.5 ps less setup slack at SS. At SS, hold
loses up to 6.0 ps, but only on output ports with more than 150 ps of slack.
A flat figure of more than 3 ps can therefore be taken as a pass on
sign-off's parasitics too. A figure within 3 ps of zero must be timed again
on sign-off's SPEF. In func mode the flat setup figures are conservative by
1 to 30 ps. The hold figures at FF are optimistic by up to 2.6 ps, which sits
well within the 20 ps to which the lane's hold is repaired.

6. Not checked
==============

Sign-off's SPEF has one extraction corner. The FF sessions therefore used
the same parasitics as SS, and no spread of parasitics between corners was
measured. Crosstalk delay is not in either run. Only the 20 worst endpoints
of the flow run were matched, not the 20 worst of sign-off's run. Setup at
FF, the typical corner, pulse width and minimum period are not run, as in
flat-1. Paths through the fakeram macros rest on their one typical view and
are estimates.
