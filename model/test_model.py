#!/usr/bin/env python3
"""Checks of the reference model; --broken NAME feeds one check its deliberately wrong input."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsp_model as model
import prototype
import stimulus as st

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CHECKS = []

sys.path.insert(0, CASES)

import gen_cases


def check(function):
    CHECKS.append(function)
    return function


def random_frames(count, seed, scale=2047):
    rng = np.random.default_rng(seed)
    values = rng.integers(-scale, scale + 1, size=(count, 4, 2))
    return [[(int(v[0]), int(v[1])) for v in frame] for frame in values]


def direct_subbands(frames, numbering, coefficients=model.PROTOTYPE):
    """Float bank: bandpass filter h[i] exp(+j 2 pi k i / 8), decimate by 4, sign (-1)^(k m)."""
    x = st.to_complex([s for frame in frames for s in frame])
    h = np.array(coefficients, dtype=float)
    subs = []
    for m, number in enumerate(numbering):
        newest = 4 * m + 3
        window = np.array([x[newest - i] if newest - i >= 0 else 0 for i in range(len(h))])
        row = []
        for k in range(8):
            value = np.sum(h * np.exp(2j * np.pi * k * np.arange(len(h)) / 8) * window) / 4096
            row.append(value * (-1) ** (k * number))
        subs.append(row)
    return np.array(subs)


def load(lane, taps, trim=model.TRIM_UNITY):
    for index, tap in enumerate(taps):
        lane.write_tap(index, model.pack(tap))
    lane.write_tap(6, model.pack(trim))
    lane.commit()


def phase_and_level(out, reference, delay, start):
    z = st.to_complex(out[start:])
    r = st.to_complex(reference[start - delay:len(reference) - delay])
    phase = np.degrees(np.angle(np.sum(z * np.conj(r))))
    level = st.level_db(out[start:]) - st.level_db(reference[start:])
    return phase, level


# Prototype

@check
def prototype_coefficients(broken):
    expected = list(model.PROTOTYPE)
    if broken:
        expected[23] += 1
    assert prototype.prototype() == expected, "generator does not give the contract's prototype"
    assert sum(model.PROTOTYPE) == 32768 and model.PROTOTYPE == model.PROTOTYPE[::-1]


# Bank and DFT against floating point

@check
def branch_sums_exact(broken):
    frames = random_frames(40, 1)
    coefficients = list(model.PROTOTYPE)
    if broken:
        coefficients[5] += 64
    bank = model.AnalysisBank(coefficients)
    x = st.to_complex([s for frame in frames for s in frame])
    h = np.array(model.PROTOTYPE, dtype=float)
    for m, frame in enumerate(frames):
        sums = bank.branch_sums(frame)
        bank.history = (bank.history + frame)[4:]
        for p in range(8):
            value = sum(h[p + 8 * l] * x[4 * m + 3 - p - 8 * l] for l in range(6) if 4 * m + 3 - p - 8 * l >= 0)
            assert complex(*sums[p]) == value, "S_%d of frame %d differs" % (p, m)


@check
def dft_against_ifft(broken):
    rng = np.random.default_rng(2)
    for _ in range(2000):
        branch = [(int(a), int(b)) for a, b in rng.integers(-(1 << 17), 1 << 17, size=(8, 2))]
        fed = list(branch)
        if broken:
            fed[3], fed[5] = fed[5], fed[3]
        bins = model.dft8(fed)
        exact = 8 * np.fft.ifft(st.to_complex(branch))
        odd = st.to_complex(branch[1::2])
        for k in range(8):
            b = np.sum(odd * 1j ** (k * np.arange(4)))
            # Rounding of the twiddle product plus the error of 23170 against 2^15/sqrt(2)
            bound = 0.0 if k % 2 == 0 else 0.5 + abs(model.DFT_COS - 2 ** 15 / np.sqrt(2)) * (abs(b.real) + abs(b.imag)) / 2 ** 15
            error = max(abs(bins[k][0] - exact[k].real), abs(bins[k][1] - exact[k].imag))
            assert error <= bound + 1e-6, "bin %d off by %.2f (bound %.2f)" % (k, error, bound)


@check
def bank_against_float(broken):
    frames = random_frames(300, 3)
    numbering = list(range(len(frames)))
    subs = model.AnalysisBank().run(frames)
    reference = direct_subbands(frames, numbering)
    if broken:
        reference[:, 2] *= 1j
    model_subs = np.array([[complex(*s) for s in row] for row in subs])
    error = np.abs(model_subs - reference)
    assert error.max() < 3.0, "bank differs from the float bank by %.2f LSB" % error.max()


# Lane FIR against floating point

@check
def fir_against_float(broken):
    rng = np.random.default_rng(4)
    samples = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(3000, 2))]
    taps = [(int(a), int(b)) for a, b in rng.integers(-30000, 30000, size=(model.TAPS, 2))]
    lane = model.Lane()
    load(lane, taps)
    got = []
    for sample in samples:
        lane.line = [sample] + lane.line[:-1]
        got.append(lane.fir(lane.active))
    w = st.to_complex(taps)
    if broken:
        w[2] = np.conj(w[2])
    full = np.convolve(st.to_complex(samples), w)[:len(samples)]
    re = np.clip(np.floor(full.real / 16384 + 0.5), -32768, 32767)
    im = np.clip(np.floor(full.imag / 16384 + 0.5), -32768, 32767)
    assert lane.clipped > 0, "no saturation exercised"
    for n, value in enumerate(got):
        expected = (int(re[n]), int(im[n]))
        assert value == expected, "sample %d: %s against %s" % (n, value, expected)


# Trim timing and output ramp

@check
def trim_update_timing(broken):
    lane = model.Lane()
    load(lane, model.passthrough_taps(), trim=(24576, 0))
    out = [lane.core_sample((8000, -4000))[1] for _ in range(80)]
    changes = [n for n in range(2, 80) if out[n] != out[n - 1]]
    expected = [28, 44, 60, 76] if not broken else [16, 32, 48, 64]
    assert changes == expected, "gain changes at %s" % changes
    assert out[1] == (12000, -6000)


@check
def output_ramp(broken):
    lane = model.Lane()
    samples = [(1600, -1600)] * 40
    out = []
    for n, sample in enumerate(samples):
        lane.mute = 20 <= n < 30
        lane.write(sample)
        out.append(lane.read())
    ramp = [min(n, 16) for n in range(1, 21)] + [16 - n for n in range(1, 11)] + [6 + n for n in range(1, 11)]
    expected = [(0, 0)] + [((1600 * r + 8) >> 4, (-1600 * r + 8) >> 4) for r in ramp[1:]]
    if broken:
        expected[5] = (1600, -1600)
    assert out == expected, "ramp differs"


# R1: level through delay-moving tap sets

@check
def r1_level_through_shifted_sets(broken):
    s = st.quantize(st.band_noise(12288, 0.5, 11) * 3000, 16)
    sets = {
        0.5: ([-1 / 16, 9 / 16, 9 / 16, -1 / 16], 1),
        1: ([0, 0, 1, 0], 2),
        2: ([0, 0, 0, 1], 3),
    }
    rotation = 0.8 * np.exp(0.5j)
    if broken:
        rotation = 0.25
    for shift, (values, delay) in sets.items():
        lane = model.Lane()
        load(lane, st.tap_set([v * rotation for v in values]))
        out = lane.run(s)
        phase, level = phase_and_level(out, s, delay, 6144)
        assert abs(level) <= 0.1, "shift %s: level %.3f dB" % (shift, level)
        assert lane.clipped == 0


class SignStepLane(model.Lane):
    """Magnitude loop that steps by a fixed power of two on the sign of the level error, with a dead band."""

    def trim_update(self, gain, block):
        shift = 4 if block < 64 else 8
        level_ref, level_out = self.level_ref, self.level_out
        self.level_ref = self.level_out = 0
        re, im = super().trim_update(gain, block)
        if level_ref > level_out + (level_out >> 7):
            re, im = re + (re >> shift), im + (im >> shift)
        elif level_out > level_ref + (level_ref >> 7):
            re, im = re - (re >> shift), im - (im >> shift)
        return (model.sat(re, 24), model.sat(im, 24))


@check
def trim_level_over_seeds(broken):
    # A set that moves the delay by 2.8 samples with a side tap, started 1.6 dB high, as the testbench's lane 6
    taps = st.tap_set([0, 0, 0.2 + 0.12j, -0.16 - 0.88j])
    kind = SignStepLane if broken else model.Lane
    for seed in range(24):
        s = st.quantize(st.band_noise(3600, 0.5, 100 + seed) * 2000, 16)
        lane = kind()
        load(lane, taps, trim=st.q214(1.2))
        out = lane.run(s)
        z = st.to_complex(out[1200:3600])
        r = st.to_complex(s[1200 - lane.delay:3600 - lane.delay])
        level = 10 * np.log10(np.mean(np.abs(z) ** 2) / np.mean(np.abs(r) ** 2))
        assert abs(level) <= 0.1, "seed %d: level %.3f dB over samples 1200 to 3599" % (seed, level)


# Second review, case 5: phase with the main tap away from the bulk delay

class FixedDelayLane(model.Lane):
    def restart_trim(self):
        super().restart_trim()
        self.delay = 1


@check
def case5_phase_with_moved_main_tap(broken):
    s = st.quantize(st.band_noise(12288, 0.5, 12) * 3000, 16)
    kind = FixedDelayLane if broken else model.Lane
    for taps, values, delay in ((4, [0, 0, 0, 1], 3), (6, [0, 0, 0, 0, 1, 0], 4)):
        lane = kind(taps)
        load(lane, st.tap_set([v * 0.8 * np.exp(0.5j) for v in values]))
        out = lane.run(s)
        phase, level = phase_and_level(out, s, delay, 6144)
        assert abs(phase) <= 2.0, "TAPS %d: phase %.2f degrees" % (taps, phase)
        assert abs(level) <= 0.1, "TAPS %d: level %.3f dB" % (taps, level)


# Second review, case 1: odd-lane polarity across gaps and a flush

@check
def case1_polarity_on_accepted_frames(broken):
    frames = random_frames(240, 5)
    rng = np.random.default_rng(6)
    valid = [bool(v) for v in rng.random(len(frames)) < 0.7]
    valid[1] = False

    bank = model.AnalysisBank()
    before = bank.run(frames[:120], valid[:120])
    bank.flush()
    after = bank.run(frames[120:], valid[120:])

    for part, subs, start in ((0, before, 0), (1, after, 120)):
        accepted = [f for f, v in zip(frames[start:start + 120], valid[start:start + 120]) if v]
        if broken:
            numbering = [n for n, v in enumerate(valid[start:start + 120]) if v]
        else:
            numbering = list(range(len(accepted)))
        reference = direct_subbands(accepted, numbering)
        got = np.array([[complex(*s) for s in row] for row in subs])
        error = np.abs(got - reference).max()
        assert error < 3.0, "part %d: odd lanes differ by %.1f LSB" % (part, error)


# Training

def loop_observation(reference_stream, latency, gain=1.0, noise=1.5, seed=21):
    channel = {-1: 0.06 * np.exp(0.9j), 0: 1.0, 1: 0.15 * np.exp(0.6j), 2: -0.04}
    return st.observation(reference_stream, channel, gain, latency, noise, seed)


def wide_subbands(lane, frames=1200, seed=30):
    carriers = [(k / 8 + 0.004 * (k - 3.5), 0.1, 1.0 - 0.07 * k) for k in range(8)]
    subs = model.AnalysisBank().run(st.composite(frames, carriers, 1900, seed))
    return [row[lane] for row in subs]


def fit_error_db(result, ref, obs):
    """Residual of the trained fit over the aligned part of the captures, relative to the reference, in dB."""
    w = st.to_complex(result["weights"]) / 2 ** 22
    o = st.to_complex([model.at(obs, n + result["align"]) for n in range(len(ref))]) / 2 ** 13
    r = st.to_complex(ref) / 2 ** 15
    y = np.convolve(o, w)[:len(ref)]
    last = min(len(ref), len(obs) - result["align"])
    error = r[100:last - 1] - y[101:last]
    return 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(r[100:last - 1]) ** 2))


@check
def r2_two_sample_shift(broken):
    stream = wide_subbands(3)
    obs_stream = loop_observation(stream, 0)
    ref = stream[100:1124]

    # A capture that starts later sees the loop latency shortened by as many samples.
    starts = (79, 81 if not broken else 85)
    results = []
    for start in starts:
        obs = obs_stream[start:start + 1024]
        result = model.train(ref, obs, 4, 5, 20)
        assert result["align"] == 100 - start, "alignment %d for a capture at %d" % (result["align"], start)
        assert fit_error_db(result, ref, obs) < -30, "poor fit"
        results.append(result)

    first, second = results
    spread = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(first["taps"], second["taps"]))
    assert spread <= 200, "taps differ by %d LSB between the two captures" % spread


def full_scale_carrier(lane, frames, seed, peak=2047):
    carriers = [(lane / 8, 0.1, 1.0)]
    return st.composite(frames, carriers, peak, seed)


@check
def r3_low_observation_no_clipping(broken):
    lane_index = 2
    subs = model.AnalysisBank().run(full_scale_carrier(lane_index, 2400, 40))
    stream = [row[lane_index] for row in subs]
    ref = stream[200:1224]

    # Unity loopback puts a full-scale carrier at about -6 dBFS on the 14-bit port; gain 1 keeps that level.
    gain = 1.0 if not broken else 1 / 8
    obs = loop_observation(stream, 12, gain=gain)[200:1224]
    peak = max(max(abs(s[0]), abs(s[1])) for s in obs) / 8192
    result = model.train(ref, obs, 4, 4, 12)
    rail = (1 << 23) - 1
    assert all(abs(w[0]) < rail and abs(w[1]) < rail for w in result["weights"]), "tap accumulator at the rail"
    total = abs(complex(*np.sum(np.array(result["taps"]), axis=0))) / model.UNITY
    assert 0.5 <= total < 1.0, "tap sum %.3f" % total

    lane = model.Lane()
    load(lane, result["taps"])
    out = lane.run(stream)
    assert lane.clipped == 0, "%d saturations in the lane" % lane.clipped
    level = st.level_db(out[1200:]) - st.level_db(stream[1200:])
    assert abs(level) <= 0.1, "output level %.3f dB (observation peak %.2f FS)" % (level, peak)


class TracedLane(model.Lane):
    def core_sample(self, sample):
        before = self.clipped
        mute, z = super().core_sample(sample)
        self.trace.append((z, self.clipped > before))
        return mute, z


@check
def r13_full_scale_saturates(broken):
    lane_index = 2
    amplitude = 2047 if not broken else 512
    n = np.arange(4 * 1600)
    tone = amplitude * np.exp(2j * np.pi * (lane_index / 8 + 0.01) * n)
    subs = model.AnalysisBank().run(st.frames_of(st.quantize(tone, 12)))
    stream = [row[lane_index] for row in subs]

    # Tap 1.75 and trim 1.25 take a half-scale subband well past full scale until the trim settles.
    lane = TracedLane()
    lane.trace = []
    load(lane, [(0, 0), (28672, 0), (0, 0), (0, 0)], trim=(20480, 0))
    out = lane.run(stream)

    clipped = [n for n, (z, flag) in enumerate(lane.trace) if flag]
    assert len(clipped) >= 10, "only %d samples reached full scale" % len(clipped)
    for n in clipped:
        z = lane.trace[n][0]
        y = stream[n - 1]
        for component in (0, 1):
            if abs(z[component]) >= 32767:
                assert z[component] * y[component] > 0, "sample %d wrapped" % n
    assert max(clipped) < 800, "still saturating at sample %d" % max(clipped)
    level = st.level_db(out[800:]) - st.level_db(stream[800:])
    assert abs(level) <= 0.1, "settled level %.3f dB" % level


@check
def r14_silent_window(broken):
    stream = wide_subbands(5)
    ref = stream[100:1124]
    rng = np.random.default_rng(50)
    obs = [(int(a), int(b)) for a, b in rng.integers(-1, 2, size=(1024, 2))]
    floor = model.POWER_FLOOR if not broken else 0
    result = model.train(ref, obs, 4, 5, 20, power_floor=floor)
    start = [(0, 0), (1 << 22, 0), (0, 0), (0, 0)]
    drift = max(max(abs(w[0] - s[0]), abs(w[1] - s[1])) for w, s in zip(result["weights"], start))
    assert drift < 1 << 18, "taps moved by %.3f on a silent window" % (drift / 2 ** 22)


@check
def normalization_range(broken):
    rng = np.random.default_rng(60)
    for _ in range(500):
        scale = 2.0 ** rng.uniform(-2.5, 1.0)
        weights = [(int(a), int(b)) for a, b in rng.normal(0, 0.05, size=(4, 2)) * 2 ** 22]
        weights[1] = (int(scale * 2 ** 22 * 0.999), weights[1][1] // 8)
        k, taps = model.normalize(weights)
        total = abs(complex(*np.sum(np.array(taps), axis=0))) / model.UNITY
        if broken:
            total *= 2
        if -2 < k:
            assert 0.5 - 1e-3 <= total < 1.0 + 1e-3, "k %d gives a tap sum of %.4f" % (k, total)


@check
def library_and_status_formats(broken):
    assert model.set_index(5, True, 9) == 0xB9
    words = model.library_words([(16384, 0), (-1, 2)], trim=(20000, -3), taps_count=4)
    expected = [0x40000000, 0xFFFF0002, 0, 0, 0x4E20FFFD, 0]
    if broken:
        expected[4] = 0x40000000
    assert words == expected, [hex(w) for w in words]
    assert model.library_ram_words(words)[0] == 0x40000000FFFF0002
    assert model.library_words([(1, 1)] * 6, taps_count=6)[5] == 0x00010001
    assert model.status_fields(-3, -2) == 0x0D0E0000
    assert model.decode_train_cfg(model.encode_train_cfg(6, 0, 5, -20, 1)) == \
        {"lane": 6, "taps": model.TAPS, "step": 5, "offset": -20, "lib_write": 1}
    assert model.observation_ram_words([(1, -1), (-2, 3)]) == [(0xFFF8003 << 28) | 0x7FFF]


@check
def generated_cases_reproduce(broken):
    assert os.path.isdir(CASES), "tests/cases is missing"
    names = sorted(f[6:-11] for f in os.listdir(CASES) if f.startswith("train_") and f.endswith("_result.hex"))
    assert names, "no training cases in tests/cases"
    for name in names:
        words = model.read_hex(os.path.join(CASES, "train_%s_result.hex" % name))
        ref = [model.unpack(w) for w in model.read_hex(os.path.join(CASES, "train_%s_ref.hex" % name))]
        obs = model.read_observation(os.path.join(CASES, "train_%s_obs.hex" % name))
        if broken:
            obs = obs[1:] + obs[:1]
        got = model.result_words(words[0], model.train_from_cfg(ref, obs, words[0]))
        assert got == words, "case %s differs" % name


@check
def lag_narrow_carrier(broken):
    words = model.read_hex(os.path.join(CASES, "train_lag_narrow_result.hex"))
    ref = [model.unpack(w) for w in model.read_hex(os.path.join(CASES, "train_lag_narrow_ref.hex"))]
    obs = model.read_observation(os.path.join(CASES, "train_lag_narrow_obs.hex"))
    if broken:
        obs = obs[2:] + obs[:2]
    offset = model.decode_train_cfg(words[0])["offset"]
    lag, metrics = model.lag_search(ref, obs, offset)
    assert lag == gen_cases.NARROW_TRUE_LAG, "lag %d picked, true lag %d" % (lag, gen_cases.NARROW_TRUE_LAG)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--broken", metavar="NAME", help="run NAME with its wrong input (it must fail)")
    parser.add_argument("--all-broken", action="store_true", help="run every check with its wrong input")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    selected = [c for c in CHECKS if not args.names or c.__name__ in args.names]
    if args.broken:
        selected = [c for c in CHECKS if c.__name__ == args.broken]
    failures = 0
    for function in selected:
        broken = args.all_broken or function.__name__ == args.broken
        try:
            function(broken)
            outcome = "pass"
        except AssertionError as error:
            outcome = "FAIL  %s" % error
        if broken:
            print("%-36s broken: %s" % (function.__name__, outcome))
            failures += outcome == "pass"
        else:
            print("%-36s %s" % (function.__name__, outcome))
            failures += outcome != "pass"
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
