# ============================================================================
# dtx_model.py
# Bit-exact reference model of the lane and adaptation
# ============================================================================

import numpy as np


# ============================================================================
# Coefficients
# ============================================================================

H3 = [
      -62,    13,   107,   141,     9,  -214,  -277,    -5,   419,   518,
        8,  -746,  -907,    -9,  1305,  1596,    11, -2446, -3182,   -12,
     6651, 13481, 16354, 13481,  6651,   -12, -3182, -2446,    11,  1596,
     1305,    -9,  -907,  -746,     8,   518,   419,    -5,  -277,  -214,
        9,   141,   107,    13,   -62,
]

H1 = [240, 0, -1730, 0, 9682, 16384, 9682, 0, -1730, 0, 240]

H2 = [-1058, 0, 9250, 16384, 9250, 0, -1058]

# fractional delay rows by d8, taps k = -3 .. 4
FD = {
    -4: [ 1359, -2939,  9969,  9969, -2939,  1359,  -624,   230],
    -3: [ 1148, -2455,  7335, 12409, -3041,  1382,  -642,   248],
    -2: [  806, -1711,  4663, 14418, -2632,  1169,  -548,   219],
    -1: [  401,  -847,  2156, 15794, -1627,   701,  -331,   137],
     0: [    0,     0,     0, 16384,     0,     0,     0,     0],
     1: [ -337,   714, -1658, 16100,  2198,  -864,   409,  -178],
     2: [ -568,  1212, -2728, 14944,  4834, -1774,   836,  -372],
     3: [ -674,  1450, -3191, 13021,  7695, -2576,  1205,  -546],
     4: [ -658,  1433, -3101, 10518, 10518, -3101,  1433,  -658],
}

UNITY_WORD = (16384, 0, 0, 0)
UNITY_ACC = (1 << 30, 0)

