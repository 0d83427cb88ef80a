.. ============================================================================
.. boundaries-1.rst
.. Repair of the stream, reset and APB boundaries and the shift constraints
.. ============================================================================

==========================================================================
Run boundaries-1: stream, reset and APB boundaries, and shift constraints
==========================================================================

1. Faults
=========

Six faults were found in release 2.1, whose RTL both grades share. Four show at the ports of
``dtx_top`` in simulation, and two only in the files.

==  ===============================================  =============================================
No  Fault                                            Cause
==  ===============================================  =============================================
1   A start whose access a pclk reset cuts ends      The bbclk side performed ADAPT_CMD as soon as
    with pslverr, but the run has started            it saw the request, and a pclk reset ended the
                                                     access with pslverr before the acknowledge
2   A bbrst_n pulse that pclk samples and no bbclk   The pclk side sampled the raw bbrst_n and
    edge sees leaves STATUS.bbrst at 1 and every     waited for a reset hold that bbclk never
    access through bbclk failing                     raised. The top, each lane and pclk each
                                                     sampled the raw input
3   A lane being disabled takes one more live        The FIFO read side fed while its registered
    input, conjugated by the disabling word          start was still 1, one lclk_div4 edge after
                                                     enable fell
4   The stream ready outputs stay 1 at the second    The readies followed the bridge's registered
    bbclk edge of a reset                            reset, one edge after the synchronizer
5   STATUS.state crosses into pclk bit by bit        One two-flop synchronizer per bit of the
                                                     engine state, busy and fill
6   The shift constraints of both levels time no     test_mode holds every gate's SE at 1, and with
    register behind a clock gate                     SE at 1 the kit's gate passes no active edge
                                                     in the timer
==  ===============================================  =============================================

2. Mends
========

* **Start command** (``dtx_cfg_bridge``, ``dtx_apb_regs``). The bbclk side only holds the start that
  the ADAPT_CMD request carries. The APB registers raise ``cmd_commit`` at the edge where the write
  ends with OKAY, and the bridge keeps that outcome in ``go``, which a pclk reset does not clear.
  ``go`` falls on its acknowledge from bbclk or while bbclk is in reset. bbclk performs the held
  start on the rising edge of the synchronized ``go``, and no request is launched until the four
  phases of ``go`` have ended.
* **One bbclk reset decision** (``dtx_top``, ``dtx_cfg_bridge``). ``u_bbrst_sync`` is the only
  sampler of ``bbrst_n``. Each lane takes its output as its ``bbrst_n``, so a lane's bbclk side
  enters reset one edge after the top's. pclk learns of the reset from the bridge's held reset,
  synchronized as a level, and from the reset hold. The pclk samples of the raw ``bbrst_n`` and
  ``lrstN_n`` are gone, so ``STATUS.lrst`` comes from the lanes alone.
* **Disable** (``dtx_bb_fifo``). The read side feeds only while ``enable`` is 1.
* **Readies** (``dtx_top``, ``dtx_stream_slice``). ``fbin_tready`` and each slice's ``s_tready`` fall
  with the synchronizer's output, and the slices are reset from it.
* **STATUS** (``dtx_cfg_bridge``). The engine's state, busy and fill and the lanes' levels go to pclk
  as one 25-bit word per four-phase handshake. A word is taken at the first bbclk edge after a
  change at which the handshake is free, and held while its request is raised. From the time pclk
  sees a bbclk reset until the first word after it, STATUS shows the engine's reset state and the
  lanes' levels through their own synchronizers. A change reaches STATUS within 9 pclk and 8
  bbclk cycles, 106 ns at the documented rates.
* **Shift constraints.** Both levels' shift files hold every clock gate's SE pin at 0 by case
  analysis, as the flat shift file had done since run flat-1. The flat file now takes it from the
  top's file.
* **Sign-off crossings** of the three top configurations list the new handshakes (``go``,
  ``go_seen``, ``status_req``, ``status_ack``, ``status_word``) and the held reset's level, and no
  longer list the per-bit engine synchronizers or the raw resets into pclk and the lanes.

3. Layout
=========

Both grades were laid out again from the repaired RTL. Two changes to the layout rules followed.

* The release lane's outline had followed from 64% utilization of its netlist. The repaired
  netlist gave an outline of 84.129 x 96.448 um against 84.223 x 96.556 um, which moved the east
  table and left 302 router violations at its pins ("302 violations are left after 4 rounds").
  The lane's settings now give the release outline to the nanometre, which the top's floorplan,
  the lanes' pitch and the bumps are drawn around, and the grade takes it from there.
