.. ============================================================================
.. integration.rst
.. Chip integration notes for dtx_top
.. ============================================================================

============================
Biella-DTX Integration Notes
============================

1. Block
========

``dtx_top`` is delivered as one hard block containing four placed ``dtx_lane`` instances, the APB
registers and the adaptation engine. It is placed with its south edge against the four RF-DAC
arrays, lane N above chain N's RF-DAC from west to east, and its north edge toward the baseband.

The signed-off block is 371.034 x 153.360 um. The four lanes, each 84.223 x 96.556 um, are placed
unrotated (orientation N) 5.4 um above the south edge, from x = 2.064 um on a pitch of 94.224 um,
which leaves channels of 10.0 um between them. The exact origins and the pin positions of both
levels are given in section 10. The block uses metal up to M9, with signals on M7 and below and its
supply grid on M7 to M9. Every signal pin of the block and of the lane is on M5.

2. Clocks
=========

The block takes six clocks, all asynchronous to each other. Every crossing between them is inside
the block, so no clock needs a phase relation to any other.

============  ======================  ===============================  ===========  ========
Port          Source                  Edge                               Frequency     Shift
============  ======================  ===============================  ===========  ========
lclk0..lclk3  LO divider of chain N   south, 1.9 um east of lane N's   1.47456 GHz   100 MHz
                                      centre
bbclk         baseband PLL            north, centre                     491.52 MHz   100 MHz
pclk          APB clock of the host   north, x = 133.7 um                  100 MHz   100 MHz
============  ======================  ===============================  ===========  ========

The function holds for lclkN from 1.47456 to 1.6 GHz with bbclk and pclk as above, and the
testbenches run all four lanes at one rate at either end of that range. Release 1.4 is signed off
at 1.47456 GHz only, and the 1.6 GHz grade at 1.6 GHz only (section 12). The relations that move
with the LO rate are given in Ports and Registers, sections 1.6 and 2.3.

lclkN must be taken from the same LO divider output that clocks chain N's RF-DAC retiming flops,
because the RF-DAC outputs are timed against the lclkN pin (section 6). Every clock must run while
its reset is asserted and until every reset has completed, since each reset is held until the other
domains have acknowledged it.

3. Resets
=========

Each clock domain has its own reset input, listed below. All are active low and asynchronous at the
pins, and each is synchronized inside the block.

================  ========================================  ========================
Port              Domain                                    Typical source
================  ========================================  ========================
presetn           pclk, the APB registers                   APB bus reset
bbrst_n           bbclk, in the top and every lane          baseband reset
lrst0_n..lrst3_n  lclk of lane N, with its divided clocks   reset of chain N's LO
================  ========================================  ========================

A reset pulse is seen when its input is low at one rising edge of its clock, and from then on it is
held inside the block, whatever its width, until every domain that depends on it has acknowledged
it. Resets may be asserted and released in any order and each may be used alone. The effect of each
reset is given in the specification, section 7. The access rules during and after a reset are given
in Ports and Registers, section 5.

A chain whose LO is stopped cannot acknowledge a bbclk reset, so that lane's bbclk side stays in
reset and its stream is not accepted until lclkN runs. The other chains are not affected.

4. Bring-up
===========

After the resets are released the block fills its tables and accumulators with unity gain, which
takes about 128 bbclk cycles. Software then brings up the chains in the order below.

1. Write ``LANE_CTRL`` with ``start_level`` and the ``enable``, ``mute`` and ``conj`` bits of each
   chain.
2. Send baseband beats on ``bbinN_``. A lane transmits once its FIFO holds ``start_level`` beats, or
   two if that is more, and ``STATUS.live`` shows it.
3. To adapt chain c, write ``ADAPT_CFG`` and then 1 to ``ADAPT_CMD.start`` while chain c transmits
   and the feedback stream runs, and wait for the done or abort interrupt.

Clearing a chain's ``enable`` bit drains that lane and closes its clock gates. The RF-DAC pins then
hold zero weights.

5. Pins
=======

The pin groups of ``dtx_top`` and their sides are listed below. Inside the block each lane has its
``dac_``, ``lclk`` and ``lrst_n`` pins on its south edge and all others on its north edge. The
positions of every group at both levels are given in section 10.2.

