.. ============================================================================
.. design_review.rst
.. Findings of the plan reviews and their fixes
.. ============================================================================

========================
Biella-DTX Design Review
========================

1. Plan Review
==============

Before design work the plan was reviewed against the requirements alone. Concrete cases were worked
through it step by step, its budgets were recomputed, and only faults that could be shown with a
failing case were reported. No target was relaxed. The findings are listed below with the fix now in
the design and the test or run that covers each one.

The benches are tb/dtx_lane_tb.sv (lane) and tb/dtx_top_tb.sv (top), and each run is named by the
bench and the run. The skew, insertion and latency scripts are the project's own, and the
convergence check is model/convergence.py.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
R1   Every lclk flop sat behind the root       high      Ungated root group with the reset,  lane idle, lane
     gate. With lane 1 idle, a table update              wake and guard synchronizers and    idle_reset, top idle,
     waited forever for the guard acknowledge            the gate enables. Gates open in     four-state reset
     and stalled all four chains, a wake                 reset, reset held until every flop  simulation
     request reached unclocked flops, and                is clocked, and a raised guard
     lrst1_n reset nothing.                              wakes the lane and blocks idle.

R2   Alignment to a whole sample left up to    high      Fractional lag from the             convergence check, top
     half a sample (2 ns) of delay and                   correlation peak, a                 adapt
     ignored the loop's phase and gain. A 98             fractional-delay filter on the
     MHz signal kept about -9 dB of error,               reference and a complex loop gain
     and at a loop phase of 120 degrees the              that normalizes the feedback
     update grew for any step size.                      before the LMS.

R3   No legal sequencer outcome at an octant   medium    The switching group gets zero       lane octants, placed
     crossing. Path 0 at 43 degrees on phases            weight in the crossing sample, and  timing of the loop,
     0 and 1 and path 1 at 46 degrees on                 both groups on a jump of two        latency script
     phases 1 and 2 made group A switch while            octants or more, inside the
     carrying weight, and a jump of two                  one-cycle loop. The model has the
     octants switched both groups.                       same rule.

R4   Reusing the last word under the guard     medium    The guard carries the new word      lane table
     gave another entry's word. With the                 with its address, and a matching
     guard on {2, 9} while path 0 rose from              sample takes it, so every sample
     bin 8, every bin-9 sample of the 12 to              gets exactly the old or the new
     15 cycle guard took bin 8's gain.                   word.

R5   The two captures advanced on different    medium    Both captures start on the first    top capture_abort, lane
     events. Armed 2 us before a burst ended,            accepted beat of the chain. A       underflow
     a capture took 491 reference samples                stopped stream or an underflow
     from one burst and 533 from the next, so            before 1,024 samples aborts the
     the LMS paired them with noise.                     run with status, and only complete
                                                         captures are used.

R6   The FIFO's halves were reset by           high      A reset of either side flushes      lane resets, top streams
     different domains. With the read pointer            both pointers, tready is low at
     at 9 and the write pointer at 12,                   the lane and the top's slice until
     bbrst_n alone cleared the write pointer,            both sides are out of reset, and
     and the reader resent slots 9 to 15 and             weights stay zero until the start
     then saw 23 entries in a 16-entry FIFO.             level.
     bbinN_tready kept accepting beats after
     the lane entered reset.

R7   An APB access into bbclk in reset hung    high      Raw resets are synchronized into    top apb_resets
     the bus. A write in mid-handshake when              pclk, accesses into a domain in
     bbrst_n fell never got its acknowledge,             reset and the one in flight end
     and a late acknowledge would have                   with pslverr, and the bbclk side
     performed a write already reported as               takes a new request only after
     failed.                                             seeing it low.

R8   Configuration copies diverged after a     medium    Leaving any bbclk or lclk reset     top apb_resets
     reset of one domain. After lrst2_n                  sends the whole configuration
     alone, lane 2 ran on defaults while the             again, and the lane holds tready
     registers read back the programmed                  low and zero weights until it is
     values.                                             acknowledged.

R9   The RF-DAC budget failed once timed at    high      The ``dac_`` outputs are timed      placed and routed timing
     the top. From the lclk pin the window is            against the lclk pin at both        of ``dac_`` at both
     678 - 20 - 270 = 388 ps, and after about            levels, and all three lane trees    levels, insertion script
     110 ps of flop, buffer and wire about               get one target of about 250 ps at
     260 ps of tree fits at SS against 350 ps            SS, which sets the clock buffers,
     expected. Timing from the mean register             layers and floorplan.
     arrival hid the miss of about 105 ps.

