.. ============================================================================
.. eco1-3.rst
.. The u_lms fault of the ECO'd top: cause and fix
.. ============================================================================

====================================================
Run eco1-3: the u_lms fault of the ECO'd top, fixed
====================================================

Run signoff-2 left 55 registers of ``u_adapt.u_lms`` whose next state differed from the ECO's
synthesized netlist, and adaptation runs on the netlist that wrote accumulator words a few units
off (``runs/eco1-2.rst``). This record gives the cause, the fix and the figures of the fixed
database, at commit 51f7c14 (ECO stage) and f040701 (own comparison).

1. How the Cause Was Found
==========================

Both netlists were cut at their registers, latches, clock gates and macros, keyed by instance and
pin name, and compared as one combinational miter (scan held off). That comparison is now the
project's own check ``make miter-eco1`` (``scripts/netlist_cut.py``, ``scripts/netlist_miter.sh``).
On signoff-2's netlist it found a counterexample at once. Evaluating the cone of
``u_lms.acc_addr[0]`` under that counterexample in both netlists, net by net, gave the first net
that differed with equal inputs:

* In release 1.0, repair had removed the inverter pair ``u_adapt._4340_`` (outside the unit) and
  ``u_lms._2752_``, and driven ``u_lms._0894_`` from ``_2752_ = INV(u_adapt._0075_)``. So the net
  ``u_lms._0894_`` carried the value that synthesis gave ``u_adapt._1694_``, and the gate
  ``remap7448``, which repair had built in place of ``u_lms._2443_``, read it with that meaning.
* The ECO stage took ``_2752_`` back to its synthesized input (``A = u_adapt._1694_``), because the
  new unit reads ``_1694_``. ``_0894_`` then carried the synthesized value again, its complement, and
  ``remap7448`` computed the wrong function. Its output fed the adder chain of the LMS update, so
  ``acc_addr``, ``delta_i`` and ``error_q`` went wrong for some states only.

The Liberty-function simulation of eco1-2 had compared next states from random and sparse states and
missed it: the difference needs one particular combination of product and tag bits.

2. Fix
======

``flow/scripts/eco1_unit.tcl`` now records every cell's master and input nets and every net's
driver before any change. After the cells are taken back to their synthesized inputs, each cell that
the release built on the release's values (gates of the flow's logic repair, unit cells kept for
outside loads, and outside cells that are not on their synthesized nets) is checked pin by pin. Where
the value of a net it reads has changed (its driver has other inputs than in the release, or reads
such a net), the pin moves to a copy of the release's fan-in of that net, made from the release's own
masters and connections back to where the values agree. The cascade that took the loads of a
restored cell back to their synthesized inputs as well is no longer needed and is gone.

New clock pins that the sharing of the leaves left more than 30 um from their leaf's buffer move to
the nearest leaf of the same clock with 50 pins or fewer (96 pins). This cures the clock slew of
signoff-2 (70.6 ps at TT on 15 flops of a leaf whose flops had moved 114 um away).

==========================================  ==================  ==================
Figure                                      signoff-2           this database
==========================================  ==================  ==================
Outside cells taken back to synthesis       424                 219
Pins moved onto the release's values        (none)              187
Cells copied from the release               (none)              274
Clock pins moved to a nearer leaf           (none)              96
Combinational miter, ``make miter-eco1``    counterexample      equal (45 s)
==========================================  ==================  ==================

3. Sign-off Checks on the Fixed Database
========================================

``signoff run signoff/dtx_top_eco1.toml --only equiv,rtl,frozen,goals,clocks,structure`` on the
database of commit 51f7c14 (working tree equal to it): equiv, rtl, frozen, structure and clocks
pass, apart from the rows of ``signoff/pending`` that no longer fail. Clock slew 35.4 ps, clock skew
23.9 ps, port skew 16.2 ps. The frozen figures: cells added 1,886, removed 2,095, resized 5,263,
moved 5,978 (all in the unit), nets rerouted 12,154, each within its goal. The whole sign-off of
this database is run signoff-3.

4. What Was Not Done
====================

The project's own proof (``make equiv-eco1``) still ends without a verdict: without stage hints, for
a netlist that mixes two syntheses, it finds no relation between the registers. It stays a listed
miss in CI; the combinational miter and the sign-off command's equiv and rtl checks stand in.
