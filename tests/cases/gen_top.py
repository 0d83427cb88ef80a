#!/usr/bin/env python3
# ============================================================================
# gen_top.py
# Stimulus and expected results for the top testbench
# ============================================================================

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import dtx_model as model

OUTPUT = os.path.join(ROOT, 'tests', 'cases', 'top')

# Zero beats after every stream, so the expected samples run out to the
# filter tail. The bench keeps offering zero beats after a stream ends.
TAIL = 16

# Both weight fields of an expected sample
WEIGHTS = (0xFFF << 15) | 0xFFF

# Register fields of the adaptation run
ADAPT_CHAIN = 2
ADAPT_MU = 4
ADAPT_LAG_MIN = 6
ADAPT_START_LEVEL = 4
ADAPT_REF_BEATS = 1056
ADAPT_AFTER_BEATS = 120

# Feedback path of the adaptation run
LOOP_GAIN = 0.7 * np.exp(1j * np.radians(120))
LOOP_DELAY = 14.6
PA_SATURATION = 1.0
PA_PHASE_DEG = 20.0

# Readback selection after the adaptation run
TABLE_READS = 12

# Runs of the gain test: chain, ADAPT_CFG fields, amplifier and loop. The
# amplifier compresses hard and mu_shift is 0, so the upper bins of the table
# rise far above unity. The last run has no feedback signal.
GAIN_RUNS = (
    dict(chain=1, mu=0, lag_min=6, seed=601, a_sat=0.6, delay=14.6, gain=0.7 * np.exp(1j * np.radians(120))),
    dict(chain=3, mu=0, lag_min=3, seed=602, a_sat=0.6, delay=9.3, gain=0.5 * np.exp(1j * np.radians(-60))),
    dict(chain=0, mu=0, lag_min=6, seed=602, a_sat=None, delay=0.0, gain=0.0),
)
GAIN_BEATS = 1056
GAIN_FEEDBACK_BEATS = 2000
GAIN_RADIUS = 46000
PRODUCT_LIMIT = 46342


# ============================================================================
# Files
# ============================================================================

def write_lines(name, words):
    path = os.path.join(OUTPUT, name)
    with open(path, 'w') as handle:
        for word in words:
            handle.write('1%08x\n' % word)


def write_beats(name, beats):
    write_lines(name + '.beats.hex', [model.beat_word(i, q) for i, q in beats])


def sample_words(out):
    words = []
    for pa, wa, pb, wb in zip(out['pa'], out['wa'], out['pb'], out['wb']):
        words.append((pa << 27) | (wa << 15) | (pb << 12) | wb)
    return words


def write_expected(name, variant, beats, table, conj):
    out = model.lane(list(beats) + [(0, 0)] * TAIL, table, conj=conj)
    words = sample_words(out)
    first = next(n for n, word in enumerate(words) if word & WEIGHTS)
    assert first < 48, '%s: first weight at sample %d' % (name, first)
    write_lines('%s.%s.hex' % (name, variant), words)
    return words


def stream(name, count, seed, variants=('c0',), rms=0.25):
    beats = model.baseband(count, rms=rms, seed=seed)
    write_beats(name, beats)
    expected = {}
    for variant in variants:
        expected[variant] = write_expected(name, variant, beats, model.unity_table(), variant == 'c1')
    if len(expected) == 2:
        assert expected['c0'] != expected['c1'], name
    return beats


# ============================================================================
# Streams
# ============================================================================

def workload():
    # lane 2 runs with conj set
    for lane in range(4):
        stream('workload%d' % lane, 1300, 100 + lane, ('c1',) if lane == 2 else ('c0',))


def short_streams():
    for index in range(8):
        stream('short%02d' % index, 60, 200 + index, ('c0', 'c1'))


def traffic():
    for lane in range(4):
        stream('traffic%d' % lane, 900, 300 + lane)


def capture_abort():
    stream('abort1', 700, 401)
    write_beats('abort_fb1', model.baseband(300, seed=402))
    stream('abort3', 400, 403)
    write_beats('abort_fb3', model.baseband(400, seed=404))


# ============================================================================
# Adaptation
# ============================================================================

def complex_samples(samples):
    return np.array([complex(i, q) for i, q in samples]) / 32768