R10  The three lane trees did not start        medium    The divided clocks are lclk         skew script, placed
     together. The divided clocks passed a               through three identical gates,      timing of lclk_div2 and
     divider flop of about 60 ps                         opened every second and fourth      lclk_div4 into lclk
     clock-to-output at SS that the full-rate            cycle by a phase counter on
     tree lacked, which used up the whole                ungated lclk, so no flop lies in a
     skew limit and came off the paths into              clock path.
     lclk too.

R11  The IR split did not fit the bump feed.   medium    Lane 0.5% and top 2.5%. Each bump   sign-off IR check at
     At 1.6 to 2.0 W/mm2 one source point a              is fed as points along the straps   each level
     bump on a 50 um pitch gave about 2.7%               under a 16 um pad, and one bump of
     for the top alone, over its 2.0% share,             each rail stands over every
     while a lane over its own M6 pins drops             channel between lanes.
     about 0.2%.
===  ========================================  ========  ==================================  ========================

The convergence check shows a limit of the R2 fix on full-band signals, which the specification
gives in section 12. The workload runs of both benches measure the throughput of the specification,
section 3, and give the activity for power. They are not tied to a finding.

2. Second Review
================

The revised plan was reviewed again in the same way, and four more faults were shown. They are
listed below with the fix now in the design.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
S1   A bbclk reset while a lane was idle left  high      The configuration and flush         lane idle_reset
     the lane dead. The configuration and                synchronizers sit in the ungated
     FIFO-flush requests reached                         group. A bbclk reset or a pending
     synchronizers behind the closed root                request wakes the lane and holds
     gate, so the read pointer was never                 it awake until served.
     flushed, sts_cfg_pending stayed 1 and
     bb_tready stayed low.

S2   A short bbclk reset during an APB access  high      Each reset is captured and held,    top apb_resets
     hung the bus. bbrst_n low for one bbclk             with its status, until the other
     cycle was missed by the pclk                        domains acknowledge it, so a pulse
     synchronizer, while the bbclk side                  of any width is seen everywhere.
     forgot the request, so apb_pready never
     rose.

S3   Nothing initialized the tables or the     high      After every bbclk reset the         lane resets, top adapt
     accumulators. After power-up the first              hardware fills the tables with
     burst was multiplied by unknown gains,              unity gain and zero slope and the
     and the first run added its update to               accumulators with unity, with
     unknown accumulator words and wrote the             tready low until done.
     result to a lane.

S4   The configuration sent again after a      medium    The pclk register file is the       top apb_resets
     bbclk reset had itself been reset. With             master copy, replayed after a pclk
     lane 1 enabled, bbrst_n alone cleared               or bbclk reset before the lanes
     the bbclk copy, which was then sent, so             get their copies.
     lane 1 stopped while LANE_CTRL still
     read enable 1.
===  ========================================  ========  ==================================  ========================

3. Closure Findings
===================

Closing both levels at one commit brought out the faults below. They are listed with their fix
and the run that covers it.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
C1   CI linked ``build`` to one cache folder   high      Every CI run builds in a fresh      CI from an empty folder
     kept from run to run, so a run could                folder of its own, which is         in a fresh clone
     pass on databases, views or stamps of               removed at the end.                 (1026 s, 19 passed)
     an earlier commit whose inputs the
     Makefile does not list.

C2   Global routing of the top ended 14 to     low       A soft blockage keeps cells out     top-route-7
     22 tracks over the derated capacity on              of the band's lowest 6 um, and the
     the M5 strap columns above lanes 1 and              top's M5 straps stand every
     2. Each strap's via stacks onto the                 10.8 um. One edge is left, with
     rails take M2 to M4 tracks where the                free tracks.
     table-write and stream feeds run
     east-west.

C3   The integration notes gave top scan bit   medium    The scan, outline and pin tables    integration tables of
     0 to pclk and lane chain 15 to bbclk.               are generated from the routed       run signoff-1
     The routed netlists put top chains 0 to             netlists and the LEFs.
     6 on bbclk and 7 on pclk, and lane
     chains 0 and 1 on bbclk.