=========================================  =====  ===============================================
Pins                                       Edge   Position
=========================================  =====  ===============================================
``bbin0_`` to ``bbin3_``, ``fbin_tvalid``  north  west of centre, x = 108 to 131 um
``fbin_tdata``                             north  over lane 3, x = 285 to 298 um
``apb_``, ``pclk``, ``presetn``            north  west of centre, x = 117 to 148 um
``bbclk``, ``bbrst_n``                     north  centre, where the bbclk trunk starts
``scan_en``, ``test_mode``                 north  centre
``scan_in``, ``scan_out``                  north  spread along the edge
``lclkN``, ``lrstN_n``                     south  near the centre of lane N
``dacN_``                                  south  under lane N, 6 to 12 um east of lclkN
=========================================  =====  ===============================================

The APB inputs that no register reads (``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``) were placed at
the two ends of the north edge. Each lane's 16 chains have their scan pins over that lane, and the
top's own eight chains have theirs between x = 71 and 260 um.

6. Timing at the Pins
=====================

The budgets below hold at SS in the functional mode. Minimum delays are 0 on every port. The scan
ports keep a budget in this mode because the chain ends toggle with the functional logic. The scan
bits of each clock are given in section 8.

==============================  ======  ===========  ============  ==============
Pins                            Clock   Input delay  Output delay  Against
==============================  ======  ===========  ============  ==============
``bbinN_``, ``fbin_``           bbclk        1.0 ns        0.9 ns  clock edge
``apb_``                        pclk         5.0 ns        5.0 ns  clock edge
``dacN_``                       lclkN                      270 ps  the lclkN pin
scan bits of the bbclk chains   bbclk        1.0 ns        1.0 ns  clock edge
scan bit of the pclk chain      pclk         5.0 ns        5.0 ns  clock edge
scan bits of the lclkN chains   lclkN        300 ps        100 ps  clock edge
==============================  ======  ===========  ============  ==============

The stream budgets leave most of the bbclk period to the DFE, which lies across the die. Each
``dacN_`` output is stable from 270 ps before the next lclkN edge at the pin and changes no earlier
than the edge itself. The wire to the abutting retiming flops, their setup and hold, and the arrival
of their clock relative to the lclkN pin must fit inside these figures. The lane's clock tree counts
against the same window, which the specification derives in section 9.3. The format and order of the
RF-DAC samples are given in Ports and Registers, section 1.5.

The raw reset inputs carry no input delay, and only the pulse rule of section 3 binds them. Inside
the block the path from each reset pin to its synchronizer is held to 678 ps in the functional mode.

In the shift mode no budget binds. Every data and scan port keeps a loose bound of 2.0 ns against
its shift clock, which runs at 10 ns.

7. Supplies and Bumps
=====================

The block has one supply domain with the rails VDD and VSS. Its grid runs on M7 to M9 and is fed
from bumps above the block, on a 50 um pitch for each rail. Each bump has a 16 um pad and feeds the
straps under it at several points. One bump of each rail stands over each of the three channels
between lanes, where two lanes' tables stand back to back.

Static IR drop is held to 3% per rail inside the block, measured from the bumps, of which the lanes
take 0.5% and the top 2.5%. Drop in the bumps and package is outside this figure. The analysis takes
the macro currents of the specification, section 6, which rest on typical-only models and are
estimates. The measured drop, full-load and idle power are given in section 11.

8. Scan and Test
================

The block has 72 scan chains, eight of the top's own and 16 in each lane. Each stays inside one
clock domain and shifts on that domain's clock port, and inside a lane the divided clocks shift as
lclkN because ``test_mode`` holds every clock gate open. The allocation below is traced in the
routed netlists.

======================  ======  ===================  ===========
scan_in, scan_out bits  Level   Chains               Shift clock
======================  ======  ===================  ===========
                0 to 6  top     top chains 0 to 6    bbclk
                     7  top     top chain 7          pclk
                8 to 9  lane 0  lane chains 0 to 1   bbclk
              10 to 23  lane 0  lane chains 2 to 15  lclk0
              24 to 25  lane 1  lane chains 0 to 1   bbclk
              26 to 39  lane 1  lane chains 2 to 15  lclk1
              40 to 41  lane 2  lane chains 0 to 1   bbclk
              42 to 55  lane 2  lane chains 2 to 15  lclk2
              56 to 57  lane 3  lane chains 0 to 1   bbclk
              58 to 71  lane 3  lane chains 2 to 15  lclk3
======================  ======  ===================  ===========