# delay of the chain in output samples, from the centres of the three filters
CHAIN_DELAY = 4 * (len(H3) // 2) + 2 * (len(H1) // 2) + len(H2) // 2


# ============================================================================
# Integer helpers
# ============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def sign(value):
    return (value > 0) - (value < 0)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_iq(beat):
    """Sample as (i, q) from a tuple or a 32-bit tdata word {q, i}."""
    if isinstance(beat, (int, np.integer)):
        return signed16(int(beat)), signed16(int(beat) >> 16)
    return int(beat[0]), int(beat[1])


def beat_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pack_word(word):
    """64-bit tw_data for (gain_i, gain_q, slope_i, slope_q)."""
    value = 0
    for field in word:
        value = (value << 16) | (field & 0xFFFF)
    return value


def unpack_word(value):
    value = int(value)
    return tuple(signed16(value >> shift) for shift in (48, 32, 16, 0))


def table_word(entry):
    if isinstance(entry, (int, np.integer)):
        return unpack_word(entry)
    return tuple(int(field) for field in entry)


def unity_table():
    return [UNITY_WORD] * 128


def unity_acc():
    return [UNITY_ACC] * 128


# ============================================================================
# Interpolation chain
# ============================================================================

def interpolate(x, taps, factor):
    # int64 is safe here: |x| <= 2^15 and the taps' absolute sum is below
    # 2^17, so every accumulator stays below 2^32.
    upsampled = np.zeros(factor * len(x), dtype=np.int64)
    upsampled[::factor] = x
    acc = np.convolve(upsampled, np.asarray(taps, dtype=np.int64))
    acc = acc[:len(upsampled)]
    return np.clip((acc + 8192) >> 14, -32768, 32767)


def interp_chain(x_i, x_q):
    outputs = []
    for x in (x_i, x_q):
        y = np.asarray(x, dtype=np.int64)
        y = interpolate(y, H3, 3)
        y = interpolate(y, H1, 2)
        y = interpolate(y, H2, 2)
        outputs.append(y.tolist())
    return outputs[0], outputs[1]


# ============================================================================
# Sample path
# ============================================================================

def octant(x, y):
    if x == 0 and y == 0:
        return 0, 0, 0
    if y >= 0 and x > 0:
        quadrant, u, v = 0, x, y
    elif y > 0 and x <= 0:
        quadrant, u, v = 1, y, -x
    elif y <= 0 and x < 0:
        quadrant, u, v = 2, -x, -y
    else:
        quadrant, u, v = 3, -y, x
    return 2 * quadrant + (1 if v > u else 0), u, v


def envelope_address(i, q):
    e2 = i * i + q * q
    level = e2 >> 27
    frac = 255 if level >= 16 else (e2 >> 19) & 255
    return 16 * octant(i, q)[0] + min(15, level), frac


def polar_map(y_i, y_q):
    k, u, v = octant(y_i, y_q)
    if v <= u:
        low = u - v
        high = (v * 23170) >> 14
    else:
        low = (u * 23170) >> 14
        high = v - u
    return k, min(4095, low >> 4), min(4095, high >> 4)


def sample_path(y_i, y_q, table):
    words = [table_word(entry) for entry in table]
    ks, lows, highs = [], [], []
    for i, q in zip(y_i, y_q):
        address, frac = envelope_address(i, q)
        gain_i, gain_q, slope_i, slope_q = words[address]

        # bin interpolation
        g_i = gain_i + ((slope_i * frac) >> 8)
        g_q = gain_q + ((slope_q * frac) >> 8)

        # complex gain
        m_i = (i * g_i - q * g_q) >> 14
        m_q = (i * g_q + q * g_i) >> 14

        k, low, high = polar_map(m_i, m_q)
        ks.append(k)
        lows.append(low)
        highs.append(high)
    return ks, lows, highs


# ============================================================================
# Sector sequencer
# ============================================================================

def per_sample(value, count):
    if isinstance(value, (bool, int, np.integer)):
        return [bool(value)] * count
    return [bool(item) for item in value]


def sequencer(k, wl, wh, live=None, mute=False, enable=True):
    count = len(k)
    live = per_sample(True if live is None else live, count)
    mute = per_sample(mute, count)
    enable = per_sample(enable, count)

    phase_a, phase_b = 0, 1
    pa, wa, pb, wb = [], [], [], []
    for n in range(count):
        if not live[n]:
            phase_a, phase_b = 0, 1
            pa.append(0)
            wa.append(0)
            pb.append(1)
            wb.append(0)
            continue

        if k[n] % 2 == 0:
            even, odd = k[n], (k[n] + 1) % 8
            weight_even, weight_odd = wl[n], wh[n]
        else:
            even, odd = (k[n] + 1) % 8, k[n]
            weight_even, weight_odd = wh[n], wl[n]

        if even != phase_a or mute[n] or not enable[n]:
            weight_even = 0
        if odd != phase_b or mute[n] or not enable[n]:
            weight_odd = 0

        phase_a, phase_b = even, odd
        pa.append(even)
        wa.append(weight_even)
        pb.append(odd)
        wb.append(weight_odd)
    return pa, wa, pb, wb


# ============================================================================
# Lane
# ============================================================================

def lane(beats, table, conj=False, mute=False):
    samples = [beat_iq(beat) for beat in beats]
    x_i = [i for i, q in samples]
    x_q = [sat16(-q) if conj else q for i, q in samples]

    y_i, y_q = interp_chain(x_i, x_q)
    k, wl, wh = sample_path(y_i, y_q, table)
    pa, wa, pb, wb = sequencer(k, wl, wh, mute=mute)
    return {
        'pa': pa, 'wa': wa, 'pb': pb, 'wb': wb,
        'i': y_i, 'q': y_q, 'k': k, 'wl': wl, 'wh': wh,
    }


# ============================================================================
# Adaptation
# ============================================================================

CAPTURE = 1024
WINDOW = 512
LMS_FIRST = 512
LMS_END = 1020
LAGS = 16


def align(ref, fb, lag_min):
    env_r = [(i * i + q * q) >> 16 for i, q in ref]
    env_f = [(i * i + q * q) >> 16 for i, q in fb]
    correlation = []
    for lag in range(lag_min, lag_min + LAGS):
        correlation.append(sum(env_r[n] * env_f[n + lag] for n in range(WINDOW)))

    best = correlation.index(max(correlation))
    d8 = 0
    if 0 < best < LAGS - 1:
        a, b, c = correlation[best - 1:best + 2]
        den = 2 * b - a - c
        num = c - a
        if den != 0:
            steps = sum(1 for t in (1, 3, 5, 7) if 8 * abs(num) >= t * den)
            d8 = sign(num) * steps
    return lag_min + best, d8, correlation


def delay_reference(ref, lag, d8):
    taps = FD[d8]
    aligned = []
    for m in range(LMS_FIRST, LMS_END):
        p = m - lag
        acc_i = sum(taps[k + 3] * ref[p - k][0] for k in range(-3, 5))
        acc_q = sum(taps[k + 3] * ref[p - k][1] for k in range(-3, 5))
        aligned.append((sat16((acc_i + 8192) >> 14), sat16((acc_q + 8192) >> 14)))
    return aligned


def loop_gain(fb, r):
    x_i = x_q = power = 0
    for (f_i, f_q), (r_i, r_q) in zip(fb, r):
        x_i += f_i * r_i + f_q * r_q
        x_q += f_q * r_i - f_i * r_q
        power += r_i * r_i + r_q * r_q

    shift = max(0, max(abs(x_i), abs(x_q), power).bit_length() - 23)
    xs_i = x_i >> shift
    xs_q = x_q >> shift
    ps = power >> shift
    den = xs_i * xs_i + xs_q * xs_q
    if den == 0:
        return None, power
    ginv_i = sign(xs_i) * ((2 * 16384 * ps * abs(xs_i) + den) // (2 * den))
    ginv_q = -sign(xs_q) * ((2 * 16384 * ps * abs(xs_q) + den) // (2 * den))
    ginv_i = max(-32767, min(32767, ginv_i))
    ginv_q = max(-32767, min(32767, ginv_q))
    return (ginv_i, ginv_q), power


def table_words(acc):
    words = []
    for sector in range(8):
        gains = [(gi >> 16, gq >> 16) for gi, gq in acc[16 * sector:16 * sector + 16]]
        for b in range(16):
            if b < 15:
                slope_i = sat16(gains[b + 1][0] - gains[b][0])
                slope_q = sat16(gains[b + 1][1] - gains[b][1])
            else:
                slope_i = slope_q = 0
            words.append((gains[b][0], gains[b][1], slope_i, slope_q))
    return words


def adapt(ref, fb, acc, lag_min, mu):
    """One adaptation run on 1024-sample captures; acc is 128 (gi, gq)."""
    ref = [beat_iq(sample) for sample in ref[:CAPTURE]]
    fb = [beat_iq(sample) for sample in fb[:CAPTURE]]
    lag_min = min(lag_min, 240)

    lag, d8, correlation = align(ref, fb, lag_min)
    r = delay_reference(ref, lag, d8)
    fb_window = fb[LMS_FIRST:LMS_END]
    ginv, power = loop_gain(fb_window, r)

    result = {
        'Lstar': lag, 'd8': d8, 'C': correlation, 'r': r, 'P': power,
        'ginv': (16384, 0), 'no_signal': ginv is None,
        'acc': [tuple(entry) for entry in acc], 'words': [], 'error': None,
    }
    if ginv is None:
        return result

    # per-bin update
    ginv_i, ginv_q = ginv
    updated = [list(entry) for entry in acc]
    error = 0
    for (f_i, f_q), (r_i, r_q) in zip(fb_window, r):
        n_i = sat16((f_i * ginv_i - f_q * ginv_q + 8192) >> 14)
        n_q = sat16((f_i * ginv_q + f_q * ginv_i + 8192) >> 14)
        e_i = r_i - n_i
        e_q = r_q - n_q
        error += e_i * e_i + e_q * e_q

        address = 16 * octant(r_i, r_q)[0] + min(15, (r_i * r_i + r_q * r_q) >> 27)
        d_i = e_i * r_i + e_q * r_q
        d_q = e_q * r_i - e_i * r_q
        updated[address][0] = clamp32(updated[address][0] + (d_i >> mu))
        updated[address][1] = clamp32(updated[address][1] + (d_q >> mu))

    result['ginv'] = ginv
    result['acc'] = [tuple(entry) for entry in updated]
    result['words'] = table_words(result['acc'])
    result['error'] = error
    return result


# ============================================================================
# Signals, amplifier and feedback
# ============================================================================

def baseband(count, band=0.25, rms=0.25, peak=0.9, seed=0):
    """Random complex signal within +-band*Fs0, as s16 (i, q) tuples."""
    generator = np.random.default_rng(seed)
    spectrum = generator.normal(size=count) + 1j * generator.normal(size=count)
    spectrum[np.abs(np.fft.fftfreq(count)) >= band] = 0
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))

    # hard limit on magnitude, keeping the phase
    magnitude = np.maximum(np.abs(signal), 1e-12)
    signal *= np.minimum(1.0, peak / magnitude)
    return quantize(signal)


def quantize(signal, full_scale=32768):
    i = np.clip(np.round(np.real(signal) * full_scale), -32768, 32767).astype(int)
    q = np.clip(np.round(np.imag(signal) * full_scale), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def dac_envelope(out):
    """Complex RF-DAC stream from phases and weights, 1.0 = s16 full scale."""
    phase_a = np.exp(1j * np.pi / 4 * np.asarray(out['pa']))
    phase_b = np.exp(1j * np.pi / 4 * np.asarray(out['pb']))
    stream = np.asarray(out['wa']) * phase_a + np.asarray(out['wb']) * phase_b
    return stream * 16 / 32768


def pa(x, a_sat=1.0, smoothness=2.0, pm_deg=20.0):
    """Memoryless amplifier: Rapp AM-AM and a saturating AM-PM."""
    x = np.asarray(x, dtype=complex)
    level = np.abs(x) / a_sat
    am = 1.0 / (1.0 + level ** (2 * smoothness)) ** (1.0 / (2 * smoothness))
    pm = np.deg2rad(pm_deg) * level ** 2 / (1.0 + level ** 2)
    return x * am * np.exp(1j * pm)


def feedback(stream, delay, gain, rate=12, band=0.5):
    """Feedback capture from a stream at rate*Fs0: band limit, delay, decimate.

    delay is in input samples (1/Fs0) and may be fractional, gain is complex.
    The delay is applied in the frequency domain, so the stream wraps around
    and should end in silence.
    """
    spectrum = np.fft.fft(np.asarray(stream, dtype=complex))
    frequency = np.fft.fftfreq(len(spectrum)) * rate
    spectrum[np.abs(frequency) >= band] = 0
    spectrum *= np.exp(-2j * np.pi * frequency * delay)
    return quantize(np.fft.ifft(spectrum)[::rate] * gain)