C4   The insertion script gave lane N's lclk   low       The script joins the nets across    lclk-insertion-1
     insertion in the top as 174.8 ps against            a lane's edge as flat timing does
     198.4 ps alone. It read each level's                and reads the flat constraints, so
     SPEF apart, so the lane's 68 um lclk                each lane tree gets its own
     feed to its root buffer (7.3 fF) had no             figure: lclkN 200.1 ps, div2
     wire, and with the top's constraints the            197.0, div4 201.7, bbclk skew
     figure was the latest of all three                  16.9 ps (was 27.8). The RF-DAC
     trees.                                              window already had the wire and
                                                         stands.
===  ========================================  ========  ==================================  ========================

The flat timing check reads the flow's parasitics. Against sign-off's extraction its worst paths
move by -2.6 to +29.8 ps, and by at most 3 ps in the direction that costs slack (run flat-2), so
this is not a fault. A flat figure within 3 ps of zero is to be timed again on sign-off's
parasitics.

4. ECO 1: Fractional-Lag Estimate
=================================

Release 1.0's fractional-lag estimate fitted a parabola to the envelope correlation and stalled the
adaptation near -11 dB on a full-band signal. Before the ECO's RTL was written, its change to the
specification (section 5.3) and to the model was reviewed against the requirements and the
specification alone, with concrete cases worked through the model and the widths worked by hand.
The findings are listed below. R1 and R2 come from the release 1.0 read that started the ECO, E1
to E5 from that review, and P1 and P2 from the ECO's own checks on the routed top.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
R1   Full band (+-0.4 Fs0) at 20.3 samples:    high      The fraction is searched over nine  CI step full-band-eco1,
     the parabola gave d8 = 1 in every run               candidates for the largest          sweep lag-sweep-1, top
     and the error stayed at -10.5 to                    squared correlation coefficient     bench full-band case
     -11.0 dB, while a fixed d8 = 2 reached              rho of the delayed reference with
     -20.5 dB.                                           the feedback.

R2   The full-band limitation was a            medium    The case runs in CI against         CI steps
     paragraph, not a failing test.                      release 1.0's model as a listed     full-band-release
                                                         miss that prints its figure, and    (listed miss) and
                                                         against the ECO's model as a        full-band-eco1
                                                         required pass.

E1   A weak reference against a strong         medium    Pr and Pf are normalized apart to   model test
     feedback (rms 0.0078, loop gain 40,                 20 bits each, and Z is shifted by   test_match_keeps_both\_
     narrow band at 20.75): one shared 20-bit            half of both shifts. The clamp is   powers, top bench
     shift left Pr with 8.5 bits, the clamp              gone. The case now ends at
     made good candidates equal, and d8 = -1             -30.70 dB with d8 = -2, the best
     ended at -26.18 dB against -30.01 dB for            fixed d8.
     the best fixed d8.

E2   The negative rows of FD delayed by        medium    A negative d8 runs the row of its   model test
     -0.420 and -0.569 samples for -3 and -4,            size backwards, so every row is     test_negative_fraction\_
     since the taps k = -3 to 4 are one-sided            centred in its taps. Narrow-band    runs_row_backwards,
     for them. Narrow-band cases with a                  cases with a negative fraction      sweep lag-sweep-1
     negative fraction ended 3.5 to 6.3 dB               gain 1.9 to 6.3 dB over release
     worse than those with a positive one,               1.0, and no case loses more than
     and at 20.75 samples the search lost                0.15 dB.
     0.63 dB against release 1.0.

E3   With one shared shift, a feedback         low       The separate shifts keep each       model test
     below 2^-9.4 of the reference gave an               shifted power at 2^18 or more, so   test_match_widths,
     unclamped quotient of 1.69 x 2^20, and              rho stays below 2^20 + 2^13 and     specification section
     below 2^-10.2 it gave M = 0 and rho = 0             fits 21 bits. The loop gain is      5.3 width table
     for every candidate.                                0.5 or more anyway, because ginv
                                                         is limited to 2.

E4   Zi >>> sz and Zq >>> sz reach -2^20 and   low       The specification gives them as     specification section
     need 21 bits signed, not 20.                        21 bits signed and N as 42 bits.    5.3 width table

