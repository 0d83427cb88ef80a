==================================================
Run top-route-1: first clock tree and global route
==================================================

1. Run
======

The top was taken from its placed database through the clock tree and
global routing, on the lane's views from placement. The clock tree hook
reads the constraints again after the tree and repairs setup and hold at
the slow and fast corners together.

2. Failure and cause
====================

Global routing ended with 12,563 tracks over the derated capacity on 6,870
gcell edges, all of them horizontal and in the middle of the north band.

::

   [INFO GRT-9010] 6870 gcell edges exceed the adjusted capacity by 12563 tracks
   [INFO GRT-9011] Tightest area (158.5, 148.2) (160.7, 150.5) um: 140% of what
                   detailed routing can fill; 2.9% of the die is above 100%.

The four capture RAMs stood in the middle of the band, each 42 um tall in a
band 49 um deep, with gaps of 20 um between them. They block M1 to M4, so
over 127 um of the band the east-west wiring between the lanes, the stream
slices, the captures and the alignment had only M6 above the RAMs and a
7 um strip below them. The alignment datapath (8,445 cells) sat in the gaps.

The repair after global routing also added 10,602 buffers on 8,982 nets.
They were buffers against switching neighbours on nets into and over the
lanes, which no limit asks for, and they took 2.4% more area and further
tracks.

The tree builder put one buffer on each lclk net (36 ps at SS). The lane's
RF-DAC budget leaves the top 10 ps from the lclk port to the lane's pin and
from the lane's outputs to the dac ports together, so that buffer alone
missed it.

3. Fix
======

All eight RAMs now stand at the band's two ends, pins facing the die
centre: the accumulator stacks at the core's edges and a reference and a
feedback pair beside them. The layout tool's repairs no longer buffer
against crosstalk (a hook in tools/), and the lclk buffers are removed
after the tree, each lane's lclk pin going back on its port's net. The
table compares the global routes before and after, both on the early
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - after the fix
   * - Tracks over derated capacity
     - 12,563
     - 2
   * - Of these on M6
     - 9,010
     - 0
   * - Buffers added by the repair of global routes
     - 10,602
     - 44
   * - Tightest area
     - 140%
     - 98%

The RAMs were first taken off the clock net during the tree, as is usual
at a top, and hung on the nearest register leaf afterwards. With the tree
builder's skew limit set, the RAMs left on the net came out within 18 ps of
the registers' mean arrival (466 to 484 ps against 470 ps), while the hung
ones reached 618 ps, so they stay on the net.

4. Not checked
==============

Setup and hold across the lanes rested on views of the lane's placed
database, with its ideal clocks. The RF-DAC outputs missed by 145 ps, all
of it in the view's lclk-to-output arc (431 ps), so that figure was not
used. No detailed routing, DRC or sign-off was run.
