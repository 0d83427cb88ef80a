.. ============================================================================
.. lclk-insertion-1.rst
.. Lane lclk insertion alone and in the top
.. ============================================================================

===========================================================
Run lclk-insertion-1: lane lclk insertion, alone and in top
===========================================================

1. Run
======

Run signoff-1 gave a lane's lclk insertion as 198.4 ps alone and 174.8 ps inside the top. The
insertion script (``scripts/clock_tree.tcl``) was run again on the databases of the release commit
in ``build/``, and both figures were reproduced exactly. The clock paths of both runs were then
traced pin by pin in the timer, with the same libraries, netlists, parasitics and constraints that
the script loads. Sign-off's extraction was run on both levels (``signoff run signoff/dtx_lane.toml
--only parasitics --out build/signoff/gap/lane -j 3``, and the same for the top), and the script
was run once more on those files.

The 24 ps gap is a measurement error of the script in the flat run. The lane alone is measured
correctly, and the layout is not changed.

2. Figures
==========

The two figures are measured as listed below. Both come from the same script at SS with the
flow's SPEF, and both count from a clock port modelled by the constraints' driving cell.

===========================  ===============================  =================================
Item                         Lane alone                       Lane in the top, signoff-1
===========================  ===============================  =================================
Reference point              lane's ``lclk`` port             top's ``lclkN`` port
Source model                 BUFx4_ASAP7_75t_R, no slew set   BUFx4_ASAP7_75t_R, no slew set
Top wire to the lane pin     none                             0.47 fF, 103 ohm
Constraints                  lane, func                       top, func (no divided clocks)
Registers counted            3,508 on lclk                    4,781 on lclkN (all three trees)
Corner, derate               SS, 5% late                      SS, 5% late
Source latency               none                             none
Parasitics                   lane SPEF                        lane SPEF per lane, then top SPEF
===========================  ===============================  =================================

The 5% late derate applies in both runs, since the constraints set it and the timer applies it
without on-chip-variation mode. Without it the lane gives 189.0 ps, and with that mode set it still
gives 198.4 ps.

3. Decomposition
================

The table below splits each figure along its latest clock path, in ps. The top's figure as reported
ends at ``u_interp3.history[0][0][1]``, an lclk_div4 register. The same register is at 200.0 ps in
the lane alone, so the first two columns give both trees of the lane alone.

==========================================  =========  =========  ===========  ===========  =========
Part                                        Alone,     Alone,     Top, as      Top,         Top,
                                            lclk       lclk_div4  reported     joined,      joined,
                                                                  (div4)       lclk_div4    lclk
==========================================  =========  =========  ===========  ===========  =========
Port driver and feed to clkbuf_0_lclk/A          24.6       24.6          5.1         25.9       25.9
Slew at clkbuf_0_lclk/A                          52.6       52.6         19.2         55.7       55.7
Root buffer clkbuf_0_lclk                        27.1       27.1         22.0         27.5       27.5
Root buffer output to the register pin          146.7      148.3        147.7        148.3      146.7
Insertion                                       198.4      200.0        174.8        201.7      200.1
==========================================  =========  =========  ===========  ===========  =========

The start of the lclk_div4 path, as the timer reports it in the three runs, is shown below.

::

   lane alone
     9.7   48.8   24.6   24.6 ^ lclk (in)
           52.6    0.0   24.6 ^ clkbuf_0_lclk/A (BUFx16f_ASAP7_75t_SL)
    13.0   18.9   27.2   51.7 ^ clkbuf_0_lclk/Y (BUFx16f_ASAP7_75t_SL)
           38.6    1.2  200.0 ^ u_interp3.history[0][0][1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)

   top, as in signoff-1
     2.3   19.2    5.1    5.1 ^ lclk0 (in)
           19.2    0.0    5.1 ^ u_lane0/clkbuf_0_lclk/A (BUFx16f_ASAP7_75t_SL)
    13.0   17.0   22.0   27.1 ^ u_lane0/clkbuf_0_lclk/Y (BUFx16f_ASAP7_75t_SL)
           38.6    1.2  174.8 ^ u_lane0/u_interp3.history[0][0][1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)

   top, nets across the lane's edge joined
    10.1   51.0   25.9   25.9 ^ lclk0 (in)
           55.7    0.0   25.9 ^ u_lane0/clkbuf_0_lclk/A (BUFx16f_ASAP7_75t_SL)
    13.0   19.1   27.5   53.4 ^ u_lane0/clkbuf_0_lclk/Y (BUFx16f_ASAP7_75t_SL)
           38.6    1.2  201.7 ^ u_lane0/u_interp3.history[0][0][1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)

The gap of 23.6 ps is the sum of three parts. The reported top figure is the lclk_div4 tree,
1.6 ps later than the lclk tree. The top's short wire from the port to the lane pin adds 1.7 ps.
The feed inside the lane was timed without its wire, which took 26.9 ps off.

