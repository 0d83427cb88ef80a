=========================================================
Runs cts-1 to route-3: clock tree and routing of the lane
=========================================================

1. Run
======

The lane was taken from its placed database through the clock tree, timing
repair, global and detailed routing, filler cells, extraction and GDS, and
then through the whole sign-off. The three lclk branch gates were moved from
where placement left them (about 75 um north of the lclk pin, beside the
divided trees) to the centre of the sinks of all three trees, side by side.
The tables' clock pins were taken off their nets for the tree and hung on
copies of the nearest leaf buffers of the lclk and bbclk trees afterwards.
The constraints were then read again with the tree built, and setup (slow
corner) and hold (both corners) were repaired.

2. Failures and fixes
=====================

The first global route stopped before it began, because no pin of either
table could be reached.

::

   [ERROR DRT-0073] No access point for g_path\[0\].u_table.u_ram/rdata_out[0]
   (fakeregfile_128x64). 420 pins have none ... 420 pins of blocks lie on no
   track of their layer

The tables stood at y = 8.1 um, on a pair of rows but off the M4 track grid
(0.012 + 0.048k um), and their pins are on M4. The macro placement now moves
each table by pairs of rows to the nearest place where its pins fall on M4
tracks (y = 8.64 um).

route-1 passed every timing, clock, electrical, routing and DRC check, and
failed two others.

::

   FAIL  ir     drop/VDD: 0.66571 % (at most 0.5), 4.66 mV at g_path[1].u_table.u_ram
   FAIL  sdc    output_delay/shift: dac_phase_a[0] ... and 57 more: [0.1782, 2.178] ns
                against the mean clock arrival at SS

Each table draws about 8 mW through a strip 8.4 um wide, which the core's M5
straps (5.4 um pitch) crossed only once or twice, and the logic itself dropped
up to 3.7 mV. In route-2 the core's M5 straps are at 2.7 um and each table has
its own M5 straps at 1.08 um, joined to M6. The shift-mode budget of the
RF-DAC outputs is written against the lclk pin, as in functional mode, so
the sign-off configuration now says so for that mode too.

route-2 signed off, with 1.8 ps of hold at FF on scan_in[2] into its chain's
first flop. Flat timing at the top takes 4 to 6 ps off a block's hold, so
route-3 repairs hold with 20 ps in hand instead of 10. That costs 1,400 hold
buffers and 1.6 % of cell area, and leaves 14.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
   * - Setup WNS at SS (ps)
     - 28.7
     - 24.5
     - 27.6
   * - Hold WNS at FF (ps)
     - 5.6
     - 1.8
     - 14.8
   * - RF-DAC output slack at SS (ps)
     - 54.8
     - 63.4
     - 63.9
   * - Static drop, VDD (%)
     - 0.67
     - 0.25
     - 0.25
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - Utilization (%)
     - 73
     - 73
     - 74
   * - Sign-off
     - FAIL (ir, sdc)
     - PASS
     - PASS

3. Clock tree
=============

The lclk tree is built with SLVT buffers on M4 to M6, with the tree builder's
skew bounded at 40 ps. The project's clock script reads the following on the
routed lane of route-3 at SS, from the lclk pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ps)
     - Limit (ps)
   * - Insertion, lclk
     - 198.4
     - 650
   * - Insertion, lclk_div2
     - 195.3
     - 765
   * - Insertion, lclk_div4
     - 200.0
     - 765
   * - Skew across the three lclk trees
     - 11.3
     - 60
   * - Insertion, bbclk
     - 110.7
     - 650
   * - Skew, bbclk
     - 4.3
     - 120

The tables' read clocks arrive at 213 and 214 ps (late, SS) against 205 to
215 ps at the registers beside them, and their write clocks at 134 and
135 ps against at most 133 ps on the bbclk registers. The insertion came out
about 50 ps under the 250 ps that the constraints assume before the tree, and
the RF-DAC outputs keep the difference.

4. Routed timing
================

The slack of route-3 by capturing clock is given below, on sign-off's
extraction. Setup is timed at SS and hold at SS and FF, and no endpoint
fails.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS, func SS (ps)
     - Hold WNS, func SS (ps)
     - Hold WNS, func FF (ps)
     - Hold WNS, shift FF (ps)
   * - lclk
     - 27.6
     - 37.6
     - 14.8
     - 14.8
   * - lclk_div2
     - 169.9
     - 44.7
     - 17.4
     - 17.4
   * - lclk_div4
     - 113.4
     - 43.2
     - 18.7
     - 18.7
   * - bbclk
     - 538.1
     - 51.0
     - 19.0
     - 19.0

Setup in shift has over 7 ns on every clock. The slowest lclk path is the
polar map's difference (polar_u to difference), as after placement.

5. Not checked
==============

The tables' timing rests on their one typical view, so every figure on a path
through a table is an estimate. Sign-off's DRC ran on 36 of the die's 90
windows. The top has not yet been timed flat against this lane.