Lane N's chain k comes out on bit 8+16N+k. The scan flops are swapped in after the floorplan and the
chains are stitched by location after global placement, through the inverted output of each flop. A
chain with an odd number of flops therefore inverts the data it shifts. The length and polarity of
every chain are given in section 10.3, and no chain holds a lockup latch. The two constrained modes
are listed below.

======  =======  =========  ==================================================
Mode    scan_en  test_mode  Clocks
======  =======  =========  ==================================================
func          0          0  functional frequencies
shift         1          1  every clock port at 10 ns, every clock gate open,
                            the divided lane trees carry lclkN
======  =======  =========  ==================================================

In the shift constraints of both levels the test enable of every clock gate is held at 0 by case
analysis, although ``test_mode`` drives it to 1. With the test enable at 1 the kit's clock gate
passes no active edge in the timer, and every register behind a gate would go untimed.

9. Hand-off Views
=================

``make handoff`` builds the views below for ``dtx_top`` and for ``dtx_lane`` of release 1.4 from a
clean checkout, in ``build/handoff/``, and ``make handoff-g1600`` builds the same set for the
1.6 GHz grade in ``build/handoff/g1600/`` (section 12.3). ``make check-views`` loads every view of
both grades in the tool that reads it.

==============  ================================================================
View            Content
==============  ================================================================
GDS             merged layout, the lanes' GDS included in the top's
LEF             abstract with pins, obstructions and supply pins
Liberty         timing of the routed block at SS and FF, and at typical for reference
RF-DAC Liberty  the ``dacN_`` outputs of ``dtx_top`` against their own lclkN pin, at SS, FF and
                typical, written from the routed levels timed flat
Netlist         Verilog netlist of the routed block
DEF             routed layout
SPEF            extracted parasitics
SDC             constraints of the func and shift modes
==============  ================================================================

Timing in the Liberty views that rests on the fakeram macros is an estimate, because those macros
have a typical view only. No ``dacN_`` path passes through a RAM, so the RF-DAC view holds no such
estimate. The window that it describes, and what the retiming flops must meet, are given in RF-DAC
Output Timing, sections 1 to 3. The views of both grades are listed below with their sizes and the
result of the load check. The GDS, DEF, constraints and the lane's LEF and Liberty views of each
grade must also equal, byte for byte, the files that the grade's sign-off configurations name.

The list below was written by the load check of run signoff-9 (``make generated-docs RUN=signoff-9``
after ``make signoff`` in the same clone), on both grades' views as that run built them.

.. include:: handoff_views.rst

10. Layout and Scan Tables
==========================

The tables of this section are generated from the routed top and lane (their netlists, the top's
DEF and the abstracts of both levels) by ``scripts/integration_tables.py``, which stops without
writing on any chain, clock or pin group that it cannot trace. They must be generated again whenever
either level is routed again.

.. include:: integration_tables.rst

11. Measured Figures
====================

The figures below are release 1.4's, measured in run signoff-9 on the routed lane and ECO'd top.
The 1.6 GHz grade's figures are given in section 12.2 and in the Release Notes, section 1.3. Power
and IR drop rest on the fakeram macros' single typical view and are estimates.

11.1 Clocks
-----------

The clock figures below are measured flat, with the lanes' trees inside the top, except where the
lane is named alone. Insertion counts from the clock pin of the level.

=================================================  ======  ========
Figure                                             Limit   Measured
=================================================  ======  ========
Skew across lane N's lclk trees, each lane         60 ps     8.3 ps
Skew across the lclk trees, lane alone             60 ps     8.3 ps
Skew across all bbclk flops, top and lanes         120 ps   30.5 ps
Insertion, lclk0 to lclk3                          650 ps  190.7 ps
Insertion, lclk, lane alone                        650 ps  188.6 ps
Insertion, lclk_div2, lane alone                   765 ps  186.2 ps
Insertion, lclk_div4, lane alone                   765 ps  186.9 ps
Insertion, bbclk, top and lanes                    650 ps  327.1 ps
=================================================  ======  ========

The lane alone is timed from its own lclk pin, and inside the top from the lclkN port, with the wire
from the port to the lane's pin (``runs/lclk-insertion-1.rst``: release 1.0's figure of 174.8 ps
left that wire out).

11.2 Power and IR Drop
----------------------

