#!/usr/bin/env python3
# ============================================================================
# lag_sweep.py
# Adaptation error against true delay, band and d8
# ============================================================================

import argparse
import csv
import importlib.util
import multiprocessing
import os
import sys

import numpy as np


parser = argparse.ArgumentParser(description='Repeat the adaptation over true delays and bands, '
                                 'with the d8 that the runs find and with each fixed d8.')
parser.add_argument('--model', default=os.path.dirname(os.path.abspath(__file__)),
                    help='folder that holds dtx_model.py')
parser.add_argument('--bands', default='0.1,0.4', help='signal half bands in Fs0')
parser.add_argument('--delays', default=None,
                    help='true delays in input samples (default 20.0 to 20.9375 in steps of 1/16)')
parser.add_argument('--runs', type=int, default=12)
parser.add_argument('--fixed', action='store_true', help='also run every case with each fixed d8')
parser.add_argument('--jobs', type=int, default=4)
parser.add_argument('--csv', help='write one row per case and d8 mode')
parser.add_argument('--require-db', type=float,
                    help='fail unless every found-d8 case ends at or below this error')
parser.add_argument('--phase', type=float, default=120.0)
parser.add_argument('--loop-gain', type=float, default=0.8)
parser.add_argument('--lag-min', type=int, default=8)
parser.add_argument('--mu', type=int, default=1)
parser.add_argument('--rms', type=float, default=0.5)
parser.add_argument('--a-sat', type=float, default=0.8)
parser.add_argument('--pm-deg', type=float, default=60.0)
parser.add_argument('--seed', type=int, default=100)
arguments = parser.parse_args()

FOUND = 'found'


def load_model(folder):
    path = os.path.join(folder, 'dtx_model.py')
    if not os.path.isfile(path):
        sys.exit('lag_sweep: no model at %s' % path)
    spec = importlib.util.spec_from_file_location('dtx_model', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run_case(case):
    band, delay, mode = case
    model = load_model(arguments.model)

    # a fixed d8 replaces the estimate and keeps the whole lag
    estimate = model.align
    if mode != FOUND:
        def forced(ref, fb, lag_min):
            result = list(estimate(ref, fb, lag_min))
            result[1] = mode
            return tuple(result)
        model.align = forced

    loop = arguments.loop_gain * np.exp(1j * np.radians(arguments.phase))
    table = model.unity_table()
    acc = model.unity_acc()
    errors = []
    found = []
    for run in range(arguments.runs):
        ref = model.baseband(model.CAPTURE, band=band, rms=arguments.rms, seed=arguments.seed + run)
        out = model.lane(ref + [(0, 0)] * 32, table)
        stream = model.pa(model.dac_envelope(out), a_sat=arguments.a_sat, pm_deg=arguments.pm_deg)
        fb = model.feedback(stream, delay - model.CHAIN_DELAY / 12, loop)
        result = model.adapt(ref, fb[:model.CAPTURE], acc, arguments.lag_min, arguments.mu)
        if result['no_signal']:
            return case, None, found
        errors.append(10 * np.log10(result['error'] / result['P']))
        found.append((result['Lstar'], result['d8']))
        acc = result['acc']
        table = result['words']
    return case, errors, found


def main():
    bands = [float(band) for band in arguments.bands.split(',')]
    if arguments.delays:
        delays = [float(delay) for delay in arguments.delays.split(',')]
    else:
        delays = [20.0 + step / 16 for step in range(16)]
    modes = [FOUND] + (list(range(-4, 5)) if arguments.fixed else [])
    cases = [(band, delay, mode) for band in bands for delay in delays for mode in modes]

    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_case, cases)

    rows = []
    failures = 0
    for (band, delay, mode), errors, found in results:
        if errors is None or len(errors) != arguments.runs:
            print('band %.2f delay %.4f d8 %s: no signal in a run' % (band, delay, mode))
            failures += 1
            continue
        lags = sorted(set(lag for lag, _ in found))
        fractions = sorted(set(d8 for _, d8 in found))
        rows.append({'band': band, 'delay': delay, 'd8_mode': mode, 'first_db': round(errors[0], 2),
                     'last_db': round(errors[-1], 2), 'lags': ' '.join(map(str, lags)),
                     'd8': ' '.join(map(str, fractions))})

    # summary, one line a case
    print('%5s  %8s  %9s  %9s  %-10s  %s' % ('band', 'delay', 'first dB', 'last dB', 'd8 found', 'best fixed d8'))
    for band in bands:
        for delay in delays:
            case_rows = [row for row in rows if row['band'] == band and row['delay'] == delay]
            found_rows = [row for row in case_rows if row['d8_mode'] == FOUND]
            if not found_rows:
                continue
            found_row = found_rows[0]
            fixed_rows = [row for row in case_rows if row['d8_mode'] != FOUND]
            best = ''
            if fixed_rows:
                best_row = min(fixed_rows, key=lambda row: row['last_db'])
                best = '%+d at %.2f dB' % (best_row['d8_mode'], best_row['last_db'])
            print('%5.2f  %8.4f  %9.2f  %9.2f  %-10s  %s' % (band, delay, found_row['first_db'],
                                                             found_row['last_db'], found_row['d8'], best))
            if arguments.require_db is not None and found_row['last_db'] > arguments.require_db:
                print('  MISS: run %d error %.2f dB is above %.2f dB'
                      % (arguments.runs, found_row['last_db'], arguments.require_db))
                failures += 1

    if arguments.csv:
        with open(arguments.csv, 'w', newline='') as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            writer.writerows(rows)

    print('%d cases, %d failed' % (len(delays) * len(bands), failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
