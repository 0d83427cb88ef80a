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
arrays, lane N above chain N's RF-DAC from west to east, and its north edge toward the baseband. The
first estimate of its outline is 466 x 194 um. The outline of the signed-off block is given in the
README's table of targets and results. The block uses metal up to M9, with signals on M7 and below
and its supply grid on M7 to M9.

2. Clocks
=========

The block takes six clocks, all asynchronous to each other. Every crossing between them is inside
the block, so no clock needs a phase relation to any other.

============  ======================  ========================  ===========  ========
Port          Source                  Edge                        Frequency     Shift
============  ======================  ========================  ===========  ========
lclk0..lclk3  LO divider of chain N   south, centre of lane N   1.47456 GHz   100 MHz
bbclk         baseband PLL            north, centre              491.52 MHz   100 MHz
pclk          APB clock of the host   north                         100 MHz   100 MHz
============  ======================  ========================  ===========  ========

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
``dac_``, ``lclk`` and ``lrst_n`` pins on its south edge and all others on its north edge.

=====================================================  =====  ======================================
Pins                                                   Edge   Position
=====================================================  =====  ======================================
``bbin0_`` to ``bbin3_``, ``fbin_``                    north  spread along the edge
``apb_``, ``pclk``, ``presetn``                        north  spread along the edge
``bbclk``, ``bbrst_n``                                 north  centre, where the bbclk trunk starts
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  north  spread along the edge
``lclkN``, ``lrstN_n``                                 south  centre of lane N
``dacN_``                                              south  under lane N, on either side of lclkN
=====================================================  =====  ======================================

6. Timing at the Pins
=====================

The budgets below hold at SS in the functional mode. Minimum delays are 0 on every port. No budget
binds in the shift mode.

======================  ======  ===========  ============  ==============
Pins                    Clock   Input delay  Output delay  Against
======================  ======  ===========  ============  ==============
``bbinN_``, ``fbin_``   bbclk        1.0 ns        0.9 ns  clock edge
``apb_``                pclk         5.0 ns        5.0 ns  clock edge
``dacN_``               lclkN                      270 ps  the lclkN pin
======================  ======  ===========  ============  ==============

The stream budgets leave most of the bbclk period to the DFE, which lies across the die. Each
``dacN_`` output is stable from 270 ps before the next lclkN edge at the pin and changes no earlier
than the edge itself. The wire to the abutting retiming flops, their setup and hold, and the arrival
of their clock relative to the lclkN pin must fit inside these figures. The lane's clock tree counts
against the same window, which the specification derives in section 9.3. The raw reset inputs have
no timing beyond the pulse rule of section 3. The format and order of the RF-DAC samples are given
in Ports and Registers, section 1.5.

7. Supplies and Bumps
=====================

The block has one supply domain with the rails VDD and VSS. Its grid runs on M7 to M9 and is fed
from bumps above the block, on a 50 um pitch for each rail. Each bump has a 16 um pad and feeds the
straps under it at several points. One bump of each rail stands over each of the three channels
between lanes, where two lanes' tables stand back to back.

Static IR drop is held to 3% per rail inside the block, measured from the bumps, of which the lanes
take 0.5% and the top 2.5%. Drop in the bumps and package is outside this figure. The analysis takes
the macro currents of the specification, section 6, which rest on typical-only models and are
estimates. The full-load and idle power are given in the README's table of targets and results.

8. Scan and Test
================

The block has 72 scan chains. Each stays inside one clock domain and shifts on that domain's clock
port. Their allocation is given below.

======================  ======  ===================  ===========
scan_in, scan_out bits  Level   Chains               Shift clock
======================  ======  ===================  ===========
                     0  top     top chain 0          pclk
                1 to 7  top     top chains 1 to 7    bbclk
               8 to 22  lane 0  lane chains 0 to 14  lclk0
                    23  lane 0  lane chain 15        bbclk
              24 to 38  lane 1  lane chains 0 to 14  lclk1
                    39  lane 1  lane chain 15        bbclk
              40 to 54  lane 2  lane chains 0 to 14  lclk2
                    55  lane 2  lane chain 15        bbclk
              56 to 70  lane 3  lane chains 0 to 14  lclk3
                    71  lane 3  lane chain 15        bbclk
======================  ======  ===================  ===========

Lane N's chains come out on bits 8+16N to 8+16N+15. The chains are stitched after placement, and
their lengths are given in the README's table of targets and results. The two constrained modes are
listed below.

======  =======  =========  ==================================================
Mode    scan_en  test_mode  Clocks
======  =======  =========  ==================================================
func          0          0  functional frequencies
shift         1          1  every clock port at 10 ns, every clock gate open,
                            the divided lane trees carry lclkN
======  =======  =========  ==================================================

9. Hand-off Views
=================

The build produces the views below for ``dtx_top`` and for ``dtx_lane``.

========  ================================================================
View      Content
========  ================================================================
GDS       merged layout
LEF       abstract with pins, obstructions and supply pins
Liberty   timing at SS, FF and typical, from the placed and routed block
Netlist   Verilog netlist of the routed block
SPEF      extracted parasitics
SDC       constraints of the func and shift modes
========  ================================================================

Timing in the Liberty views that rests on the fakeram macros is an estimate, because those macros
have a typical view only.