Full-load power is taken at TT over the steady part of each level's testbench run, and the top
counts each lane with the power of its own run. Idle power is the standard-cell power with every
chain idle and the clocks running, as a share of full load. The drop is static, from the bumps.

===============================================  ======  ============
Figure                                           Limit       Measured
===============================================  ======  ============
Full-load power, dtx_top with four lanes                     192.7 mW
Full-load power, dtx_lane alone                               42.5 mW
Idle power, dtx_top, share of full load          15%            7.00%
Idle power, dtx_lane alone, share of full load   15%            4.68%
Static IR drop, dtx_top, worse rail              2.5%           2.21%
Static IR drop, dtx_lane, worse rail             0.5%           0.28%
Static IR drop, both levels added, worse rail    3.0%           2.49%
===============================================  ======  ============

11.3 Port Slacks
----------------

The worst port of every pin group is given in Port Slacks, sections 1 and 2, timed flat on the
routed levels of run signoff-9. In the functional mode the worst setup slack at a port is +24.4 ps
(``dac2_weight_b[1]`` against lclk2) and the worst hold slack +11.9 ps (``apb_paddr[5]``). The
sign-off command gives a port skew of 7.1 ps at the top's port registers.

.. include:: port_slacks.rst

12. The 1.6 GHz Grade
=====================

The 1.6 GHz grade of ``dtx_top`` takes lclk0 to lclk3 at 1.6 GHz (625 ps, 3.2 GS/s at each RF-DAC)
with bbclk at 491.52 MHz and pclk at 100 MHz, and has the same function cycle for cycle at every
port. It drops into the chip's floorplan in place of release 1.4.

12.1 What Stays
---------------

The block's outline (371.034 x 153.360 um), its pins, their layers and places, the lanes' origins
and the lane's outline and pins are release 1.4's, so the LEF of both levels is unchanged, and the
lane's LEF equals release 1.4's byte for byte. Its obstructions cover the whole lane on M1 to M6, so
the chip's routing crosses a lane on M7 and above only. The clocks, resets, bring-up, supplies, scan chains and
the budgets of section 6 are unchanged, except that the ``dacN_`` budget of 270 ps now holds at
625 ps and the path from each reset pin to its synchronizer is held to 625 ps in the functional
mode (Port Slacks, 1.6 GHz Grade, section 1). The scan chains of section 8 keep their order and
length.

12.2 What Changes
-----------------

The grade delivers its own GDS, netlist, DEF, SPEF and timing views. The lanes are built again at
625 ps from the same RTL and netlist, with their RF-DAC output registers on an early branch of the
clock tree, and the top is release 1.4's routed top with the new lanes in place and 1,368 of its
cells resized or swapped by threshold and 109 moved in release 2.2, the 240 RF-DAC port buffers
among them. The table below lists the differences that an integrator sees.

=============================================  ============  ============  ============
Item                                           Release 1.4   Release 2.1   Release 2.2
=============================================  ============  ============  ============
lclk0 to lclk3                                 1.47456 GHz   1.6 GHz       1.6 GHz
``dacN_`` window at the pins (setup, SS)       388 ps        335 ps        335 ps
``dacN_`` setup slack at SS, flat              +24.4 ps      +53.4 ps      +50.0 ps
``dacN_`` hold margin at FF, flat              +147.2 ps     +132.3 ps     +131.5 ps
Insertion, lclk0 to lclk3                      190.7 ps      199.1 ps      194.7 ps
Full-load power, top with four lanes, TT       192.7 mW      202.8 mW      204.9 mW
Full-load power, one lane alone, TT            42.5 mW       44.9 mW       45.5 mW
Static IR drop, top, worse rail                2.21%         2.34%         2.37%
Static IR drop, lane, worse rail               0.28%         0.34%         0.34%
=============================================  ============  ============  ============

The RF-DAC view of the grade is written at 625 ps (RF-DAC Output Timing, 1.6 GHz Grade). The
retiming flops must meet the same conditions as in release 1.4, and the window that the block
leaves them is given there. Timing at 1.47456 GHz is not signed off for the grade's databases. The
function holds over the whole LO range in both grades, and each grade's testbench runs at both
ends of it.

12.3 Hand-off of the Grade
--------------------------

``make handoff-g1600`` writes the grade's views to ``build/handoff/g1600/dtx_lane/`` and
``build/handoff/g1600/dtx_top/`` with the names of section 9, so the grade's constraints keep the
level's name there. The table below gives the source of each constraint file.