4. Cause
========

The lane's ``lclk`` pin lies on the south edge at x = 44.0 um, and its root buffer
``clkbuf_0_lclk`` stands 68 um away at (30.5, 54.8) um. The feed between them carries 7.32 fF and
1,314 ohm. In the flat run the script read the lane's SPEF under each lane and the top's SPEF on
top. The net from ``lclkN`` to the root buffer is one net in the flat netlist, but each file holds
only its own part, ending at the lane pin, and the timer annotates neither part (as found for flat
timing in run flat-1). The timer reported it as below.

::

   Net u_lane0/lclk
    Pin capacitance: 1.72-2.34
    Wire capacitance: 0.00

The port's driving cell therefore saw the root buffer's 2.3 fF alone, where it drives 10.1 fF
through the feed. Its delay fell from 25.9 to 5.1 ps, and the sharper edge took 5.5 ps more off the
root buffer. Below the root buffer every net lies inside the lane and was annotated, so the tree
differs by 0.6 ps only, through the slew at the root buffer's output.

The script also read the top's own constraints, which define no divided clock. The script's lane
family then held lclkN alone, and the figure checked against the 650 ps lclk limit was the latest
register of all three trees, which is not the quantity measured in the lane alone.

The lane's ``bbclk`` feed (3.96 fF and 658 ohm) and the top's leaf nets that end on the lanes'
``bbclk`` pins crossed the edge in the same way. Joined, the bbclk spread falls from 27.8 to
16.9 ps while the latest arrival stays at 279.9 ps, so the earliest bbclk registers had been
reached through an unannotated feed.

Neither figure reads the lane's Liberty views, so they play no part in the gap. The views are
written without the driving cell and hold the feed in the ``lclk`` pin capacitance (9.66 fF at SS)
and in every arc from ``lclk``. The top's own timing therefore saw the feed.

5. Fix
======

The fix is to the script alone, which now does two things in the flat run:

* It joins each net across a lane's edge into one net, with the same procedure as flat timing, and
  reads the lanes from a copy of their SPEF without those nets. The joined files are written to
  ``build/clock_tree``.
* It reads the flat constraints by default, which define each lane's divided clocks, so that every
  tree of a lane gets its own figure, as in the lane alone.

The figures of the top before and after the fix are given below in ps. Lanes 0 to 3 agree within
0.1 ps, and the lane alone is unchanged. Sign-off's SPEF gives a little less, as in run flat-2.

=====================================  =====  ==========  ===========  ==============
Figure                                 Limit  signoff-1   Fixed, flow  Fixed, sign-off
                                                          SPEF         SPEF
=====================================  =====  ==========  ===========  ==============
Insertion, lclkN in the top              650       174.8        200.1           197.8
Insertion, lclkN_div2 in the top         765           -        197.0           195.6
Insertion, lclkN_div4 in the top         765           -        201.7           200.2
Skew, lane N's lclk trees                 60        11.2         11.3            11.1
Skew, bbclk, top and lanes               120        27.8         16.9            17.3
Insertion, bbclk, top and lanes          650       279.9        279.9           281.1
Insertion, lclk, lane alone              650       198.4        198.4           196.1
Insertion, lclk_div2, lane alone         765       195.3        195.3           193.9
Insertion, lclk_div4, lane alone         765       200.0        200.0           198.5
=====================================  =====  ==========  ===========  ==============

The lane alone and the lane in the top now differ by 1.7 ps, which is the top's wire from the
``lclkN`` port to the lane pin. Every figure keeps a wide margin to its limit. With the top's
constraints kept (``SDC=constraints/dtx_top.func.sdc``) the fixed script gives 201.7 ps for lclkN,
the lclk_div4 register of section 3.

6. RF-DAC Output Window
=======================

The RF-DAC window does not change. Its view script times the top flat in a session of its own,
joins the nets across each lane's edge, and stops on any unannotated net, so its figures already
include the feed. RF-DAC Output Timing, section 3, gives 195.1 to 197.2 ps of late clock arrival at
the launching registers of lane 0. The same joined session here gives 194.9 to 197.3 ps over all
122 clock pins of ``u_lane0/u_sector_seq``, within the fixed lclkN figure of 200.1 ps for the
latest register of that tree. The setup slack of +32.0 ps at SS stands.

7. Not Checked
==============

The fixed figures were taken from the script run by hand, not from a new ``make signoff``, and the
integration notes and the README still give 174.8 ps and a bbclk skew of 27.8 ps. The unfixed
script was not run on sign-off's SPEF. Only SS is measured by the script, so the insertion at FF
and TT was not compared. The divided-clock figures of the top before the fix do not exist, because
those clocks were not defined in that run.
