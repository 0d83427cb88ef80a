=====================================================
Run top-route-7: global-route overflow of the top
=====================================================

1. Finding
==========

Global routing of ``dtx_top`` has ended above the derated track capacity since top-route-4. The
run table gave 34 tracks for top-route-4 to top-route-6. The database of commit e0e5c04, built
again from a clean checkout, is identical to the routed one and gives the figures below from its
global-route log.

========================================  ===========  ======
Report of the global-route stage          Gcell edges  Tracks
========================================  ===========  ======
After global routing                               22      22
After the design repair                            17      17
After timing repair (last report)                  14      14
========================================  ===========  ======

Every report adds that all of these edges have free tracks, so no edge is short of real tracks,
and detailed routing has always ended with no violation. The gcells are 0.57 um square, and the
layer adjustment of the platform derates M2 to M7 by 25%.

2. Cause
========

All overflowing gcells lie in the lowest 13 um of the top's band, between x = 167 and 240 um,
just above lanes 1 and 2. Each is horizontal congestion, and all but one stand on a column of the
core grid's M5 straps (x = 201.8, 206.9, 212.6, 217.7, 228.6, 233.7 and 239.4 um, a 5.4 um
pitch). A query of the routed database showed what lies there:

* Every M5 strap drops a via stack (VIA23, VIA34, VIA45) onto each M2 rail, so a strap column
  loses M2 to M4 tracks in every row. Horizontal capacity there is 17 to 25 tracks against about
  27 elsewhere.
* The nets through these gcells run east-west: the table-write buses (``tw_data``, ``tw_addr``)
  that go from the table update to every lane in turn, the stream from ``u_slice2`` to lane 2's
  ``bb_tdata``, and their repair buffers, which sit in the band's first row (y = 103.14 um) over
  the lane pins.
* No strap of M6 and above, no RAM pin and no part of the bbclk trunk lies in these gcells. The
  lane pins are on M5 at y = 102.0 um and add only the vertical drops.

3. Fix
======

Two changes act on the two causes. A soft placement blockage over the band's lowest 6 um keeps
cells out of the rows where the feeds run, and the top's M5 straps stand every 10.8 um, on every
other M6 strap, which halves the via-stack columns. A partial blockage at 40% density was tried
first and stopped detailed placement, because the fixed tap cells lie under it (DPL-0033).

Each variant was run through detailed routing from a scratch build. Edges are those of the last
global-route report.

===================================  ===========  ==============  ============  =========
Variant                              Edges, last  Setup WNS (ps)  Router DRC    Status
===================================  ===========  ==============  ============  =========
e0e5c04 as built                              14            30.0  0             reference
Partial blockage, 3 um at 40%                  -               -  -             DPL-0033
Soft blockage, 3 um                           10               -  0             
Soft blockage, 6 um                            5            29.7  0             
Soft 6 um, M5 at 10.8 um                       1            29.8  0             adopted
Soft 8 um, M5 at 10.8 um                       3            29.8  0             
===================================  ===========  ==============  ============  =========

The adopted layout (commit 11de665) gives, at the end of the stage:

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (196.1, 109.4) (198.4, 111.7) um: 97% of what detailed routing
   can fill; 0.0% of the die is above 100%.

The edge that remains, at (198.93, 112.29) um, holds four full adders of the LMS update and one
feed of ``u_slice2``, with no strap below M8. Its capacity is 17 tracks, one fewer than it uses.
The 25% derating is a reserve for pin access, and the global router reports free tracks at this
edge. Detailed routing ends with no violation, so the edge is left as it is.

With the M5 straps halved, the drop check alone on the scratch build read 1.53% on VDD and 1.54%
on VSS, worst at accumulator 2. That run left out the power check, so it took no lane currents, and
the figure is not the design's. The whole sign-off of this layout (run signoff-1) reads 2.05% and
2.19%, worst over lanes 3 and 1 as before, because the lanes hang from the M7 to M9 straps and not
from M5. Setup at the end of the flow is +29.8 ps and hold +10.1 ps.