=========================  ======================================
Hand-off file              Source
=========================  ======================================
``dtx_lane.func.sdc``      ``constraints/dtx_lane_1600.func.sdc``
``dtx_lane.shift.sdc``     ``constraints/dtx_lane.shift.sdc``
``dtx_top.func.sdc``       ``constraints/dtx_top_1600.func.sdc``
``dtx_top.shift.sdc``      ``constraints/dtx_top.shift.sdc``
=========================  ======================================

The grade's layout depends on the thread count of the flow, so the hand-off first brings the grade's
lane and top up to date with eight threads, as ``make signoff`` builds them, and then takes every
view from their files. The views of a lane built again (for example by a further stage) are
therefore taken together with a top built on that lane. The top's LEF and Liberty views are written
one corner a session from the routed top's constraints without ``set_driving_cell``, as release
1.4's are.

12.4 Port Slacks of the Grade
-----------------------------

The worst port of every pin group of the grade is given in Port Slacks, 1.6 GHz Grade, timed flat
on the routed levels of run signoff-9. In the functional mode the worst setup slack at a port is
+20.8 ps (``scan_in[51]``), since the scan inputs keep their 300 ps budget in a shorter period, and
the ``dacN_`` groups keep +50.0 ps. The worst hold slack is +10.3 ps (``scan_in[21]``), against
+11.9 ps in release 1.4.

.. include:: port_slacks_1600.rst

12.5 Release 2.1
----------------

Release 2.1 is the grade of release 2.0 built again for power, on the same RTL, outline, pins, pin
order, routing layers, scan chains and budgets, so the chip's floorplan and constraints do not
change. The lane's cells on paths with slack to spare take slower thresholds and its register trees'
leaf buffers are LVT, and the top's own cells are swapped back by threshold in the same way. The
chip sees the following differences from release 2.0.

* Each lane draws 44.9 mW at TT against 46.6 mW, and the top with four lanes 202.8 mW against
  209.4 mW (estimates through the RAMs), so the supply's static drop falls to 2.34% at the top.
* The lanes' registers are clocked about 10 ps later behind the lclkN pins (insertion 199.1 ps
  against 189.7 ps), while the RF-DAC output registers keep their early branch. The ``dacN_``
  outputs keep +53.4 ps of setup against the 270 ps window and +132.3 ps of hold, flat.
* Setup margins inside the block are smaller. Timed flat, lclkN keeps +10.0 ps against +42.7 ps
  and lclkN_div4 +10.5 ps against +18.2 ps (run g1600-recover-1, section 6), and hold at the top's
  sign-off is +10.3 ps against +9.2 ps.
* The grade is handed off with its own views and generated documents, section 12.3.

12.6 Release 2.2
----------------

Release 2.2 repairs the RTL that both grades share and lays both out again, with the same outline,
pins, pin order, routing layers, scan chains and budgets. The chip sees the following differences
from release 2.1 in both grades.

* A start of the engine is performed only once its ``ADAPT_CMD`` write has ended with OKAY, so a
  pclk reset that cuts the access starts nothing (Ports and Registers, section 4.4).
* ``bbrst_n`` is sampled once, in the top. A pulse that no rising bbclk edge sees has no effect,
  and every lane's bbclk side enters a reset one edge after the top's (Specification, section 7).
* The stream ready outputs are 0 from the second bbclk edge of a reset.
* ``STATUS`` is one word of a bbclk edge, reaching pclk within 13 pclk cycles, and ``STATUS.lrst``
  follows the lanes' own reset status (Ports and Registers, section 3.1).
* The shift SDC of both levels holds every clock gate's test enable at 0 (section 8).
* Hold at the top's sign-off is +6.9 ps in release 1.4 and +7.2 ps in the grade.

13. Layout and Scan Tables of the Grade
=======================================

The tables below are generated from the grade's routed top and lane as in section 10. They equal
section 10 row for row, since the grade keeps release 1.3's outline, pins and scan chains.

.. include:: integration_tables_1600.rst

14. Build Targets
=================