def adaptation():
    ref = stream('adapt_ref', ADAPT_REF_BEATS, 500, rms=0.3)

    # amplifier, delay and loop phase, with silence after the stream for the wrap
    silent = complex_samples(ref + [(0, 0)] * 64)
    amplified = model.pa(silent, a_sat=PA_SATURATION, pm_deg=PA_PHASE_DEG)
    fb = model.feedback(amplified, LOOP_DELAY, LOOP_GAIN, rate=1)[:ADAPT_REF_BEATS]
    write_beats('adapt_fb', fb)

    result = model.adapt(ref, fb, model.unity_acc(), ADAPT_LAG_MIN, ADAPT_MU)
    lag, d8 = result['Lstar'], result['d8']
    assert not result['no_signal']
    assert ADAPT_LAG_MIN < lag < ADAPT_LAG_MIN + 15 and d8 != 0, (lag, d8)
    assert abs(complex(*result['ginv']) / 16384 * LOOP_GAIN - 1) < 0.1
    assert result['words'] != model.unity_table()

    # the stream after the update must differ from one through the unity table
    after = stream('adapt_after', ADAPT_AFTER_BEATS, 501, (), rms=0.3)
    adapted = write_expected('adapt_after', 'a0', after, result['words'], False)
    plain = model.lane(list(after) + [(0, 0)] * TAIL, model.unity_table())
    changed = sum(1 for a, b in zip(adapted, sample_words(plain)) if a != b)
    assert changed > len(adapted) // 4, changed

    # accumulator entries with the largest change, then two left alone
    unity = model.unity_acc()
    change = [abs(gi - unity[a][0]) + abs(gq - unity[a][1]) for a, (gi, gq) in enumerate(result['acc'])]
    touched = sorted(range(128), key=lambda a: -change[a])[:TABLE_READS - 2]
    untouched = [a for a in range(128) if change[a] == 0][:2]
    reads = [(ADAPT_CHAIN, a, result['acc'][a]) for a in sorted(touched) + untouched]
    reads.append(((ADAPT_CHAIN + 1) % 4, touched[0], unity[touched[0]]))

    # capture memory around both ends and the boundary between its two macros
    captures = []
    for index in (0, 1, 511, 512, 1023):
        captures.append((index, model.beat_word(*ref[index])))
        captures.append((1024 | index, model.beat_word(*fb[index])))

    words = [
        (ADAPT_LAG_MIN << 8) | (ADAPT_MU << 4) | ADAPT_CHAIN,
        (ADAPT_START_LEVEL << 12) | (1 << ADAPT_CHAIN),
        ((d8 & 0xF) << 12) | lag,
        ((result['ginv'][1] & 0xFFFF) << 16) | (result['ginv'][0] & 0xFFFF),
        len(reads),
    ]
    for chain, address, (gi, gq) in reads:
        words += [(chain << 8) | address, gi & 0xFFFFFFFF, gq & 0xFFFFFFFF]
    words.append(len(captures))
    for address, value in captures:
        words += [address, value]
    write_lines('adapt.expect.hex', words)

    print('adaptation: lag %d, d8 %d, ginv %s, %d of %d samples changed by the update'
          % (lag, d8, result['ginv'], changed, len(adapted)))


# ============================================================================
# Gain runs
# ============================================================================

def square_signal(count, radius, seed):
    # A turning, amplitude-modulated tone clipped on each axis, so its peaks
    # reach the corners of the s16 square and the top bins of every sector
    generator = np.random.default_rng(seed)
    n = np.arange(count)
    offset = generator.uniform(0.0, 2.0 * np.pi)
    amplitude = radius * (0.55 + 0.45 * np.sin(2 * np.pi * n / 97 + offset) * np.cos(2 * np.pi * n / 41))
    angle = 2 * np.pi * n / 23.0 + 0.3 * np.sin(2 * np.pi * n / 53)
    signal = amplitude * np.exp(1j * angle)
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def scaled_peak(i, q, words):
    # The smaller of the rotated product's parts, which the scaled weight uses
    address, frac = model.envelope_address(i, q)
    gain_i, gain_q, slope_i, slope_q = words[address]
    g_i = gain_i + ((slope_i * frac) >> 8)
    g_q = gain_q + ((slope_q * frac) >> 8)
    _, u, v = model.octant((i * g_i - q * g_q) >> 14, (i * g_q + q * g_i) >> 14)
    return min(u, v)


def held_points(words, count):
    # Constant beats pass the filters unchanged, so each held point gives
    # the same product on both paths
    found = {}
    for i in range(-32000, 32768, 1000):
        for q in range(-32000, 32768, 1000):
            peak = scaled_peak(i, q, words)
            sector = model.octant(i, q)[0]
            if peak >= PRODUCT_LIMIT and peak > found.get(sector, (0, 0, 0))[2]:
                found[sector] = (i, q, peak)
    assert len(found) >= count, 'only %d sectors reach the weight limit' % len(found)
    return [found[sector][:2] for sector in sorted(found)[:count]]


