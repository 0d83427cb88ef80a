=====================================
Run top-route-2: first detailed route
=====================================

1. Run
======

Detailed routing was started on the global route that followed
top-route-1's fix, still on the lane's early views.

2. Failures and fixes
=====================

The router stopped before its first pass, because no lane pin could be
reached.

::

   [ERROR DRT-0073] No access point for u_lane3/bb_tready (dtx_lane).
   916 pins have none ... 916 pins of blocks lie on no track of their layer

A lane's pins are 24 nm wide on M5 and lie on the lane's own M5 tracks.
The lanes stood at x = 2.052 + 94.223 k um, which is not a multiple of the
48 nm M5 pitch, so every pin fell between two of the top's tracks. The
lanes are now placed with place_macro's snap, which moves each one east
onto the tracks (by 12 to 15 nm), and the channel blockages follow the
placed lanes. Each channel is 10.001 um wide.

The next route ended with two violations that the router could not open.

::

   Metal Spacing  net u_adapt._0499_  inst u_adapt.g_accumulator[1]
                  (18.748, 129.600) - (18.772, 129.648) on M4

The two RAMs of each accumulator stack abutted, and the top pin of the
lower one lies at its top edge, so its wire came within M4 spacing of the
upper RAM's obstruction. The stacks now stand 2.16 um apart, a whole number
of rows (8) and of M4 tracks (45), so both RAMs stay on the pin tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - first route
     - second route
     - third route
   * - Lane pins without access
     - 916
     - 0
     - 0
   * - Router violations at the end
     - not routed
     - 2
     - 0
   * - Routing time (6 threads)
     - -
     - 5 s
     - 4 s

3. Not checked
==============

Timing across the lanes still rested on the lane's early views, and no
sign-off check was run on this layout.
