.. ============================================================================
.. lag-sweep-1.rst
.. Fractional-lag sweep, release 1.0 against the ECO
.. ============================================================================

==============================================================
Run lag-sweep-1: fractional-lag estimate over delay and band
==============================================================

1. Run
======

``make lag-sweep THREADS=4`` ran model/lag_sweep.py on release 1.0's model and on the ECO's model
(the committed model with eco/eco1/10-model.patch applied in the build folder), and compared the two
with model/sweep_compare.py. Each case is 12 adaptation runs of model/convergence.py's setup (loop
phase 120 degrees, loop gain 0.8, a_sat 0.8, AM-PM 60 degrees, rms 0.5, mu_shift 1, lag_min 8,
seeds 100 to 111), once with the d8 that each run finds and once with each fixed d8 from -4 to 4.
The true delays are 20.0 to 20.9375 input samples in sixteenths and 20.3, on the +-0.1 and +-0.4
Fs0 bands. The sweep took 104 s at commit e392eba with the patches of this ECO.

2. Result
=========

Every target is met (``34 cases, 0 misses``). On the full band the ECO's search reaches the best
fixed d8 in every case, and at 20.3 samples it ends at -20.49 dB (release 1.0: -10.98 dB). On the
narrow band it is within 0.41 dB of the best fixed d8 everywhere, and no case is worse than release
1.0 by more than 0.15 dB (20.0625 samples, -28.41 against -28.56 dB). Cases with a negative fraction
gain 1.9 to 6.3 dB on the narrow band, because a negative d8 now runs its row backwards (review
finding E2). At 20.5 samples the whole lag alternates between 20 and 21 from run to run in both
models, so the found d8 beats every fixed d8 there.

The ECO's model went through three estimates, each run on a scratch copy of the model over the same
sweep, before the fourth met every target. The table gives the worst case of each against the
narrow-band rule (seed 100).

=====================================================  =========================  ==========
Estimate                                               Worst narrow-band loss     Full band
=====================================================  =========================  ==========
Search of max abs(X)^2/P over the LMS window            1.2 dB at 20.625           all met
Same over m = 260 to 1019                               0.7 dB at 20.75            all met
Same as rho with one shared shift and a clamp           0.7 dB at 20.75            all met
rho with apart shifts, negative rows run backwards      0.15 dB at 20.0625 (met)   all met
=====================================================  =========================  ==========

Columns are the run-12 error in dB of release 1.0 with its found d8, of the ECO with its found
d8, the best fixed d8 of the ECO's model and its error, and the verdict on the targets.

======  ========  ==========  ==========  ==========  ==========  =======  =======  =======
Band    Delay     Release     d8          ECO         d8          Best d8  Best     Targets
======  ========  ==========  ==========  ==========  ==========  =======  =======  =======
0.10    20.0000   -30.87      0           -30.87      0           +0       -30.87   met
0.10    20.0625   -28.56      0 1         -28.41      0 1         +1       -28.82   met
0.10    20.1250   -32.50      1           -32.50      1           +1       -32.50   met
0.10    20.1875   -28.36      1 2         -29.69      1           +1       -29.69   met
0.10    20.2500   -31.87      2           -31.87      2           +2       -31.87   met
0.10    20.3000   -30.19      2 3         -30.43      2           +2       -30.43   met
0.10    20.3125   -28.54      2 3         -29.61      2           +2       -29.61   met
0.10    20.3750   -31.17      3           -31.17      3           +3       -31.17   met
0.10    20.4375   -28.62      3 4         -28.86      3 4         +3       -28.85   met
0.10    20.5000   -25.80      -4 4        -31.29      -4 4        -4       -25.56   met
0.10    20.5625   -25.21      -3          -29.01      -3          -3       -29.01   met
0.10    20.6250   -25.16      -3 -2       -31.48      -3          -3       -31.48   met
0.10    20.6875   -25.88      -2          -29.62      -2          -2       -29.62   met
0.10    20.7500   -26.37      -2 -1       -31.74      -2          -2       -31.74   met
0.10    20.8125   -28.00      -1          -29.93      -1          -1       -29.93   met
0.10    20.8750   -29.00      -1          -32.10      -1          -1       -32.10   met
0.10    20.9375   -28.76      0           -28.76      0           +0       -28.76   met
0.40    20.0000   -24.50      0           -24.50      0           +0       -24.50   met
0.40    20.0625   -18.51      0           -19.90      1           +1       -19.90   met
0.40    20.1250   -13.66      0           -25.40      1           +1       -25.40   met
0.40    20.1875   -10.38      0 1         -20.39      2           +2       -20.39   met
0.40    20.2500   -13.77      1           -26.71      2           +2       -26.71   met
0.40    20.3000   -10.98      1           -20.49      2           +2       -20.49   met
0.40    20.3125   -10.38      1           -20.48      3           +3       -20.48   met
0.40    20.3750   -13.24      1 2         -27.10      3           +3       -27.10   met
0.40    20.4375   -10.53      2 3         -20.51      4           +4       -20.51   met
0.40    20.5000   -23.49      -4 -3 4     -27.23      -4 4        -4       -14.71   met
0.40    20.5625   -11.05      -3 -2       -20.44      -3          -3       -20.44   met
0.40    20.6250   -8.31       -2 -1       -27.46      -3          -3       -27.46   met
0.40    20.6875   -10.92      -1          -20.29      -2          -2       -20.29   met
0.40    20.7500   -14.34      -1 0        -26.63      -2          -2       -26.63   met
0.40    20.8125   -10.97      0           -19.84      -1          -1       -19.84   met
0.40    20.8750   -14.50      0           -25.27      -1          -1       -25.27   met
0.40    20.9375   -19.74      0           -19.74      0           +0       -19.74   met
======  ========  ==========  ==========  ==========  ==========  =======  =======  =======

3. Not Run
==========

The sweep covers one loop phase, gain and signal level. Other phases (-150 to 300 degrees), gains
(1.5 and 3) and levels (rms 0.02 and 0.05) were worked through the model once for the review of
the change (doc/design_review.rst, section 4) and are not part of this run.
