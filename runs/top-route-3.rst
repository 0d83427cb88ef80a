=====================================================
Runs top-route-3 and top-route-4: routed lane, drop
=====================================================

1. Runs
=======

Once the lane was routed, the top was synthesized again on the lane's
routed views and taken from the floorplan to a routed, filled and merged
GDS. Groups of sign-off were run on it with the timing, layout and drop
checks. Global routing ends with 4 tracks over the derated capacity on 4
gcell edges, none of them short of tracks, and detailed routing with no
violation.

2. Failures and fixes
=====================

The first timing run missed the functional budget of the lanes' lclk scan
chains.

::

   fail output_setup/func/SS: -0.13603 ns (at least 0), u_lane3/scan_out[4]
        to scan_out[60]; 56 of 352 endpoints miss

The top has no lclk register, so these chain ends count from the lane's
lclk pin, and the lane's arc from that pin to its scan output is about
500 ps at SS, tree included. The output budget of these 56 ports is now
100 ps in the functional constraints, and the sign-off configuration bounds
scan outputs in that mode at 0.1 ns. They stay at 2 ns in shift.

The drop check then missed the top's share on both rails.

::

   fail drop/VDD: 2.668 % (at most 2.5), 18.7 mV at u_adapt.g_accumulator[2]
   fail drop/VSS: 3.1837 % (at most 2.5), 22.3 mV at u_adapt.g_accumulator[2]

The drop was under 1 mV in the middle of the band and rose to 22 mV at its
ends, where the eight RAMs draw 10 mW of the top's 22.9 mW about 32 um
east or west of the nearest bump. That current reached the M9 straps over
M8 straps 1.6 um wide, one pair every 20 um. M8 carries no signal at the
top, so its straps are now 1.8 um wide, 1.0 um apart, one pair every
5.6 um (top-route-4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Drop, VDD
     - 2.67% (18.7 mV)
     - 1.39% (9.7 mV)
   * - Drop, VSS
     - 3.18% (22.3 mV)
     - 1.88% (13.2 mV)
   * - Power, workload (mW)
     - 22.9
     - 22.9
   * - Router violations
     - 0
     - 0

3. Timing
=========

Sign-off's timing of top-route-3, on its own extraction, is given below by
clock (slack in ps, SS for setup, SS and FF for hold). Every group is met
in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - bbclk
     - 117.0
     - 23.0
     - 8.8
   * - pclk
     - 545.8
     - 46.2
     - 13.0
   * - lclk0 to lclk3
     - 41.7 to 42.2
     - 83.2 to 86.7
     - 11.8 to 14.1

The worst setup path is the RF-DAC output dac2_weight_a[8]: 20.8 ps of lclk
wire to the lane's pin, 306.4 ps through the lane, 18.5 ps in the port
buffer, against 388.2 ps. The top's registers on bbclk arrive at 297 ps on
average at SS, the lanes' bbclk pins at about 206 ps, and the lanes' views
give 84 to 107 ps inside, so the top's flops and the lanes' flops are
clocked together. Skew at the port registers is 12 ps and clock slew
31.6 ps.

4. Not checked
==============

Equivalence, the RTL comparison, gate simulation, DRC and LVS were not part
of these runs, and the level check waits for the lane's whole run. The
drop and the power of the lanes and RAMs rest on their views and the
specification's macro power, so they are estimates.
