# ============================================================================
# test_model.py
# Self-test of the reference model
# ============================================================================

import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dtx_model as model


# ============================================================================
# Filters
# ============================================================================

def chain_response_db(frequency):
    # frequency in units of Fs0, stage rates 3, 6 and 12 times Fs0
    response = np.ones(len(frequency), dtype=complex)
    for taps, rate in ((model.H3, 3), (model.H1, 6), (model.H2, 12)):
        index = np.arange(len(taps))
        response *= np.exp(-2j * np.pi * np.outer(frequency / rate, index)) @ np.asarray(taps, float)
    return 20 * np.log10(np.abs(response) / (12 * 16384.0 ** 3) + 1e-30)


def direct_stage(x, taps, factor):
    upsampled = [0] * (factor * len(x))
    upsampled[::factor] = x
    output = []
    for m in range(len(upsampled)):
        acc = sum(h * upsampled[m - j] for j, h in enumerate(taps) if m - j >= 0)
        output.append(model.sat16((acc + 8192) >> 14))
    return output


def test_branch_gains():
    assert [sum(model.H3[p::3]) for p in range(3)] == [16384] * 3
    assert [sum(model.H1[p::2]) for p in range(2)] == [16384] * 2
    assert [sum(model.H2[p::2]) for p in range(2)] == [16384] * 2
    assert all(sum(row) == 16384 for row in model.FD.values())
    assert model.CHAIN_DELAY == 101


def test_passband_ripple():
    frequency = np.linspace(0.0, 0.4, 4001)
    gain = chain_response_db(frequency)
    assert gain.max() - gain.min() <= 0.05
    assert np.abs(gain).max() <= 0.05


def test_image_rejection():
    for image in range(1, 7):
        frequency = np.linspace(image - 0.4, min(image + 0.4, 6.0), 8001)
        assert chain_response_db(frequency).max() <= -50.0, image


def test_chain_matches_direct_sum():
    generator = random.Random(7)
    x_i = [generator.randint(-32768, 32767) for _ in range(40)]
    x_q = [generator.choice((-32768, 32767, 0, generator.randint(-32768, 32767))) for _ in range(40)]
    y_i, y_q = model.interp_chain(x_i, x_q)
    for x, y in ((x_i, y_i), (x_q, y_q)):
        expected = direct_stage(direct_stage(direct_stage(x, model.H3, 3), model.H1, 2), model.H2, 2)
        assert y == expected


def test_dc_is_exact():
    settle = 4 * (len(model.H3) - 1) + 2 * (len(model.H1) - 1) + len(model.H2) - 1
    y_i, y_q = model.interp_chain([12345] * 20, [-32768] * 20)
    assert len(y_i) == 240
    assert y_i[settle:] == [12345] * (240 - settle)
    assert y_q[settle:] == [-32768] * (240 - settle)


# ============================================================================
# Sample path
# ============================================================================

def test_octant_boundaries():
    cases = {
        (0, 0): (0, 0, 0),
        (5, 0): (0, 5, 0),
        (5, 5): (0, 5, 5),
        (4, 5): (1, 4, 5),
        (0, 5): (2, 5, 0),
        (-5, 5): (2, 5, 5),
        (-5, 4): (3, 4, 5),
        (-5, 0): (4, 5, 0),
        (-5, -5): (4, 5, 5),
        (-4, -5): (5, 4, 5),
        (0, -5): (6, 5, 0),
        (5, -5): (6, 5, 5),
        (5, -4): (7, 4, 5),
        (-32768, -32768): (4, 32768, 32768),
    }
    for (x, y), expected in cases.items():
        assert model.octant(x, y) == expected, (x, y)