def gain_runs():
    lanes = sum(1 << run['chain'] for run in GAIN_RUNS)
    words = [(ADAPT_START_LEVEL << 12) | lanes, len(GAIN_RUNS)]
    references = {}
    for index, run in enumerate(GAIN_RUNS):
        ref = square_signal(GAIN_BEATS, GAIN_RADIUS, run['seed'])
        if run['a_sat'] is None:
            fb = [(0, 0)] * GAIN_BEATS
        else:
            silent = complex_samples(ref + [(0, 0)] * 64)
            amplified = model.pa(silent, a_sat=run['a_sat'], pm_deg=0.0)
            fb = model.feedback(amplified, run['delay'], run['gain'], rate=1)[:GAIN_BEATS]
        if run['seed'] not in references:
            references[run['seed']] = index
            write_beats('gain_ref%d' % index, ref)
            write_expected('gain_ref%d' % index, 'c0', ref, model.unity_table(), False)

        # Feedback runs on past the capture, which a feedback stream ahead of
        # the reference needs to avoid a stall
        write_beats('gain_fb%d' % index, fb + [(0, 0)] * (GAIN_FEEDBACK_BEATS - len(fb)))

        result = model.adapt(ref, fb, model.unity_acc(), run['lag_min'], run['mu'])
        assert result['no_signal'] == (run['a_sat'] is None), index
        if not result['no_signal']:
            table = result['words']
            peak = max(abs(complex(word[0], word[1])) for word in table) / 16384
            assert peak > 1.5, 'run %d: table peak %.2f' % (index, peak)
            final = result

        unity = model.unity_acc()
        touched = [a for a in range(128) if result['acc'][a] != unity[a]]
        touched = sorted(touched, key=lambda a: -abs(result['acc'][a][0] - unity[a][0]))[:8]
        reads = [(run['chain'], a, result['acc'][a]) for a in sorted(touched)]
        captures = [(1024 | sample, model.beat_word(*fb[sample])) for sample in (0, 1022, 1023)]
        captures += [(sample, model.beat_word(*ref[sample])) for sample in (0, 1023)]

        # ADAPT_CFG, reference file, IRQ_STATUS, ALIGN, LOOP_GAIN, then the
        # accumulator reads and the capture reads, each with its count
        words += [(run['lag_min'] << 8) | (run['mu'] << 4) | run['chain'],
                  references[run['seed']],
                  0x5 if result['no_signal'] else 0x1,
                  ((result['d8'] & 0xF) << 12) | result['Lstar'],
                  ((result['ginv'][1] & 0xFFFF) << 16) | (result['ginv'][0] & 0xFFFF),
                  len(reads)]
        for chain, address, (gi, gq) in reads:
            words += [(chain << 8) | address, gi & 0xFFFFFFFF, gq & 0xFFFFFFFF]
        words.append(len(captures))
        for address, value in captures:
            words += [address, value]
        print('gain run %d: chain %d, lag %d, d8 %d, ginv %s, no signal %s'
              % (index, run['chain'], result['Lstar'], result['d8'], result['ginv'], result['no_signal']))
    write_lines('gain.expect.hex', words)

    # Traffic through the last table, held where the scaled weight passes its limit
    after = model.baseband(40, rms=0.3, seed=610)
    for point in held_points(final['words'], 4):
        after += [point] * 10
    after += model.baseband(40, rms=0.3, seed=611)
    write_beats('gain_after', after)
    adapted = write_expected('gain_after', 'a3', after, final['words'], False)
    out = model.lane(list(after) + [(0, 0)] * TAIL, final['words'])
    limited = [n for n, (i, q) in enumerate(zip(out['i'], out['q']))
               if scaled_peak(i, q, final['words']) >= PRODUCT_LIMIT and 4095 in (out['wa'][n], out['wb'][n])]
    assert any(n % 2 == 0 for n in limited) and any(n % 2 for n in limited), 'no limited weight on a path'
    print('gain traffic: %d of %d samples at the scaled weight limit' % (len(limited), len(adapted)))


# ============================================================================
# Main
# ============================================================================

if __name__ == '__main__':
    if len(sys.argv) == 3 and sys.argv[1] == '--out':
        OUTPUT = os.path.abspath(sys.argv[2])
    os.makedirs(OUTPUT, exist_ok=True)
    for name in os.listdir(OUTPUT):
        if name.endswith('.hex'):
            os.remove(os.path.join(OUTPUT, name))
    workload()
    short_streams()
    traffic()
    capture_abort()
    adaptation()
    gain_runs()
    size = sum(os.path.getsize(os.path.join(OUTPUT, name)) for name in os.listdir(OUTPUT))
    print('%d files, %d bytes in %s' % (len(os.listdir(OUTPUT)), size, os.path.relpath(OUTPUT, ROOT)))
