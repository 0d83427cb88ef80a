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
    size = sum(os.path.getsize(os.path.join(OUTPUT, name)) for name in os.listdir(OUTPUT))
    print('%d files, %d bytes in %s' % (len(os.listdir(OUTPUT)), size, os.path.relpath(OUTPUT, ROOT)))