E5   The specification used one set of names   low       The search's sums are Zi, Zq, Pr    specification sections
     for the sums of the search and of the               and Pf with shifts sr, sf and sz.   5.3 and 12
     loop gain, defined r[m] only for the LMS            r[m] is defined for both windows.
     window, left open when ALIGN changes,               ALIGN keeps the previous result
     and section 12 still gave the parabola.             until the search ends. Section 12
     The model's convergence check judges a              gives the new figures. The
     10 dB fall, which the full-band case                full-band case is judged on its
     (-16.1 to -20.5 dB) fails while meeting             final error (model/lag_sweep.py).
     its -19 dB target.

P1   Release 1.0's logic repair had moved      high      Border nets are taken from ports    sign-off equivalence
     outside pins onto equal nets inside the             and checked synthesized drivers,    check, run eco1-2
     unit, removed inverter pairs across its             and outside cells that repair
     border and joined unit logic to outside             changed get their synthesized
     inputs. The first ECO left one input                inputs back.
     without a driver, and sign-off found
     1,194 registers that differed.

P2   Taking outside cells back to their        high      A cell that the release built on    own check miter-eco1
     synthesized inputs changed the value on             the release's values reads a copy   (and miter-fault),
     their output nets, and gates that the               of the release's fan-in of each     sign-off equiv, rtl
     release's repair had built on the old               net whose value changed (274        and gatesim, runs
     value then computed another function                copies). Found by a combinational   eco1-3 and signoff-3
     (remap7448 on u_lms._0894_): 55                     miter of the two netlists.
     registers of u_lms differed, and the
     gate-level adaptation runs wrote
     accumulator words a few units off.
===  ========================================  ========  ==================================  ========================

Cases that did not break the change include loop phases from -150 to 300 degrees, loop gains of 1.5
and 3, signal levels down to rms 0.02, a one-sided band, near-Nyquist content, DC, the lag at either
end of the window with lag_min from 0 to 245, a constant reference (every rho equal, so d8 = 0),
all-zero data (no signal, d8 = 0), and zero feedback. A true delay outside the lag window or a
signal below rms 0.003 fails in both models, because the envelope's whole lag is wrong there.

5. Release 1.2: Verification Findings
=====================================

Release 1.1's open verification items were taken again: the mutant survivors of both levels, the
time of the top's testbench, and the project's own proof of the ECO'd top. The findings are listed
below. V1 to V5 and V8 come from the survivors (run mutants-2), V6 from the bench time and V7 from
the proof. The layout did not change.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
V1   A lane stream that starts 6 cycles late   medium    Ports and Registers, section 1.6    lane bench, every run
     (frame start forced, lane mutant 102) or            gives the latency from the lclk     with a start; runs
     an lclk reset released up to 3 cycles               reset release and from the word     starts and idle_reset;
     off (mutant 90) passed both benches,                and beat that allow a start. The    run mutants-2
     because no document fixed the latency at            lane bench times every start on
     the RF-DAC pins.                                    the release's slot grid.

V2   A word with ``enable`` = 0 that meets a   low       Section 1.3 states that the fields  lane run cfg_race,
     start could still start the lane when               of a word act together. The run     run mutants-2
     ``start_level`` was loaded ahead of the             cfg_race races 48 words against a
     rest of the word (lane mutant 96). The              waiting start at moving bbclk
     interface did not say that this is                  phase.
     wrong.

V3   A sample whose table read came before     low       Table versions are checked against  lane run table,
     the ``tw_`` transfer could take the new             the read cycle, 13 cycles before    run mutants-2
     word (path 0's guard match forced, lane             the pins, which section 4.1 now
     mutant 30), and the bench accepted it.              refers to.

V4   Slots before a stream and samples after   low       Both benches hold such slots to     lane runs starts and
     a cut were not compared, so a live bit              phase 0 and 1 at zero weight and    cfg_race, top runs
     or a weight there went unseen.                      follow a cut stream to rest.        streams and requests

V5   Requests that meet on the bridge's        low       The top run requests drives them    top run requests,
     handshake (top mutant 110) were not                 and checks the chain that a run     run mutants-2
     driven: writes back to back, writes in              takes. The mutant differs only
     each other's replay, resets in a replay.            inside a replay's handshake and
                                                         stays, with its argument.

V6   The top's bench took 43 s in release      medium    The bench parks the lanes and       sign-off bench check,
     1.1's sign-off, over the 40 s that the              stops their LOs while the engine    run signoff-5
     sign-off command asks for, because the              works on a capture, and restarts
     four lclk trees ran through every                   them at the LMS step. Every case
     alignment search.                                   and comparison stays.

