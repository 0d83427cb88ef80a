.. ============================================================================
.. handoff-eco1.rst
.. Hand-off views of the ECO'd top against release 1.0
.. ============================================================================

=====================================================
Run handoff-eco1: hand-off of the ECO'd top
=====================================================

1. Run
======

Release 1.1 hands off the ECO'd top with release 1.0's lane. The hand-off rules now take the top
from one results folder (``TOP_RESULTS``, by default ``build/eco1``), so the top's LEF and Liberty
views, the RF-DAC view, the port slacks, the unit picture, the integration tables and the
``dtx_top`` files of ``build/handoff`` all come from the ECO's final database. The views are
written as for release 1.0, from a copy named ``6_final_views`` whose SDC has no
``set_driving_cell``, one corner a session. They are written again only when the checksums of
their inputs change. ``TOP_RESULTS=build/dtx_top`` gives release 1.0's top again.

The commands were ``make handoff check-views`` and ``make rfdac-view port-slacks``, on the ECO
database of commit a4ff2e5, with the documents written outside ``doc/``. The RF-DAC view and the
port slacks of release 1.0 were run again on ``build/dtx_top`` with the same scripts, and both
reproduce the figures of run signoff-1 exactly. The ECO'd top is compared against them below.

2. RF-DAC Outputs
=================

The ECO leaves every RF-DAC path as it was. The ECO'd top's corner tables equal release 1.0's in
every field of all 240 output bits at SS, FF and TT (arrivals, slews, slacks, clock arrival and
launching register), and the three RF-DAC Liberty views are the same files. The top's nets
``lclk0`` to ``lclk3`` and all 240 ``dacN_`` nets carry the same parasitics in both SPEF files,
and each lane instance has the same connections.

::

   rfdac_view: lane 0 worst setup slack    32.0 ps, worst hold slack   272.0 ps
   rfdac_view: lane 0 worst setup slack   187.8 ps, worst hold slack   153.8 ps

The figures of the RF-DAC document are compared in the table below.

===========================  ===========  ===========
Figure                       Release 1.0  ECO'd top
===========================  ===========  ===========
Worst setup slack, SS (ps)          32.0         32.0
Worst hold margin, FF (ps)         153.8        153.8
Latest arrival, SS (ps)            356.2        356.2
Earliest arrival, FF (ps)          161.8        161.8
Latest arrival, TT (ps)            255.3        255.3
===========================  ===========  ===========

3. Port Slacks
==============

The ``dacN`` groups are unchanged in both modes. Every other pin group moves, because the ECO's
repair added 219 ``HB1xp67`` hold buffers, 94 of them on nets outside ``u_adapt.u_align``. The
largest change is at the ``bbin0`` inputs, whose valid and data bits reach
``u_slice0.m_tdata[12]`` through a new hold buffer after ``u_slice0._284_``. The gate now drives
12.3 fF, the buffer leaves a 256.7 ps slew at the flop, and the flop's setup time at that slew is
70.3 ps.

::

   release 1.0  bbin0_tvalid  485.0 ps  u_slice0.m_tdata[0]$_DFFE_PP_/D
   ECO'd top    bbin0_tvalid  215.6 ps  u_slice0.m_tdata[12]$_DFFE_PP_/D
   ECO'd top    u_slice0._284_/Y  12.3 fF  195.0 ps slew  hold12776 (HB1xp67_ASAP7_75t_R)

The worst port of each changed group at SS in functional mode is compared below, with the largest
change of any port in that group.

==========  ===========  =========  ====================
Group       Release 1.0  ECO'd top  Largest change (ps)
==========  ===========  =========  ====================
bbin0             485.0      215.6                -283.0
bbin2             472.1      429.1                 -65.9
scan_bbclk        701.0      700.7                 -65.1
scan_lclk1         62.2       61.8                 -66.0
scan_lclk2         61.5       43.2                 -97.3
apb              3848.9     3844.8                  -4.2
resets            345.1      342.1                  -3.0
==========  ===========  =========  ====================

The worst setup slack of the block stays 32.0 ps, at ``dac0_phase_a[4]``. The worst hold slack at
FF rises from 9.8 ps to 11.4 ps. The path from ``scan_in[3]`` to ``u_adapt.product0[9]`` gains
13.5 ps, so ``apb_pwdata[2]`` is now the worst port. In shift mode the worst setup slack falls from
6848.9 ps to 6844.8 ps, and hold is as in functional mode.

4. Open Points
==============

The ``scan_lclk1`` and ``scan_lclk2`` inputs (``scan_in[32]`` and ``scan_in[49]``, down 66.0 and
97.3 ps) were not traced. Every figure still meets its budget. Note that ``HB1xp67`` matches the
layout's dont-use pattern ``*xp*_ASAP7*``, so the ECO's repair did not keep to that list. The view
check passed 23 of 23 views. The documents under ``doc/`` still record run signoff-1. They will be
written again from the databases of the next sign-off run, because the ECO database can change
before then.

5. Release 1.1
==============

``make generated-docs RUN=signoff-4`` wrote the documents under ``doc/`` again from the databases of
run signoff-4 (commit 4e0a522), after the ECO stage had gained the release-value copies and the
nearer clock leaves (``runs/eco1-3.rst``). The RF-DAC Output Timing figures equal release 1.0's in
every row, and so do the ``dacN`` rows of Port Slacks in both modes (worst setup +32.0 ps at
``dac0_phase_a[4]``, hold +153.8 ps). Other groups moved within their budgets, the most
``bbin0`` input setup from 485.0 to 298.8 ps (``bbin0_tvalid``); the worst hold slack at a port is
11.4 ps (``apb_pwdata[2]``), and the view check passed 23 of 23 views. The ECO's repair now names the
layout's cells to avoid before every repair round (``runs/eco1-2.rst``, section 4).
