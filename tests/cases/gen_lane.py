#!/usr/bin/env python3
# =============================================================================
#  gen_lane.py    Lane testbench vectors from the reference model
# =============================================================================
"""Writes the stimulus and expected RF-DAC streams of the lane testbench.

Every burst NAME gives two files in tests/cases/lane/:

NAME.beats.hex
    word 0 is the number of beats, then one {q, i} beat a line.
NAME.dac.hex
    word 0 is the number of samples, word 1 the number of table versions V,
    then V words for each sample, {phase_a, weight_a, phase_b, weight_b}.

A table write list NAME.tw.hex holds the number of writes, then one
{addr, gain_i, gain_q, slope_i, slope_q} word a line.

Each expected stream runs on past the last beat with TAIL zero beats, which is
what the lane sends once its FIFO has run dry.  The burst names, table writes
and trigger points below are the testbench's, so change both together.
"""

import argparse
import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dtx_model as model  # noqa: E402

# -----------------------------------------------------------------------------
#  Settings
# -----------------------------------------------------------------------------
FS0_MHZ          = 245.76
SAMPLES_PER_BEAT = 12
TAIL             = 20     # zero beats that flush the 45-tap stage
RESET_TRIGGER    = 1200   # samples matched before each reset in mid-traffic
MIN_CROSSINGS    = 20     # octant moves of each kind and path in the octant run
START_LEVELS     = (3, 7, 10, 13, 15, 1)

IDLE_SAMPLE = (0, 0, 1, 0)


# -----------------------------------------------------------------------------
#  Packing and files
# -----------------------------------------------------------------------------
def pack_sample(sample):
    phase_a, weight_a, phase_b, weight_b = sample
    return (phase_a << 27) | (weight_a << 15) | (phase_b << 12) | weight_b


def pack_write(addr, word):
    return (addr << 64) | model.pack_word(word)