V7   The project's own proof of the ECO'd top  medium    The proof takes the stage hints     CI steps
     ended without a verdict: with no stage              of the patched copy's synthesis     equiv-eco1-synth,
     hints it found no relation between the              and ends equivalent in about 5 s,   equiv-eco1 and
     registers of a netlist that mixes two               for the ECO's synthesized and       equiv-eco1-fault
     syntheses.                                          routed netlists.

V8   Configuration words that meet a lane's    low       The run requests makes lane 2 wait  top run requests,
     start were driven at the lane only. At              below its start level and sends a   run mutants-2
     the top, the first such sequence failed             word for another lane, a word that
     because the bench disabled a lane with              lowers the level and a word that
     two beats of a stream in the slice,                 clears enable. Zero beats clear
     which Ports and Registers, section 2.1              the slice first. No RTL change.
     delivers at the next start.
===  ========================================  ========  ==================================  ========================

Lane survivors 9 and 94 and top survivors 6, 7, 95 and 110 are not faults that an allowed input
can show. Each is kept in the mutant record (run mutants-2, section 4) with its argument.

6. Release 1.3: LO Range
========================

The benches of both levels and the interface were taken again for a faster speed grade, with lclk
from 1.47456 to 1.6 GHz and bbclk and pclk at their own rates, and the lane was placed and routed
globally at 1.6 GHz. The findings are listed below. W1 to W8 come from the benches and the
interface (runs bench-rates-lane-1 and bench-rates-top-1), and W9 to W11 from the lane's trial (run
trial-1600-1). The layout of the release did not change.

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
W1   The lane's bench ran bbclk at 3 x lclk    medium    bbclk runs at 491.52 MHz, 0.1%      every lane run at
     x 1.001, so at lclk 0.625 ns it ran                 slow, at every lclk, and lclk       0.678168, 0.65 and
     bbclk at 1.876 ns and the sign-off                  comes from ``+period_ns``.          0.625 ns, run
     command's clock check failed.                                                           bench-rates-lane-1

W2   Each sign-off ran the benches at the      medium    A twelfth run at the other end of   lane run range, top run
     design's own period only, so the 1.6                the range from ``+period_ns``       adapt_live, at every
     GHz end never ran.                                  (``+lclk_end=other``) in both       sign-off
                                                         benches.

W3   Ports and Registers, section 1.6 stated   low       Section 1.6 gives D and the beat    lane runs starts,
     the release offset and the beat window              window as formulas in the ratio r   levels and range at
     for a ratio of 3. R + 319 was never seen            with their values over the range.   three rates
     (13 of 13 releases gave 315), because               R + 319 was seen at 0.65 and
     its share of phases is 0.3% there.                  0.625 ns (1 of 13, 10 of 26).

W4   At lclk 0.678168 ns three lclk periods    medium    The top's bench runs lclk 0.2%      every top run
     equal one bbclk period to 1 ps, so the              fast, never past 0.625 ns, which
     top's crossings swept their phase by 1              sweeps 4.07 ps a cycle. The lane's
     ps a bbclk cycle.                                   bench runs bbclk 0.1% slow.

W5   The simulator rounds each delay to 1      low       Both benches place each clock edge  sign-off clock check,
     ps, so a half period of 0.3125 ns ran               from its ideal time.                which reports 0.625 ns
     lclk at 0.626 ns.

W6   The top's adaptation runs stopped the     high      The run adapt_live repeats adapt    top run adapt_live at
     lanes' LOs during the estimate, so no               with all four lanes streaming and   both ends of the range
     stream was checked through an estimate              checks about 750,000 samples a
     and the table update never met live                 lane, and lane 2's table switch
     samples at the top (section 4.1).                   against section 4.1.

W7   Section 2.3 said that only the first      low       An idle lane closes its gates       lane bench (every table
     table word to an idle lane takes longer.            after each word, so every word      and configuration
     The run adapt took 128 bbclk cycles                 waits three lclk cycles more.       transfer), top runs
     more than adapt_live at every rate.                 Sections 1.2, 1.3 and 2.3 give 8,   adapt and adapt_live
                                                         10 and 11 bbclk cycles, and the
                                                         lane's bench checks them.

W8   The lane's table check accepted the new   low       The new word is required 13 cycles  lane runs table and
     word up to 24 cycles after ``tw_ready``             after ``tw_ready`` rises, the       range
     rose, 11 more than the read latency.                table read of section 1.6.