The targets of the Makefile that an integrator or a block owner calls are listed below. THREADS
sets the thread count of every stage, and the 1.6 GHz grade is built with THREADS=8, at which its
layout repeats exactly. ``make signoff`` builds every level with THREADS=8, the count of the
recorded sign-off runs, unless THREADS is given. Each target builds what it reads, from an empty build folder too, except
``power-breakdown`` and ``power-breakdown-record``, which read a sign-off run's folders (run record
empty-build-1, which holds runs empty-build-1 and empty-build-2). ``make -n`` is no dry run for
these rules: it lists every stage after a synthesis stamp as due even when the files are up to
date, and it runs for real every recipe line that calls make, the own-check targets' among them.

==========================================  ==================================================================
Target                                      Does
==========================================  ==================================================================
``ci``                                      the test command: function, early, flow, routed-level, floorplan,
                                            equivalence and own checks of both grades
``signoff``                                 every level of both grades to GDS, the sign-off command with the
                                            release bars on all five configurations (release 1.0's top, the
                                            ECO's start, among them), the own checks, and
                                            ``generated-docs-g1600`` into ``build/doc/`` under the run name
                                            ``local-<commit>``
``signoff RUN=run``                         the same, with ``generated-docs-g1600`` into ``doc/`` under the
                                            run's name
``final-dtx_lane``                          release 1.4's lane to GDS
``abstract-dtx_lane``                       the lane's LEF and Liberty views, one corner a session
``final-dtx_top``                           release 1.0's top to GDS, the start of the ECO
``eco1``                                    the ECO on release 1.0's routed top, building that top and the
                                            lane first when they are missing or out of date
``g1600-lane``                              the grade's lane to GDS and views in ``build/g1600/``
``g1600-top``                               the grade's top from the ECO'd top's routed database, which it
                                            builds first; the grade's lane must exist (``g1600-layout``)
``g1600-layout``                            both levels of the grade
``handoff``, ``handoff-g1600``              the hand-off views of each grade (section 9)
``check-views``                             the load check of both grades' views and the Hand-off Views
                                            document
``generated-docs RUN=run``                  release 1.4's load check, RF-DAC timing, port slacks, layout and
                                            scan tables, and unit pictures
``generated-docs-g1600 RUN=run``            the load check, and the grade's RF-DAC timing, port slacks and
                                            layout and scan tables
``g1600-rfdac-doc RUN=run``                 the grade's RF-DAC timing document
``g1600-images``                            the grade's unit pictures
``final-checks-dtx_lane``                   the own checks on the routed lane of release 1.4
``final-checks-dtx_top``                    the own checks on release 1.0's routed top
``final-checks-eco1``                       the own checks on the ECO'd top, its proofs included
``final-checks-g1600-lane``                 the own checks on the grade's routed lane at 625 ps
``final-checks-g1600-top``                  the own checks on the grade's routed top at 625 ps
``dac-paths-g1600-top``                     the grade's four RF-DAC paths flat, split at the lanes' pins
``equiv-eco1-synth``, ``equiv-eco1``        the own proof of the ECO's synthesized and routed netlists
                                            against the patched RTL
``equiv-eco1-fault``                        the same proof on one changed gate, which must fail
``miter-eco1``, ``miter-fault``             the ECO'd top against the ECO's synthesized netlist as one
                                            combinational miter, and the same on one changed gate
``power-breakdown SIGNOFF_OUT=folder``      standard-cell power of one sign-off folder by group, unit and
                                            threshold, with leakage at SS
``power-breakdown-record RUN=run``          the same for the grade's lane and top, written as a run record;
                                            it reads the folders of ``make signoff`` and stops without them
``lag-sweep``                               the delay sweep of release 1.0's model and the ECO's
``bench-rates``                             both benches on the RTL at lclk 0.678168, 0.65 and 0.625 ns
``trial-lane LCLK_PS=625``                  the lane's flow through global route at another lclk period
``function-dtx_lane_1600``                  the grade lane's function checks at 625 ps
``check-floorplan-g1600-lane``              the placed grade lane against the release's die, core, pins and
                                            tables
``latency-g1600``, ``four-state-g1600``     latency and four-state on the RTL at lclk 625 ps
``cdc-status``                              STATUS read through adaptation runs, with the RTL's synchronizer
                                            and with a model whose first stage resolves a changed bit late
``shift-cover-final``                       every register of the routed lane and ECO'd top timed under its
                                            shift constraints
``shift-cover-g1600-lane``, ``-g1600-top``  the same on the grade's routed levels
``function-dtx_lane``, ``early-dtx_top``    single groups of checks of one level
==========================================  ==================================================================
