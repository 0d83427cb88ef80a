.. ============================================================================
.. mutants-1.rst
.. Surviving mutants of both benches and their reasons
.. ============================================================================

=====================================
Run mutants-1: survivors of the draw
=====================================

1. Run
======

The sign-off mutant check drew 30 mutants over all modules and 20 more in control logic at each
level. The first draw left 9 survivors in the lane and 10 in the top, and the top missed its bar
(23 of 30 caught, 26 needed). Each survivor was answered with a better test where a port-visible
behaviour of the specification could show it. No RTL was changed and the draw was not moved.

==========  ===================  ===================  =====================
Level       All, before          All, after           Control, after
==========  ===================  ===================  =====================
dtx_lane    27 of 30             28 of 30             16 of 20
dtx_top     23 of 30 (FAIL)      27 of 30             18 of 20
==========  ===================  ===================  =====================

2. New tests
============

The lane bench gained the runs ``levels`` (start levels 1 to 15 with a slow source) and
``full_scale`` (an envelope of exactly 2^31, the bin clamp), a check that ``sts_idle`` is low from
the second edge of a bbclk reset, and a check that no underflow is reported after a bbclk reset until
the lane starts again. The top bench gained the run ``adapt_gain`` (a late last feedback beat,
feedback ahead of the reference, weights that saturate at 4095 through an adapted table, and a run
with no feedback signal) and a check that an lclk reset of an idle lane raises no interrupt.

3. Survivors left
=================

No input that the specification allows was found to show the mutants below at the ports. They stay
listed here as weaknesses of the benches.

=====  ========  ===========================================  ==================================================
Level  Mutant    Change                                       Why no port shows it
=====  ========  ===========================================  ==================================================
lane   9         test enable inverted at the full-rate gate   only lets the clock run while idle: power changes,
                                                              the drained flops hold zeros
lane   30        guard match forced on in path 0              the guard's address and word always equal the RAM
                                                              word at that address outside a write window
lane   90        lclk reset release phase inverted            moves the release by up to 3 cycles; the sample
                                                              selects follow the phase counter
lane   94        live bit of path 1 forced on                 acts only during the lclk reset, which is longer
                                                              than the live pipeline
lane   96        start-level load inverted                    the two copies differ only during a handshake,
                                                              and enable is 0 after every reset
lane   102       frame-start test forced true                 a start in another frame cycle delays the stream
                                                              by 6 lclk cycles with identical content
top    6         one operand bit forced in a sign test        cannot change the sign; equivalent, the prover
                                                              did not finish at this size
top    7         one configuration hold bit forced            read only after a new configuration word reloads it
top    31        bridge launch during a bbclk reset           an early, redundant replay of the same copy
top    91        loop-gain partial-result test inverted       changes LOOP_GAIN only inside the gain step
top    95        live bit of lane 1 path 1 forced on          as lane 94
=====  ========  ===========================================  ==================================================