def write_words(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def table_address(sector, bin_index):
    return sector * 16 + bin_index


def require(condition, message):
    if not condition:
        raise SystemExit(message)


def with_words(table, writes):
    result = copy.deepcopy(table)
    for addr, word in writes:
        result[addr] = tuple(word)
    return result


# -----------------------------------------------------------------------------
#  Model access
# -----------------------------------------------------------------------------
def lane_stream(beats, table, conj=0, mute=0):
    padded = list(beats) + [(0, 0)] * TAIL
    result = model.lane(padded, table, bool(conj), bool(mute))
    samples = list(zip(result["pa"], result["wa"], result["pb"], result["wb"]))
    require(len(samples) == SAMPLES_PER_BEAT * len(padded), "the model gave a stream of the wrong length")
    return samples


def group_phases(stream):
    return [(s[0], s[2]) for s in stream]


def octant_of(sample):
    phase_a, _, phase_b, _ = sample
    return phase_a if phase_b == (phase_a + 1) % 8 else phase_b


def addresses(beats, conj=0):
    """Table address of every sample."""
    result = model.lane(list(beats) + [(0, 0)] * TAIL, model.unity_table(), bool(conj))
    return [model.envelope_address(i, q)[0] for i, q in zip(result["i"], result["q"])]


# -----------------------------------------------------------------------------
#  Signals
# -----------------------------------------------------------------------------
def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def multitone(count, tones, band_mhz, rms, seed, clip=None):
    """Random-phase tones in the band, scaled to an RMS magnitude and clipped in magnitude."""
    rng = random.Random(seed)
    spec = [(rng.uniform(-band_mhz, band_mhz), rng.uniform(0.5, 1.0), rng.uniform(0, 2 * math.pi))
            for _ in range(tones)]
    raw = []
    for n in range(count):
        raw.append(sum(a * complex(math.cos(2 * math.pi * f * n / FS0_MHZ + p),
                                   math.sin(2 * math.pi * f * n / FS0_MHZ + p)) for f, a, p in spec))
    scale = rms / math.sqrt(sum(abs(z) ** 2 for z in raw) / count)
    result = []
    for z in raw:
        z *= scale
        if clip is not None and abs(z) > clip:
            z *= clip / abs(z)
        result.append((clamp16(z.real), clamp16(z.imag)))
    return result


def tone(count, freq_mhz, amplitude, phase=0.0):
    return [(clamp16(amplitude * math.cos(2 * math.pi * freq_mhz * n / FS0_MHZ + phase)),
             clamp16(amplitude * math.sin(2 * math.pi * freq_mhz * n / FS0_MHZ + phase)))
            for n in range(count)]


def near_origin(count, freq_mhz, forward, backward):
    # Two opposite tones of nearly equal size trace a thin ellipse just off the origin
    result = []
    for n in range(count):
        w = 2 * math.pi * freq_mhz * n / FS0_MHZ
        z = forward * complex(math.cos(w), math.sin(w)) + backward * complex(math.cos(w), -math.sin(w))
        result.append((clamp16(z.real), clamp16(z.imag + 40)))
    return result


def steady_entry(count, seed):
    """Slow wander around one table entry, sector 0 bin 3, touching bins 2 and 4."""
    rng = random.Random(seed)
    result = []
    for n in range(count):
        radius = 21190 * (1 + 0.12 * math.sin(2 * math.pi * n / 97))
        angle = math.radians(19.3 + 4 * math.sin(2 * math.pi * n / 61))
        result.append((clamp16(radius * math.cos(angle) + rng.uniform(-150, 150)),
                       clamp16(radius * math.sin(angle) + rng.uniform(-150, 150))))
    return result


def predistortion_table():
    """AM-AM expansion to 1.25 and AM-PM to 8 degrees, a small skew by sector."""
    table = []
    for sector in range(8):
        gains = []
        for bin_index in range(16):
            r = bin_index / 15
            magnitude = 16384 * (1 + 0.25 * r * r)
            phase = math.radians(-2 + 10 * r * r + 0.6 * (sector - 3.5))
            gains.append((round(magnitude * math.cos(phase)), round(magnitude * math.sin(phase))))
        for bin_index in range(16):
            if bin_index < 15:
                slope = (gains[bin_index + 1][0] - gains[bin_index][0],
                         gains[bin_index + 1][1] - gains[bin_index][1])
            else:
                slope = (0, 0)
            table.append((gains[bin_index][0], gains[bin_index][1], slope[0], slope[1]))
    return table


# -----------------------------------------------------------------------------
#  Bursts
# -----------------------------------------------------------------------------
class Writer:
    def __init__(self, folder):
        self.folder = folder
        self.total = 0

    def burst(self, name, beats, streams):
        """streams: one expected stream for each table version."""
        count = len(streams[0])
        words = [count, len(streams)]
        for index in range(count):
            words.extend(pack_sample(s[index]) for s in streams)
        write_words(self.folder / f"{name}.beats.hex", [len(beats)] + [model.beat_word(i, q) for i, q in beats], 8)
        write_words(self.folder / f"{name}.dac.hex", words, 8)
        self.total += 9 * (len(beats) + len(words))
        first = next((n for n, s in enumerate(streams[0]) if s[1] or s[3]), None)
        print(f"{name:14s} {len(beats):5d} beats {count:6d} samples {len(streams)} versions,"
              f" first weight at sample {first}")
        require(first is not None, f"{name}: the stream never carries a weight")
        require(all(s[-1] == IDLE_SAMPLE for s in streams), f"{name}: the stream does not end at rest")

    def writes(self, name, writes):
        write_words(self.folder / f"{name}.tw.hex", [len(writes)] + [pack_write(a, w) for a, w in writes], 18)


def differs(first, second, limit):
    return any(a != b for a, b in zip(first[:limit], second[:limit]))


def most_used(beats, conj, limit):
    counts = {}
    for addr in addresses(beats, conj)[:limit]:
        counts[addr] = counts.get(addr, 0) + 1
    return max(counts, key=counts.get)


def crossings(stream):
    """Octant moves by distance (1 or 2 and more) and by the path of the sample."""
    counts = {(d, p): 0 for d in (1, 2) for p in (0, 1)}
    far = {2: 0, 3: 0, 4: 0}
    for index in range(1, len(stream)):
        step = (octant_of(stream[index]) - octant_of(stream[index - 1])) % 8
        distance = min(step, 8 - step)
        if distance:
            counts[(min(distance, 2), index % 2)] += 1
        if distance >= 2:
            far[distance] += 1
    return counts, far


def gen_workload(out):
    table = predistortion_table()
    out.writes("workload", list(enumerate(table)))
    beats = multitone(1024, 16, 90.0, 19000, seed=11, clip=41000)
    stream = lane_stream(beats, table)
    bins = {a % 16 for a in addresses(beats)}
    sectors = {a // 16 for a in addresses(beats)}
    require(len(bins) >= 10 and len(sectors) == 8, "workload covers too few table entries")
    out.burst("workload", beats, [stream])


def gen_resets(out):
    # Bursts before and after each reset: lclk held, lclk pulse, bbclk held, bbclk pulse
    conj = [0, 1, 0, 1, 0]
    bursts = [multitone(220, 8, 80.0, 14000, seed=21 + n, clip=30000) for n in range(5)]
    words = [(15000, 2500, 300, -200), (17500, -1800, -150, 90),
             (14200, 3100, 0, 0), (18000, 1200, 220, 40)]
    tables = [model.unity_table()]
    writes = []
    for event, word in enumerate(words):
        following = event + 1

        # A bbclk reset refills both tables with unity before the write lands
        base = model.unity_table() if event >= 2 else tables[-1]
        addr = most_used(bursts[following], conj[following], RESET_TRIGGER)
        table = with_words(base, [(addr, word)])
        require(differs(lane_stream(bursts[following], base, conj[following]),
                        lane_stream(bursts[following], table, conj[following]), RESET_TRIGGER),
                f"reset write {event} changes no sample")
        writes.append((addr, word))
        tables.append(table)
    out.writes("resets", writes)
    for n in range(5):
        out.burst(f"resets_{n}", bursts[n], [lane_stream(bursts[n], tables[n], conj[n])])


def gen_table(out):
    in_use = table_address(0, 3)
    writes = [(in_use, (17500, 900, 300, -40)),
              (table_address(0, 2), (15800, -600, 500, 200)),
              (in_use, (15200, -1200, -200, 100)),
              (table_address(0, 4), (18500, 1500, 0, 0)),
              (in_use, (18900, 400, 100, 60)),
              (in_use, (16900, -300, 0, 0))]
    idle_write = (in_use, (14500, 1800, 250, -90))
    out.writes("table", writes + [idle_write])

    beats = steady_entry(400, seed=31)
    table = model.unity_table()
    streams = [lane_stream(beats, table)]
    for write in writes:
        table = with_words(table, [write])
        streams.append(lane_stream(beats, table))
    # Every version must keep each sample's phases, so a sample is judged alone
    for version, stream in enumerate(streams[1:], 1):
        require(group_phases(stream) == group_phases(streams[0]), f"table version {version} moves a phase")
        require(stream != streams[version - 1], f"table write {version} changes no sample")
    require(streams[-1][-SAMPLES_PER_BEAT * TAIL - 1] != streams[-2][-SAMPLES_PER_BEAT * TAIL - 1],
            "the last table write does not show at the end of the burst")
    out.burst("table_0", beats, streams)

    after_idle = steady_entry(120, seed=32)
    final = with_words(table, [idle_write])
    require(differs(lane_stream(after_idle, table), lane_stream(after_idle, final), 10**6),
            "the write to the idle lane changes no sample")
    out.burst("table_1", after_idle, [lane_stream(after_idle, final)])


def gen_octants(out):
    beats = []
    beats += tone(150, 4.0, 20000)
    beats += tone(100, -37.0, 25000, phase=1.0)
    beats += tone(60, 90.0, 15000, phase=2.0)
    beats += near_origin(80, 20.0, 3000, 2800)
    beats += [(i, 0) for i, _ in tone(60, 11.0, 20000)]
    rng = random.Random(41)
    beats += [(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(60)]
    # Octant boundaries held still, then steps across the origin
    level = 12000
    for point in ((1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1), (1, 0)):
        beats += [(point[0] * level, point[1] * level)] * 8
    for point in ((15000, 0), (0, 15000), (9000, 9000), (-5000, 12000)):
        for sign in (1, -1, 1, -1):
            beats += [(sign * point[0], sign * point[1])] * 6
    stream = lane_stream(beats, model.unity_table())
    counts, far = crossings(stream)
    print("octant moves (distance, path):", counts, "far:", far)
    require(min(counts.values()) >= MIN_CROSSINGS and min(far.values()) >= 1, "too few octant moves")
    out.burst("octants_0", beats, [stream])


def gen_idle_reset(out):
    for n in range(3):
        beats = multitone(100, 6, 60.0, 11000, seed=51 + n, clip=25000)
        out.burst(f"idle_reset_{n}", beats, [lane_stream(beats, model.unity_table())])


def gen_fifo(out):
    beats = multitone(200, 8, 80.0, 15000, seed=61, clip=32000)
    out.burst("fifo_0", beats, [lane_stream(beats, model.unity_table())])

    # q of -32768 saturates to 32767 under conj
    beats = multitone(400, 8, 80.0, 16000, seed=62, clip=32000)
    beats[150:158] = [(i, -32768) for i, _ in beats[150:158]]
    out.burst("fifo_1", beats, [lane_stream(beats, model.unity_table(), conj=1)])

    beats = multitone(100, 8, 80.0, 15000, seed=63, clip=32000)
    out.burst("fifo_2", beats, [lane_stream(beats, model.unity_table())])


def gen_levels(out):
    # One burst for each start level, exactly as long as the level asks for
    for n, level in enumerate(START_LEVELS):
        beats = multitone(max(level, 2), 4, 60.0, 15000, seed=71 + n, clip=30000)
        out.burst(f"levels_{n}", beats, [lane_stream(beats, model.unity_table())])


def gen_full_scale(out):
    # i = q = -32768 passes every filter unchanged and gives e2 = 2^31, the
    # one envelope above bin 15, which the bin clamp must keep in bin 15
    corner = table_address(4, 15)
    word = (12500, 6200, 0, 0)
    out.writes("full_scale", [(corner, word)])
    table = with_words(model.unity_table(), [(corner, word)])

    beats = multitone(60, 6, 60.0, 20000, seed=81, clip=32000)
    for point in ((-32768, -32768), (32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768)):
        beats += [point] * 16
    beats += multitone(40, 6, 60.0, 20000, seed=82, clip=32000)
    stream = lane_stream(beats, table)
    plain = lane_stream(beats, model.unity_table())

    result = model.lane(list(beats) + [(0, 0)] * TAIL, table)
    peaks = [n for n, (i, q) in enumerate(zip(result["i"], result["q"])) if i == q == -32768]
    require(any(n % 2 for n in peaks) and any(n % 2 == 0 for n in peaks),
            "full-scale samples miss a path")
    require(any(stream[n] != plain[n] for n in peaks), "the corner word changes no full-scale sample")
    out.burst("full_scale_0", beats, [stream])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "lane"))
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    out = Writer(folder)
    gen_workload(out)
    gen_resets(out)
    gen_table(out)
    gen_octants(out)
    gen_idle_reset(out)
    gen_fifo(out)
    gen_levels(out)
    gen_full_scale(out)
    print(f"about {out.total // 1024} KiB of vectors in {folder}")


if __name__ == "__main__":
    main()
