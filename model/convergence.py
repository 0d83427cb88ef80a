#!/usr/bin/env python3
# ============================================================================
# convergence.py
# Adaptation convergence through the lane and amplifier models
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dtx_model as model


parser = argparse.ArgumentParser(description='Run repeated adaptations of one chain and print the error.')
parser.add_argument('--iterations', type=int, default=12)
parser.add_argument('--delay', type=float, default=20.3, help='lane input to feedback, in input samples')
parser.add_argument('--phase', type=float, default=120.0, help='loop phase in degrees')
parser.add_argument('--loop-gain', type=float, default=0.8)
parser.add_argument('--lag-min', type=int, default=8)
parser.add_argument('--mu', type=int, default=1, help='mu_shift of the update')
parser.add_argument('--band', type=float, default=0.1, help='signal half band in Fs0')
parser.add_argument('--rms', type=float, default=0.5, help='signal level, 1.0 = s16 full scale')
parser.add_argument('--a-sat', type=float, default=0.8)
parser.add_argument('--pm-deg', type=float, default=60.0)
parser.add_argument('--seed', type=int, default=100)
parser.add_argument('--required-db', type=float, default=10.0)
arguments = parser.parse_args()

loop = arguments.loop_gain * np.exp(1j * np.radians(arguments.phase))
table = model.unity_table()
acc = model.unity_acc()

print('%4s  %5s  %3s  %15s  %10s' % ('run', 'L*', 'd8', 'ginv (i, q)', 'error dB'))
errors = []
for run in range(arguments.iterations):
    # fresh capture through the lane, the amplifier and the loop
    ref = model.baseband(model.CAPTURE, band=arguments.band, rms=arguments.rms, seed=arguments.seed + run)
    out = model.lane(ref + [(0, 0)] * 32, table)
    stream = model.pa(model.dac_envelope(out), a_sat=arguments.a_sat, pm_deg=arguments.pm_deg)
    fb = model.feedback(stream, arguments.delay - model.CHAIN_DELAY / 12, loop)

    result = model.adapt(ref, fb[:model.CAPTURE], acc, arguments.lag_min, arguments.mu)
    if result['no_signal']:
        print('%4d  no signal' % run)
        sys.exit(1)

    error = 10 * np.log10(result['error'] / result['P'])
    errors.append(error)
    print('%4d  %5d  %3d  %7d %7d  %10.2f' % (run, result['Lstar'], result['d8'], *result['ginv'], error))

    acc = result['acc']
    table = result['words']

gain = errors[0] - errors[-1]
print('error fell by %.1f dB over %d runs (%.1f dB required)' % (gain, len(errors), arguments.required_db))
if len(errors) < 8 or gain < arguments.required_db:
    print('NOT CONVERGED')
    sys.exit(1)
print('CONVERGED')