W9   At 1.6 GHz the top's ``dac0`` outputs     medium    Not fixed in this release. The      run trial-1600-1,
     would miss by about 23 ps with release              trial's lane delivers its outputs   section 9
     1.2's lane, which signed off with +30.2             32 ps earlier. SLVT to 31.3% and
     ps at 1.47456 GHz.                                  sizing gave +36.5 ps on ``dac_``
                                                         and +63.8 ps on the registers.

W10  The flow sizes the lane's die from its    medium    Not tried. A grade must keep the    run trial-1600-1,
     utilization, so at 625 ps it came out               release's outline and pins at       section 9
     84.711 x 97.118 um against 84.223 x                 about 1% more utilization.
     96.556 um, with the pins moved.

W11  Before the tree, the 250 ps ideal         low       The release's constraints stay as   run trial-1600-1,
     latency of the lclk family also lands               they are. The grade's placement     section 9
     on the capture edge of the ``dac_``                 needs the outputs timed against
     outputs, so placement does not see the              the pin before the tree too.
     pin window that the constraints'
     comment describes.
===  ========================================  ========  ==================================  ========================

No limit of the release was changed. The lane's trial was not routed in detail, extracted or signed
off, so W9 and W10 rest on global-route estimates.

7. Release 2.0: 1.6 GHz Grade
=============================

The lane and the ECO'd top were built again for lclk at 1.6 GHz with the testbench of release 1.3
held fixed, and both grades were signed off by one ``make signoff``. X1 to X3 close W9 to W11, X4 to
X7 record the decisions of the grade, and X8 to X13 the grade's own findings. The runs are
g1600-lane-1 (the lane's levers and routed lane) and g1600-top-1 (the top's stage and flat timing).

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
X1   W9: at 1.6 GHz the top's ``dac0`` to      medium    The grade's lane meets an output    flat timing of the
     ``dac3`` outputs missed by 23.3 ps with             delay of 312 ps with +48.1 ps, and  grade's top
     release 1.3's lane (measured on the                 the top keeps its part within 42    (``final-checks-g1600-
     grade's top, run g1600-top-1).                      ps. The four outputs keep about     top``), sign-off of
                                                         +69 ps at SS.                       ``dtx_top_1600``

X2   W10: the trial's die came out 1.2%        medium    The grade takes the release's die,  ``check-floorplan-g1600-
     larger than the release's, with the                 core and pin file, and starts from  lane``, the LEF check of
     pins moved.                                         the release's netlist. Its LEF      ``make g1600-top``,
                                                         equals the release's byte for       frozen ports, pins and
                                                         byte.                               outline of the top

X3   W11: before the tree the capture edge     low       Before the tree the grade's         run g1600-lane-1,
     of the ``dac_`` outputs took the ideal              constraints time the outputs from   section 2
     latency, so placement did not see the               the pin (no latency on the capture
     window.                                             edge) and give the output
                                                         registers 175 ps of ideal latency.

X4   A lane that meets 280 ps at 625 ps        medium    The window is split as the          specification, section
     leaves the top up to about 30 ps short,             specification, section 9.3 gives    9.3; run g1600-top-1
     since the top's part of the path is                 it: 312 ps at the lane, 42 ps for
     about 42 to 53 ps, not 10.                          the top. The top's RF-DAC port
                                                         buffers are sized to keep its part
                                                         at 29.9 ps flat.

X5   The tree builder gives no insertion       low       The output registers hang on four   run g1600-lane-1
     target per register, and the trial's                buffers two levels below their
     tree clocked the output registers at                branch gate, at 170.5 ps, inside
     198 ps against the target of 175 ps.                the target. Skew across the lclk
                                                         trees is 19.0 ps, and the clocks
                                                         check lists the 60 registers as
                                                         clocked apart.

X6   The grade must not change release 1.3.    medium    The grade's settings, constraints   run signoff-7: release
                                                         and hooks are files of their own,   1.3's sign-off with the
                                                         and the flow names them on make's   record check, and its
                                                         command line. The release lane      routed DEFs equal to
                                                         rebuilt from the changed flow       signoff-6's
                                                         gave databases equal to run
                                                         signoff-6's.

X7   The grade's starting utilization.         low       The grade synthesizes with the      run g1600-lane-1,
                                                         release's constraints, so it        section 1
                                                         starts from the release's netlist
                                                         at 64.2% of the release's core.
                                                         Repair at 625 ps took it to 76%.