* The ECO of ``u_adapt.u_align`` on the repaired top stopped at ``FLW-1041``: one net without a
  driver, ``u_adapt.u_align._01704_``, read only by the flow's buffer ``rebuffer4816``. The release's
  repair had put the bridge's read of ``align_d8[1]`` behind two flow cells on the unit's flop, and
  the ECO's copy of that bridge cell read the removed flop through them. The ECO script now moves
  such loads to the same output of the new flop of that name (``FLW-1051``), and names the readers
  of any net still left undriven. The ECO's frozen check passed on the result.

Run on the repaired layouts of commit 8289407 at eight threads, the routed checks gave the figures
below (sign-off command, ``--only`` the routed checks, flow extraction). The sign-off run is
recorded in run record signoff-9.

==============================  =================  =================
Level                           Setup, SS          Hold, FF
==============================  =================  =================
Release 1.4 lane                +24.5 ps           +15.1 ps
Release 1.4 top (ECO'd)         +23.2 ps           +6.9 ps
==============================  =================  =================

4. Tests and checks
===================

Each new test and check was run on release 2.1's RTL and constraints first, and failed there.

=============================================  ===============================  ===============================
Test or check                                  Release 2.1                      Repaired
=============================================  ===============================  ===============================
top ``apb_resets``, part ``start_cut``         FAIL, cuts at access cycles 6    PASS, cycles 1 to 10 pslverr
                                               to 10 gave pslverr with a run    with no run, 11 to 14 OKAY
                                                                                with a run
top ``apb_resets``, part ``bbrst_glitch``      FAIL, STATUS 0x0f010000 after    PASS
                                               500 ns, ALIGN read pslverr
top ``streams``, part ``ready_in_reset``       FAIL, fbin_tready and a          PASS
                                               bbinN_tready 1 at E2
lane ``range`` (disable at its end)            FAIL, phases (0, 1) among the    PASS
                                               live samples after a disable
                                               with conj
``make cdc-status`` (model runs)               FAIL, every seed: state 7,       PASS, 8 runs
                                               idle in mid-run, steps back
``make cdc-status`` (real synchronizer)        FAIL at 1.6 GHz, busy in idle    PASS
``make shift-cover`` (synthesized)             FAIL, 3,464 lane and 2,728 top   PASS, 0 and 0
                                               registers untimed
=============================================  ===============================  ===============================

The top's release run list takes the three top tests as runs of their own. The ECO'd top's and the
grade top's lists are at the twelve runs that sign-off allows, so there the parts run ahead of
the ``apb_resets`` and ``streams`` sequences in the same runs (``+part=start_cut,bbrst_glitch,sequence``),
with every reset low between parts. The lane's list is also at twelve, so the disable test ends the
``range`` run. Each existing run and check stays.

The STATUS check replaces the two-flop synchronizer by a model whose first stage takes a changed
bit at that edge or the next, at random per bit and seed. Its bench reads STATUS at every second
pclk cycle through three adaptation runs. The shift coverage check reads each level's netlist or
routed DEF with its shift SDC in OpenROAD and fails unless every register has a clock edge and a
setup and hold check at each data pin that switches. It stops with exit 2 on a missing or
unreadable netlist, library, SDC or report. Both run in ``make checks``, ``make signoff`` and CI.

One existing check was corrected. The ECO's ``requests`` test writes LANE_CTRL three times in quick
succession and then starts the lanes' streams, expecting the last word from the first sample. Which
words of such a series a lane takes is free (Ports and Registers, section 4.2). The test had passed
only because release 2.1's STATUS read 0 for the first cycles after ``presetn``, so its power-up
ended before the bbclk side had settled and the writes met the bbclk reset. With STATUS showing
the engine's reset state, the first write's word reached lane 1 before the last, and its stream
started under it. The streams now start 500 ns after the readback.

5. Not reached
==============

* A ``bbrst_n`` pulse about one bbclk period long that some synchronizers see and others do not
  cannot occur in simulation without delays, where every flop samples at one edge. The mend removes
  the samplers, and only the crossing check and the reading of the RTL show it.
* A disable that lands on an empty FIFO: the extra underflow that release 2.1 raised there is not
  told apart at the ports from a legitimate one a cycle earlier, so no test asserts it. The lane's
  test asserts no underflow after the disable in the cases it reaches.
* The STATUS check samples at every second pclk cycle, so a one-cycle mix is caught about half the
  time per step. It covers chain 1, NUM_PATHS = 2 and runs with signal only.
* The benches run NUM_PATHS = 2 only. The lane's disable test was also run at NUM_PATHS = 1 in a
  scratch copy outside the project, with the same results; the top's tests were not.
* The lanes' ``bbrst_n`` is now driven by the top's synchronizer, and the lane's view has a setup
  arc and no hold arc there, since the lane constrains the pin as asynchronous. The hold of that
  path is timed in the flat run only, and the shift coverage check names the four pins as left to
  it.
* The shift coverage check accepts a data pin without a hold check where an exception removed it
  and the worst setup path starts at an input port or on another clock; it does not read the
  exception itself.