def test_octant_matches_angle():
    generator = random.Random(3)
    for _ in range(2000):
        x = generator.randint(-40000, 40000)
        y = generator.randint(-40000, 40000)
        if x == 0 or y == 0 or abs(x) == abs(y):
            continue
        angle = np.degrees(np.arctan2(y, x)) % 360
        assert model.octant(x, y)[0] == int(angle // 45)


def test_envelope_bins():
    assert model.envelope_address(0, 0) == (0, 0)
    assert model.envelope_address(-32768, -32768) == (16 * 4 + 15, 255)
    assert model.envelope_address(32767, 0) == (7, ((32767 ** 2) >> 19) & 255)
    assert model.envelope_address(32767, 32767) == (15, ((2 * 32767 ** 2) >> 19) & 255)
    assert model.envelope_address(0, 16384) == (16 * 2 + 2, 0)


def test_polar_map_unity():
    assert model.polar_map(10000, 0) == (0, 625, 0)
    assert model.polar_map(0, 10000) == (2, 625, 0)
    assert model.polar_map(8000, 8000) == (0, 0, (8000 * 23170 >> 14) >> 4)
    assert model.polar_map(-65535, 0) == (4, 4095, 0)
    assert model.polar_map(-70000, 0) == (4, 4095, 0)


def test_sample_path_gain():
    table = model.unity_table()
    table[1] = (8192, 8192, 0, 0)
    k, wl, wh = model.sample_path([16000, -16000], [0, 0], table)
    assert (k[0], wl[0], wh[0]) == model.polar_map(8000, 8000)
    assert (k[1], wl[1], wh[1]) == model.polar_map(-16000, 0)


# ============================================================================
# Sector sequencer
# ============================================================================

def test_sequencer_steady():
    assert model.sequencer([0, 0], [100, 90], [5, 6]) == ([0, 0], [100, 90], [1, 1], [5, 6])


def test_sequencer_one_octant_move():
    pa, wa, pb, wb = model.sequencer([0, 1, 1], [100, 50, 60], [10, 20, 30])
    assert (pa, pb) == ([0, 2, 2], [1, 1, 1])
    assert wa == [100, 0, 30]
    assert wb == [10, 50, 60]

    pa, wa, pb, wb = model.sequencer([0, 7, 7], [100, 50, 60], [10, 20, 30])
    assert (pa, pb) == ([0, 0, 0], [1, 7, 7])
    assert wa == [100, 20, 30]
    assert wb == [10, 0, 60]


def test_sequencer_two_octant_jump():
    pa, wa, pb, wb = model.sequencer([0, 2, 2, 6], [100, 50, 60, 70], [10, 20, 30, 40])
    assert (pa, pb) == ([0, 2, 2, 6], [1, 3, 3, 7])
    assert wa == [100, 0, 60, 0]
    assert wb == [10, 0, 30, 0]


def test_sequencer_not_live():
    pa, wa, pb, wb = model.sequencer([2, 2, 2, 2], [100] * 4, [10] * 4, live=[True, True, False, True])
    assert pa == [2, 2, 0, 2]
    assert pb == [3, 3, 1, 3]
    assert wa == [0, 100, 0, 0]
    assert wb == [0, 10, 0, 0]


def test_sequencer_mute_keeps_state():
    muted = model.sequencer([0, 1, 1], [100, 50, 60], [10, 20, 30], mute=True)
    assert muted == ([0, 2, 2], [0, 0, 0], [1, 1, 1], [0, 0, 0])
    stopped = model.sequencer([0, 1, 1], [100, 50, 60], [10, 20, 30], enable=[True, False, True])
    assert stopped == ([0, 2, 2], [100, 0, 30], [1, 1, 1], [10, 0, 60])


# ============================================================================
# Lane
# ============================================================================

def test_lane_shape():
    beats = model.baseband(50, seed=1)
    out = model.lane(beats, model.unity_table())
    for key in ('pa', 'wa', 'pb', 'wb'):
        assert len(out[key]) == 12 * len(beats)
    assert all(phase % 2 == 0 for phase in out['pa'])
    assert all(phase % 2 == 1 for phase in out['pb'])
    assert max(out['wa'] + out['wb']) <= 4095


def test_lane_tdata_and_conj():
    beats = model.baseband(30, seed=2) + [(100, -32768)] * 10
    words = [model.beat_word(i, q) for i, q in beats]
    assert model.lane(words, model.unity_table()) == model.lane(beats, model.unity_table())

    conjugated = [(i, model.sat16(-q)) for i, q in beats]
    assert conjugated[-1] == (100, 32767)
    assert model.lane(beats, model.unity_table(), conj=True) == model.lane(conjugated, model.unity_table())


def test_lane_constant_input():
    out = model.lane([(10000, 0)] * 20, model.unity_table())
    assert (out['pa'][-1], out['wa'][-1], out['pb'][-1], out['wb'][-1]) == (0, 625, 1, 0)
    muted = model.lane([(10000, 0)] * 20, model.unity_table(), mute=True)
    assert max(muted['wa'] + muted['wb']) == 0


def test_table_words_roundtrip():
    word = (16384, -2, -32768, 32767)
    assert model.unpack_word(model.pack_word(word)) == word
    assert model.table_word(model.pack_word(word)) == word


# ============================================================================
# Adaptation
# ============================================================================

def signal_array(samples):
    return np.array([complex(i, q) for i, q in samples]) / 32768


def test_adapt_integer_delay():
    ref = model.baseband(1024, seed=5)
    fb = [ref[(n - 17) % 1024] for n in range(1024)]
    result = model.adapt(ref, fb, model.unity_acc(), 8, 4)
    assert (result['Lstar'], result['d8']) == (17, 0)
    assert len(result['C']) == 16
    assert result['r'] == ref[512 - 17:1020 - 17]
    assert result['ginv'] == (16384, 0)
    assert result['error'] == 0
    assert result['acc'] == model.unity_acc()
    assert result['words'] == model.unity_table()


def test_adapt_fractional_delay_and_phase():
    ref = model.baseband(1024, seed=6)
    loop = 0.7 * np.exp(1j * np.radians(120))
    fb = model.feedback(signal_array(ref), 13.3, loop, rate=1)
    result = model.adapt(ref, fb, model.unity_acc(), 4, 4)
    assert (result['Lstar'], result['d8']) == (13, 2)
    ginv = complex(*result['ginv']) / 16384
    assert abs(ginv * loop - 1) < 0.02
    assert 10 * np.log10(result['error'] / result['P']) < -24
    assert not result['no_signal']


def test_adapt_lag_window_edge():
    ref = model.baseband(1024, seed=8)
    fb = model.feedback(signal_array(ref), 15.3, 1.0, rate=1)
    assert model.adapt(ref, fb, model.unity_acc(), 4, 4)['d8'] == 2
    result = model.adapt(ref, fb, model.unity_acc(), 0, 4)
    assert (result['Lstar'], result['d8']) == (15, 0)
    assert model.adapt(ref, fb, model.unity_acc(), 255, 4)['Lstar'] >= 240


def test_adapt_compression_raises_top_bins():
    ref = model.baseband(1024, rms=0.3, seed=9)
    fb = model.feedback(model.pa(signal_array(ref), a_sat=1.0, pm_deg=0.0), 10.0, 1.0, rate=1)
    result = model.adapt(ref, fb, model.unity_acc(), 4, 0)
    change = [gi - (1 << 30) for gi, gq in result['acc']]
    low = [change[16 * s + b] for s in range(8) for b in range(0, 2)]
    high = [change[16 * s + b] for s in range(8) for b in range(3, 16) if change[16 * s + b]]
    assert high and np.mean(high) > 0 > np.mean(low)


def test_adapt_no_signal():
    ref = model.baseband(1024, seed=10)
    result = model.adapt(ref, [(0, 0)] * 1024, model.unity_acc(), 0, 4)
    assert result['no_signal']
    assert result['ginv'] == (16384, 0)
    assert result['words'] == []
    assert result['acc'] == model.unity_acc()


def test_table_update_slopes():
    acc = [((16384 + 100 * b - 3 * s) << 16, (-50 * b) << 16) for s in range(8) for b in range(16)]
    words = model.table_words(acc)
    assert words[16 * 3 + 4] == (16384 + 400 - 9, -200, 100, -50)
    assert words[16 * 3 + 15] == (16384 + 1500 - 9, -750, 0, 0)
    assert model.table_words(model.unity_acc()) == model.unity_table()


def test_accumulator_saturates():
    ref = model.baseband(1024, seed=11)
    fb = [(0, 0)] * 512 + [ref[n - 9] for n in range(512, 1024)]
    fb = [(i // 4, q // 4) for i, q in fb]
    top = [((1 << 31) - 1, -(1 << 31))] * 128
    result = model.adapt(ref, fb, top, 0, 0)
    for gi, gq in result['acc']:
        assert -(1 << 31) <= gi < (1 << 31) and -(1 << 31) <= gq < (1 << 31)


# ============================================================================
# Runner
# ============================================================================

if __name__ == '__main__':
    failures = 0
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith('test_')]
    for name, test in tests:
        try:
            test()
            print('pass  ' + name)
        except Exception:
            failures += 1
            print('FAIL  ' + name)
            traceback.print_exc()
    print('%d of %d tests failed' % (failures, len(tests)))
    sys.exit(1 if failures else 0)