X8   The top's flat timing missed lclk/4       medium    The lanes' views time a scan input  flat timing of the
     setup by up to 11.5 ps on scan inputs               against lclk with lclk's            grade's top
     of the lclk chains, which the lane's                uncertainty and no derate on the
     view passed by 49.8 ps.                             lane's cells. The top's repair
                                                         keeps a setup target 75 ps larger
                                                         on paths into a lane on an lclk,
                                                         and the scan inputs now keep +18.2
                                                         ps flat.

X9   Three pins of the top broke their slew    low       The top's repair sizes the driver   electrical check of
     limit at SS, the worst at the grade                 of each net beyond a limit, within  ``dtx_top_1600``
     lane's ``bb_tdata[12]``, which loads                its function, to 10% below the
     the net with 13.3 fF against 0.69 fF in             limit.
     the release lane.

X10  The release's repair margin of 10 ps      low       The grade's lane repairs with a     run g1600-lane-1,
     left the multiply at +16.5 ps at global             margin of 40 ps, which took the     section 2
     route, with slack that threshold swaps              registers to +40.7 ps at 27.6%
     could take.                                         SLVT. A margin of 50 ps gave +51.5
                                                         ps at 30.8% and was not taken.

X11  Hold in the grade's lane is +10.1 ps at   low       Not changed. The top's flat hold    sign-off of both grade
     sign-off against +14.8 ps in the                    reads +13.8 ps on lclk and +10.1    levels
     release, because repair at 625 ps used              ps on bbclk at FF.
     faster cells.

X12  The sector sequencer's paths into the     low       Not changed. They keep +141.0 ps    run g1600-lane-1,
     output registers lost 35.7 ps to the                on the routed lane.                 section 3
     early branch, and the table read 74.7
     ps to the shorter tree.

X13  The grade's repair gives another layout   low       Not changed. The grade is built     run signoff-7 and CI,
     with another thread count (at the                   with THREADS=8 in ``make signoff``  both with THREADS=8 for
     floorplan already, 32,013 against                   and in CI, and its layout repeats   the grade
     31,889 instances with 8 and 4 threads),             exactly at that count.
     while release 1.3's does not.
===  ========================================  ========  ==================================  ========================

No limit was changed, and the RTL of release 1.3 is the grade's. The floorplan and RTL levers of
run trial-1600-1 were not needed.

The figures in the rows above are release 2.0's (runs g1600-lane-1, g1600-top-1 and signoff-7).
Release 2.1 lowers the repair margin of X10 to 10 ps (section 8, Y8). The figures of these rows
that release 2.1 changes are given below, each with the run that gave it. The scan inputs' figure
is taken from Port Slacks, 1.6 GHz Grade, section 1.

===  ==========================================  ================  ================  ===============
No.  Figure                                      Release 2.0       Release 2.1       Run
===  ==========================================  ================  ================  ===============
X1   ``dac0`` to ``dac3`` setup at SS, flat      +69.5 ps          +53.4 ps          signoff-8
X4   Top's part of the RF-DAC window, flat       29.9 ps           29.0 ps           signoff-8
X5   Skew across the lane's lclk trees           19.0 ps           34.7 ps           signoff-8
X7   Lane utilization after repair               76%               75%               signoff-8
X8   Scan inputs of the lclk chains, setup flat  +18.2 ps          +18.6 ps          signoff-8
X10  Repair margin of the lane                   40 ps             10 ps             g1600-recover-1
X11  Hold of the lane at sign-off                +10.1 ps          +11.2 ps          signoff-8
X11  Top's flat hold at FF, lclkN / bbclk        +13.8 / +10.1 ps  +12.9 / +10.4 ps  g1600-recover-1
===  ==========================================  ================  ================  ===============

8. Release 2.1: Power Recovery and Hand-off of the Grade
========================================================

The 1.6 GHz grade was built again for power on its function, outline and pins, with the testbench
held fixed, and handed off in full. Y1 to Y5 record the plan's findings, Y6 and Y7 the two
statements about the grade lane that disagreed, and Y8 to Y13 the job's own findings and the
levers left. The runs are g1600-recover-1 (the levers and their gains) and signoff-8 (the release).

