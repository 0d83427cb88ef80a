.. ============================================================================
.. signoff-2.rst
.. Whole sign-off of release 1.1 candidate, lane and ECO'd top
.. ============================================================================

=====================================================
Run signoff-2: whole sign-off with the ECO of the top
=====================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone at commit e8565e4 with an empty build folder,
beside the lock. It rebuilt the lane, release 1.0's top and the ECO on it, signed off the lane,
ran the lane's own checks, and signed off the ECO'd top with ``signoff/dtx_top_eco1.toml``. It took
2,377 s (39.6 minutes) from 18:27 to 19:07. The ECO'd top failed, so make stopped before the top's
own checks, which were run afterwards in the same clone with ``make final-checks-eco1 THREADS=8``.

2. Verdicts
===========

::

   SIGNOFF PASS dtx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dtx_top_eco1 (not signed off): 26 passed; failed: gatesim, equiv, rtl, clocks,
     record; not applicable: antenna, rebuilt, faults

The failures of the ECO'd top are listed below.

::

   FAIL  clocks    slew/func/TT: 70.6 ps (at most 60), u_adapt.u_align.aligned[9]$_SDFFE_PP0P_/CLK;
                   15 of 3415 pins over
   FAIL  equiv     registers: 55 of 3415 registers' next states differ from the synthesised
                   netlist: u_adapt.u_lms.acc_addr[0], ...
   FAIL  gatesim   final/test=adapt: BENCH FAIL 11 errors in test adapt ... TBL_GAIN_I at 0x200:
                   register 0x030 reads 0x3fd7d228, expected 0x3fd7d240 (also adapt_gain,
                   align_band, align_no_signal, align_reset)
   FAIL  rtl       registers: 48 of 3415 registers' next states differ from the RTL:
                   u_adapt.u_lms.acc_addr[1], ...
   ERROR record    runs/signoff.csv has no row for dtx_top_eco1

The gate-level runs confirm what the equivalence check found: the ECO'd netlist computes the LMS
update of ``u_lms`` wrongly in its low bits, so every accumulator word that an adaptation run writes
differs from the model by a few units (0x18 in the first word). The RTL of the change, the
testbench on RTL, coverage and mutants pass. The 15 clock pins over the slew limit at TT are new
flops of the unit that hang on an old clock leaf far from its buffer. A trial that buffered long
clock wires (``repair_clock_nets`` with 60 um) buffered the bbclk trunk as well and broke hold and
port skew, and was not kept. ``record`` needs a row that ``signoff run --record`` writes, which the
Makefile does not ask for.

3. Figures of the ECO'd Top
===========================

Every limit that is not named above is met. The frozen comparison with release 1.0 passes on ports,
pins, pin order, outline and placement, and the ECO's goals pass.

=====================================  ============================
Figure                                 signoff-2
=====================================  ============================
Setup, func SS                         +30.2 ps
Hold, func and shift, FF               +10.4 ps
bbclk skew / insertion (sign-off)      20.2 ps / 251.5 ps
Static IR drop                         2.19% (15.3 mV)
Power at TT                            191.0 mW (estimate, RAMs)
Die area                               56,902 um2
cells_added / cells_removed            1,735 / 2,086
cells_resized / cells_moved            5,259 / 5,969 (all of the unit)
nets_rerouted                          11,740
=====================================  ============================

4. Own Checks of the ECO'd Top
==============================

``make final-checks-eco1 THREADS=8`` in the same clone after the run passed every check: no control
output unknown after reset (four states, routed netlists), SLVT 4.47%, bbclk skew 19.8 ps, flat
timing in both modes at SS and FF with no negative slack (worst hold 10.4 ps), 72 of 72 scan chains
flushed, and idle power 5.93% of full load. These checks do not see the u_lms fault: the four-state,
scan and idle runs do not compare accumulator words.

5. Not Run
==========

The sign-off command's release bars were not run on this database.
