.. ============================================================================
.. eco1-2.rst
.. Equivalence of the ECO'd top to its synthesized netlist
.. ============================================================================

=================================================================
Run eco1-2: equivalence of the ECO'd top and the release's repair
=================================================================

1. Finding
==========

The project's equivalence step refused the first ECO'd top (commit 55653f8), because one net,
``u_adapt.u_align._02838_``, had loads and no driver. The outside inverter ``u_adapt._4337_`` read
it. Synthesis had given that inverter the flop output ``u_adapt._0144_``, and release 1.0's logic
repair had moved it onto a net inside the unit that carried the same value. The sign-off command's
equivalence check then found, on the same database, 1,194 of 3,415 registers whose next state
differed from the ECO's synthesized netlist.

Release 1.0's repair had changed the logic across the unit's border in three ways, each of which
keeps the release's own function but not the synthesized meaning of a net:

* outside pins moved onto equal nets inside the unit (16 pins, most of them in ``u_lms``),
* inverter pairs removed across the border, with the loads of both nets exchanged
  (``u_adapt._4442_`` and ``u_adapt._4457_`` on ``gain_done``, and the ``product_tag`` inverters
  ``u_adapt._4303_`` and ``u_adapt._4308_``),
* gates of the flow's logic repair (``remap*``) that joined unit logic with an outside input.

2. Attempts
===========

Each attempt was judged with ``signoff run signoff/dtx_top_eco1.toml --only equiv``, on the real
change and, for the last, also on the identity ECO (the unit synthesized again from unchanged RTL).

=====================================================================  =====================
Attempt                                                                Registers that differ
=====================================================================  =====================
First ECO (55653f8)                                                    net without a driver
Unit gates that outside cells read are kept (a4ff2e5)                  1,194
Border inputs only from a port or a synthesized driver whose inputs    1,295
lie on their synthesized nets, else the driver made again
Loads of a unit output that left the release's driver taken back       106
Outside cells that repair changed taken back to their synthesized      55
inputs, with their fan-in and the loads behind them (35db8d3)
The same on the identity ECO                                           54
=====================================================================  =====================

The 55 registers are ``u_lms.acc_addr`` (4), ``u_lms.delta_i`` (34) and ``u_lms.error_q`` (17). They
differ on the identity ECO too, so the fault lies in how the ECO stage undoes the release's repair
around ``u_lms``, not in the changed unit. The unit itself and every register outside ``u_lms``
compare equal. The ECO's synthesized netlist (release 1.0's flat netlist with the new unit's cells)
is proved equal to the patched RTL by the project's equivalence step.

3. What Was Not Found
=====================

A simulation of both netlists on the cells' Liberty functions, register by register from the same
state, with ``scan_en`` and ``test_mode`` at 0, found no difference on the 55 registers' next states
in 180 states (random, sparse with 0.1% to 2% of the registers set, and all zero). Every scan enable
of those registers reaches ``scan_en`` through an even number of inverters. The netlist has no net
with two drivers and no net with a load and no driver. The sign-off command's counterexample was not
decoded to a register state, and the project's own equivalence step ends inconclusive on the ECO'd
top (a difference under a register pairing that names do not give). The cause of the 55 differences
was therefore not known at this run; run eco1-3 found and fixed it (``runs/eco1-3.rst``).

4. Repair and Cells to Avoid
============================

The ECO's repair ran without the layout's list of cells to avoid, because the database does not keep
it, and used ``HB1xp67`` hold buffers and other ``xp`` cells. The list is now set again before every
repair. This did not change the 55 registers.
