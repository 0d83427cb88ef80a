==========================================
Run synthesis-1: first synthesis at size
==========================================

1. Run
======

Both levels were synthesized at commit ``f0ee5b5`` (RTL as of ``61c221a``)
with ``NUM_PATHS`` = 2, at the slow corner (SS, 0.63 V, 100 C) with the RVT,
LVT and SLVT libraries and the full periods of the functional constraints.
Every register of the RTL keeps its cell and polarity, and the RTL's three
lane clock gates and the top's engine gate are kept. The top was built
against the Liberty view of the lane's placed database, so each lane is a
cell of the top's netlist.

2. Results
==========

The table gives the level totals. Slack is the synthesis estimate of the
placed design, and the cell counts include the RAMs but not the lanes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Slack (ps)
     - SLVT share
   * - dtx_lane
     - 30,670
     - 5,460
     - 4,964.4
     - 0
     - 11.9%
   * - dtx_top
     - 18,144
     - 3,533
     - 6,662.3
     - 3
     - 3.0%

The lane's area holds 550.4 um2 of the two tables and the top's holds
4,127.8 um2 of its eight RAMs, both by their Liberty areas. The lane has
44% of the 70,000 cells of the first estimate, so the plan's 108 x 141 um
lane shrinks accordingly (section 4).

3. Cells by unit
================

The lane's cells fall to its units as the next table shows. Standard cell
area leaves the tables out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - Area (um2)
   * - dtx_lane_clocks
     - u_clocks
     - 50
     - 15
     - 7.7
   * - dtx_lane_ctrl
     - u_ctrl
     - 213
     - 58
     - 28.9
   * - dtx_bb_fifo
     - u_fifo
     - 2,201
     - 594
     - 318.5
   * - dtx_table_writer
     - u_writer
     - 279
     - 80
     - 39.7
   * - dtx_interp3
     - u_interp3
     - 6,283
     - 858
     - 950.4
   * - dtx_halfband (HB1)
     - u_hb1
     - 1,717
     - 393
     - 252.3
   * - dtx_halfband (HB2)
     - u_hb2
     - 1,468
     - 398
     - 221.2
   * - dtx_sample_path
     - g_path[0].u_path
     - 9,010
     - 1,471
     - 1,268.4
   * - dtx_sample_path
     - g_path[1].u_path
     - 9,088
     - 1,471
     - 1,271.8
   * - dtx_sector_seq
     - u_sector_seq
     - 339
     - 122
     - 53.6
   * - lane level and tables
     - 
     - 22
     - 0
     - 1.4

The top's cells fall to its units as follows, the lanes and RAMs left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
     - Area (um2)
   * - dtx_apb_regs
     - u_apb_regs
     - 608
     - 115
     - 77.9
   * - dtx_cfg_bridge
     - u_cfg_bridge
     - 1,174
     - 343
     - 172.5
   * - dtx_stream_slice x 4
     - u_slice0 to u_slice3
     - 967
     - 268
     - 138.4
   * - dtx_adapt
     - u_adapt
     - 2,406
     - 242
     - 327.9
   * - dtx_capture
     - u_adapt.u_capture
     - 1,087
     - 319
     - 155.7
   * - dtx_align
     - u_adapt.u_align
     - 9,145
     - 1,772
     - 1,292.8
   * - dtx_lms
     - u_adapt.u_lms
     - 2,115
     - 320
     - 280.9
   * - dtx_table_update
     - u_adapt.u_table_update
     - 609
     - 150
     - 85.7
   * - top level
     - 
     - 25
     - 4
     - 2.7

The two sample paths are 59% of the lane, and their envelope, complex
multiply and polar map set the lane's latest paths at lclk. The alignment
correlator is half of the top.

4. Floorplan sizes
==================

The lane core is sized from this run at 64%, so 4,964.4 um2 needs 7,757 um2
of core. At a core aspect of 1.15 that is about 82 x 94 um, and the lane is
84.2 x 96.6 um with its 1 um margin. Four lanes and three 10 um channels
make the top 371.0 um wide. Its height is 12 rows for the south ports'
buffers, the lane, and a 49 um band (the 42 um capture RAM and 7 um of rows
below it), 153.4 um with the margins, so the outline is 2.42:1. The plan's
aspect of 1.3 gave 2.21:1 at this lane size.

5. Not checked
==============

Equivalence of the netlists to the RTL was not run. Synthesis does not time
hold, and its slack rests on its own estimate of wires and clock trees. The
tables and RAMs have only a typical view, so every figure that crosses them
is an estimate, as is every top figure that crosses the lanes' views.
