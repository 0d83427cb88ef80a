==================================================
Run top-route-5: drop with the lanes' own power
==================================================

1. Run
======

Once the lane had passed a whole sign-off run, the top's drop check took
each lane's power from that run, and the top's power rose from 22.9 mW to
191 mW. The top was routed again on the lane's newest views and GDS, with
no router violation.

2. Failure and fix
==================

The drop check missed the top's share again, now inside the lanes.

::

   fail drop/VDD: 2.5387 % (at most 2.5), 17.8 mV at u_lane3 (326.856, 53.277)
   fail drop/VSS: 2.6426 % (at most 2.5), 18.5 mV at u_lane1 (138.408, 52.893)

The check puts each lane's current (about 60 mA) into the lane's supply
pins at its centre, at y = 53 um, midway between two bump rows 50 um
apart. The dense M8 straps of top-route-4 spread current east and west,
but towards y the grid had only the M9 pairs, one every 47 um, and the
0.544 um M7 straps, so the drop gathered along y. M9 now carries a pair of
1.7 um straps at every 17th of the lane pitch (5.543 um), which keeps a pair
centred over each channel. Each bump is given as five points on every M9
strap of its rail under its 16 um pad, three straps to a bump, in place of
one.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - top-route-5
   * - Drop, VDD
     - 2.54% (17.8 mV)
     - 2.05% (14.4 mV)
   * - Drop, VSS
     - 2.64% (18.5 mV)
     - 2.19% (15.3 mV)
   * - Source points, VDD and VSS
     - 90 and 85
     - 270 and 255
   * - Power (mW)
     - 191.0
     - 191.0

3. Whole sign-off
=================

The whole sign-off run on this layout, whose report lines are kept with
these records, passed 28 checks and failed one item of crossings, which
stands in the list of open items. Two bits of the STATUS synchronizer, the engine's busy
and fill levels, are decoded from its three state bits in bbclk ahead of
the first stage and can glitch into pclk. Registering the two levels in
bbclk is an RTL change in the bridge, and the layout is not the cause.

Timing by capturing clock, on sign-off's extraction, is given below (slack
in ps, setup at SS, hold at SS and FF). The shift mode has 6.8 ns of setup
slack and the same hold figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - bbclk
     - 112.6
     - 25.7
     - 9.9
   * - pclk
     - 566.5
     - 45.3
     - 11.6
   * - lclk0 to lclk3
     - 30.1 to 30.6
     - 80.4 to 88.6
     - 11.1 to 13.5

Every lclk figure is an RF-DAC output against the lclk pin, with 20 ps of
lclk wire, about 306 ps through the lane and 18 ps in the port buffer
against 388 ps. The top's bbclk registers arrive at 261 ps on average at
SS with 23 ps between the earliest and the latest. The lanes' bbclk pins
arrive at 152 to 181 ps, and the lane's view adds 77 to 109 ps, so the
lanes' bbclk flops are clocked at about 240 to 290 ps, with the top's.
The top has 23,668 placed cells (3,277 um2) and the die is 371.0 x 153.4
um (2.42:1).

4. Not checked
==============

The lanes' and RAMs' power rests on the lane's own run and on the
specification's macro power, so the drop is an estimate. Current density
is not judged by sign-off and was not checked. The RAMs have a typical
view only. Skew across the top's and the lanes' bbclk flops together
needs flat timing, which this run does not do.