===  ========================================  ========  ==================================  ========================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ========================
Y1   The top's total follows from its lanes'   medium    The targets are on standard-cell    runs power-breakdown-
     runs and its macros' stated power, so a             power: the lane's and the top's     signoff-7 and -8
     target on it cannot show what the top's             own, from the breakdown of the
     own cells draw.                                     sign-off power check.
Y2   Leakage is not the main lever: 0.12 mW    low       Threshold swaps are judged by the   run power-breakdown-
     of the lane's 29.07 mW at TT (0.74 mW at            internal power they save, which     signoff-7
     SS and 100 C).                                      the breakdown gives.
Y3   An estimate of a lever's gain from a      medium    Every lever was measured by the     run g1600-recover-1,
     model or placement does not show what               sign-off power check on its routed  section 3
     sign-off will count.                                database, each into its own
                                                         folder, and the grade's rows in
                                                         runs/signoff.csv were written
                                                         again by full record runs before
                                                         the release run.
Y4   A recovery inside the lane can spend      high      Port cones, the clock network and   run g1600-recover-1,
     slack that flat timing at the top needs             the RF-DAC registers with their     section 6; signoff-8
     (X8).                                               buffers keep their masters, and     flat timing
                                                         lane paths keep 10 ps. Flat timing
                                                         at the top keeps +10.0 ps.
Y5   Views from another database or thread     medium    make handoff-g1600 builds the       run signoff-8, hand-off
     count than the signed-off ones would not            grade at eight threads and takes
     match sign-off.                                     every view from its files, and
                                                         make check-views holds each GDS,
                                                         DEF, SDC and lane view byte for
                                                         byte to the sign-off
                                                         configurations' files.
Y6   The README and X2 say the grade lane's    low       The LEFs are byte-equal in          cmp of the views in
     LEF equals the release's byte for byte,             signoff-7 and in release 2.1, and   signoff-7 and signoff-8
     run g1600-lane-1 says the obstructions              the record of g1600-lane-1 was
     differ.                                             wrong. The obstructions cover the
                                                         whole lane on M1 to M6, so the
                                                         chip's routing over a lane has M7
                                                         and above.
Y7   The grade lane's cell area is 5,874 um2   low       Both hold. The first is the flow's  runs g1600-lane-1 and
     in run g1600-lane-1 and 5,278 um2 in run            design area with the two table      signoff-8
     signoff-7.                                          macros (561.8 um2) and 1,161 tap
                                                         cells (33.9 um2), the second sign-
                                                         off's standard cells alone.
                                                         Release 2.1 has 5,217.7 um2.
Y8   The repair margin alone saved 0.9% (20    low       Kept at 10 ps, since with the       run g1600-recover-1,
     ps) and 1.9% (10 ps) of standard-cell               recovery it saves 1.9 points more   section 3
     power.                                              than the recovery alone.
Y9   The recovery's first version left +2.3    medium    The stage ends with a hold pass     run g1600-recover-1,
     ps of hold on release 2.0's layout: a               that takes back swapped capture     section 3
     swapped register moves its leaf's load              registers under its 10 ps margin
     and the clock of its neighbours.                    and reports what stays under it.
                                                         On the grade's layout it changes
                                                         nothing, and hold is +11.2 ps.
Y10  The top's recovery at the repair's 5 ps   low       The top's recovery keeps 25 ps;     run g1600-recover-1,
     target left bbclk at +3.6 ps, since a               bbclk keeps +27.8 ps flat.          section 3
     swap changes the load on its input nets.
Y11  The lower repair margin left the dac\_    low       Not changed: the lane keeps +31.7   run g1600-recover-1,
     registers and output buffers small: the             ps against its 312 ps budget and    sections 5 and 6
     lane's part of the window grew by 17 ps.            the dac groups +53.4 ps flat.
Y12  The leaf buffers in LVT clock the lanes'  low       Taken for 0.33 mW. The skew stays   run g1600-recover-1,
     registers 10 ps later than the top's                under 60 ps, and flat timing        section 6
     trunks were balanced for, and the lane's            covers the shift in both
     lclk skew rises to 34.7 ps.                         directions.
Y13  RTL clock gating (up to 1.95 mW), flop    low       Not needed for the target. Clock    run g1600-recover-1,
     drive and clock buffer sizes were not               gating is the largest lever left    section 7
     tried.                                              and needs an RTL change and its
                                                         proof.
===  ========================================  ========  ==================================  ========================

No limit was changed, and the RTL of release 1.3 is the grade's.
