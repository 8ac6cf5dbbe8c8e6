#!/usr/bin/env python3
"""Bit-exact reference model of the band splitter, its lanes and the tap training."""

import argparse
import sys

# Printed by prototype.py
PROTOTYPE = [
    -2, -6, -12, -16, -12, 6, 42, 91, 137, 155, 116, 0,
    -192, -425, -631, -717, -583, -156, 583, 1584, 2723, 3824, 4696, 5179,
    5179, 4696, 3824, 2723, 1584, 583, -156, -583, -717, -631, -425, -192,
    0, 116, 155, 137, 91, 42, 6, -12, -16, -12, -6, -2,
]

BRANCHES = 8
TAPS = 5
UNITY = 16384
TRIM_UNITY = (UNITY, 0)
DFT_COS = 23170
CAPTURE_LENGTH = 1024
LAG_RANGE = range(-4, 5)
LAG_FIRST = 8
LAG_LAST = 263
POWER_FLOOR = 20
NORM_RANGE = range(-2, 8)


# Arithmetic

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def crnd_sat(value, shift, bits):
    return (sat(rnd(value[0], shift), bits), sat(rnd(value[1], shift), bits))


def times_j(value, power):
    re, im = value
    power %= 4
    if power == 0:
        return (re, im)
    if power == 1:
        return (-im, re)
    if power == 2:
        return (-re, -im)
    return (im, -re)


def l1(value):
    return abs(value[0]) + abs(value[1])


def lead(value):
    """Position of the leading one, 0 for 0."""
    return max(value.bit_length() - 1, 0)


# Word formats

def pack(value, bits=16):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


def unpack(word, bits=16):
    return (sext(word >> bits, bits), sext(word, bits))


def pack_frame(samples):
    """Four {I12,Q12} samples into in_data[95:0], sample 0 in the low bits."""
    word = 0
    for index, sample in enumerate(samples):
        word |= pack(sample, 12) << (24 * index)
    return word


def unpack_frame(word):
    return [unpack(word >> (24 * index), 12) for index in range(4)]


def pack_bus(samples, bits=16):
    """Per-lane samples into a bus word, lane k at [2*bits*k + 2*bits-1 : 2*bits*k]."""
    word = 0
    for lane, sample in enumerate(samples):
        word |= pack(sample, bits) << (2 * bits * lane)
    return word


def obs_word(first, second):
    """Two observation samples as on obs_data[55:0], the earlier one in the low half."""
    return pack(first, 14) | (pack(second, 14) << 28)


def obs_cap_data(sample):
    """CAP_DATA view of an observation sample: each half sign-extended to 16 bits."""
    return pack(sample, 16)


def reference_ram_words(samples):
    """Reference capture: word w holds sample 2w in [63:32] and 2w+1 in [31:0]."""
    return [(pack(samples[2 * w]) << 32) | pack(samples[2 * w + 1]) for w in range(len(samples) // 2)]


def observation_ram_words(samples):
    """Observation capture: word w holds sample 2w in [27:0] and 2w+1 in [55:28]."""
    return [obs_word(samples[2 * w], samples[2 * w + 1]) for w in range(len(samples) // 2)]


# Analysis bank and DFT

def dft8(branch):
    """X_k = sum_p u_p exp(+j 2 pi k p / 8), with the odd-bin twiddle rounded as the RTL does."""
    even = branch[0::2]
    odd = branch[1::2]
    bins = []
    for k in range(BRANCHES):
        a = (0, 0)
        b = (0, 0)
        for q in range(4):
            a = cadd(a, times_j(even[q], k * q))
            b = cadd(b, times_j(odd[q], k * q))

        if k % 2 == 0:
            twiddled = times_j(b, k // 2)
        else:
            re, im = b
            if k == 1:
                pair = (re - im, re + im)
            elif k == 3:
                pair = (-re - im, re - im)
            elif k == 5:
                pair = (im - re, -re - im)
            else:
                pair = (re + im, im - re)
            twiddled = (rnd(DFT_COS * pair[0], 15), rnd(DFT_COS * pair[1], 15))
        bins.append(cadd(a, twiddled))
    return bins


class AnalysisBank:
    def __init__(self, prototype=PROTOTYPE):
        self.prototype = list(prototype)
        self.span = len(self.prototype)
        self.flush()

    def flush(self):
        self.history = [(0, 0)] * (self.span - 4)
        self.frames = 0

    def branch_sums(self, samples):
        """S_p for the frame made of the history and these four samples."""
        window = self.history + list(samples)
        newest = len(window) - 1
        sums = []
        for p in range(BRANCHES):
            re = 0
            im = 0
            for index in range(p, self.span, BRANCHES):
                x = window[newest - index]
                re += self.prototype[index] * x[0]
                im += self.prototype[index] * x[1]
            sums.append((re, im))
        return sums

    def frame(self, samples):
        """One accepted frame (four samples, earliest first) -> eight subband samples."""
        sums = self.branch_sums(samples)
        branch = [(rnd(s[0], 8), rnd(s[1], 8)) for s in sums]
        bins = dft8(branch)

        # Sign counts accepted frames only
        if self.frames % 2:
            bins = [(-x[0], -x[1]) if k % 2 else x for k, x in enumerate(bins)]
        subs = [crnd_sat(x, 4, 16) for x in bins]

        self.history = (self.history + list(samples))[4:]
        self.frames += 1
        return subs

    def run(self, frames, valid=None):
        """Subband samples for every accepted frame; frames with valid low are ignored."""
        out = []
        for index, samples in enumerate(frames):
            if valid is None or valid[index]:
                out.append(self.frame(samples))
        return out


# Lane

def passthrough_taps(taps=TAPS):
    return [(0, 0), (UNITY, 0)] + [(0, 0)] * (taps - 2)


def comparison_delay(taps):
    """Index of the largest tap by |re|+|im|, the lowest index on ties."""
    best = 0
    for index, tap in enumerate(taps):
        if l1(tap) > l1(taps[best]):
            best = index
    return best


class Lane:
    """Core side (FIR, trim) and output side (FIFO, ramp) of one lane, as sample streams."""

    def __init__(self, taps=TAPS):
        self.taps_count = taps
        self.core_reset()

    # Control

    def core_reset(self):
        self.shadow_taps = passthrough_taps(self.taps_count)
        self.shadow_trim = TRIM_UNITY
        self.active = passthrough_taps(self.taps_count)
        self.trim_initial = TRIM_UNITY
        self.bypass = False
        self.mute = False
        self.line = [(0, 0)] * self.taps_count
        self.clipped = 0
        self.restart_trim()
        self.output_reset()

    def write_tap(self, address, word):
        if address < self.taps_count:
            self.shadow_taps[address] = unpack(word)
        elif address == 6:
            self.shadow_trim = unpack(word)

    def commit(self):
        self.active = list(self.shadow_taps)
        self.trim_initial = self.shadow_trim
        self.restart_trim()

    def load_set(self, words):
        """Tap loader: the six words of a library set, then a commit."""
        for address in range(self.taps_count):
            self.write_tap(address, words[address])
        self.write_tap(6, words[self.taps_count] if self.taps_count < 6 else pack(TRIM_UNITY))
        self.commit()

    def set_bypass(self, level):
        if self.bypass and not level:
            self.restart_trim()
        self.bypass = level

    def flush(self):
        self.line = [(0, 0)] * self.taps_count
        self.restart_trim()

    def restart_trim(self):
        self.gain = (self.trim_initial[0] << 8, self.trim_initial[1] << 8)
        self.gain_used = self.gain
        self.pending = None
        self.count = 0
        self.delay = comparison_delay(self.active)
        self.clear_accumulators()

    def clear_accumulators(self):
        self.level_ref = 0
        self.level_out = 0
        self.corr = (0, 0)

    # Core side

    def fir(self, taps):
        total = (0, 0)
        for tap, sample in zip(taps, self.line):
            total = cadd(total, cmul(tap, sample))
        return self.saturate(total, 14)

    def saturate(self, value, shift):
        exact = (rnd(value[0], shift), rnd(value[1], shift))
        result = (sat(exact[0], 16), sat(exact[1], 16))
        if result != exact:
            self.clipped += 1
        return result

    def trim_update(self, gain, block):
        shift = 4 if block < 64 else 8
        re, im = gain

        # Magnitude, by the level error rounded down to a power of two
        error = self.level_ref - self.level_out
        if error != 0:
            scale = (2 if block < 64 else 4) + max(lead(self.level_ref) - lead(abs(error)), 0)
            sign = 1 if error > 0 else -1
            re, im = re + sign * (re >> scale), im + sign * (im >> scale)
        re, im = sat(re, 24), sat(im, 24)

        # Phase
        c_re, c_im = self.corr
        if abs(c_re) + abs(c_im) >= 64 and abs(c_im) > (abs(c_re) >> 5):
            sigma = 1 if c_im > 0 else -1
            re, im = re - sigma * (im >> shift), im + sigma * (re >> shift)
            re, im = sat(re, 24), sat(im, 24)
        return (re, im)

    def core_sample(self, sample):
        """One valid subband sample -> the word written to the FIFO (mute, {I16,Q16})."""
        self.line = [sample] + self.line[:-1]

        if self.bypass:
            y = self.fir(passthrough_taps(self.taps_count))
            return (self.mute, y)

        y = self.fir(self.active)

        if self.pending is not None and self.count >= self.pending[0]:
            self.gain_used = self.pending[1]
            self.pending = None
        g16 = (self.gain_used[0] >> 8, self.gain_used[1] >> 8)
        z = self.saturate(cmul(g16, y), 14)

        r = self.line[self.delay]
        self.level_ref += l1(r)
        self.level_out += l1(z)
        r8 = (r[0] >> 8, r[1] >> 8)
        z8 = (z[0] >> 8, z[1] >> 8)
        self.corr = cadd(self.corr, cmul_conj(r8, z8))
        self.count += 1

        # The new gain reaches the multiplier 12 samples after its block ends.
        if self.count % 16 == 0:
            block = self.count // 16 - 1
            self.gain = self.trim_update(self.gain, block)
            self.pending = (self.count + 12, self.gain)
            self.clear_accumulators()
        return (self.mute, z)

    # Output side

    def output_reset(self):
        self.fifo = []
        self.ramp = 0

    def write(self, sample):
        self.fifo.append(self.core_sample(sample))

    def read(self):
        """Next word out of the FIFO through the ramp, {I16,Q16} as on out_data."""
        mute, value = self.fifo.pop(0)
        self.ramp = max(self.ramp - 1, 0) if mute else min(self.ramp + 1, 16)
        return (rnd(value[0] * self.ramp, 4), rnd(value[1] * self.ramp, 4))

    def run(self, samples):
        out = []
        for sample in samples:
            self.write(sample)
            out.append(self.read())
        return out


class Block:
    """Bank and eight lanes fed with accepted frames."""

    def __init__(self, taps=TAPS):
        self.bank = AnalysisBank()
        self.lanes = [Lane(taps) for _ in range(BRANCHES)]

    def flush(self):
        self.bank.flush()
        for lane in self.lanes:
            lane.flush()

    def frame(self, samples):
        subs = self.bank.frame(samples)
        outs = []
        for lane, sub in zip(self.lanes, subs):
            lane.write(sub)
            outs.append(lane.read())
        return subs, outs


# Tap library

def set_index(lane, narrow, band):
    return (lane << 5) | (int(narrow) << 4) | band


def library_words(taps, trim=TRIM_UNITY, taps_count=TAPS):
    """The six 32-bit words of a set: taps, then the trim start value when there is room."""
    words = [pack(t) for t in taps[:taps_count]] + [0] * (taps_count - len(taps))
    if taps_count < 6:
        words.append(pack(trim))
    return words + [0] * (6 - len(words))


def library_ram_words(words):
    """SRAM j holds word 2j in [63:32] and word 2j+1 in [31:0]."""
    return [(words[2 * j] << 32) | words[2 * j + 1] for j in range(3)]


# Training

def decode_train_cfg(word, taps_count=TAPS):
    count = (word >> 4) & 7
    if count == 0 or count > taps_count:
        count = taps_count
    return {
        "lane": word & 7,
        "taps": count,
        "step": (word >> 8) & 15,
        "offset": sext(word >> 16, 8),
        "lib_write": (word >> 24) & 1,
    }


def encode_train_cfg(lane, taps, step, offset, lib_write=0):
    return lane | (taps << 4) | (step << 8) | ((offset & 0xFF) << 16) | (lib_write << 24)


def at(samples, index):
    return samples[index] if 0 <= index < len(samples) else (0, 0)


def lag_search(ref, obs, offset):
    best_lag = None
    best_metric = -1
    metrics = []
    for lag in LAG_RANGE:
        total = (0, 0)
        for n in range(LAG_FIRST, LAG_LAST + 1):
            total = cadd(total, cmul_conj(ref[n], at(obs, n + offset + lag)))
        metric = total[0] ** 2 + total[1] ** 2
        metrics.append(metric)
        if metric > best_metric:
            best_lag = lag
            best_metric = metric
    return best_lag, metrics


def nlms(ref, obs, align, count, step, power_floor=POWER_FLOOR):
    """One NLMS pass; returns the Q2.22 tap accumulators and the largest |dw| seen."""
    weights = [(0, 0)] * count
    if count > 1:
        weights[1] = (1 << 22, 0)
    for n in range(count, len(ref)):
        if not 0 <= n + align < len(obs):
            continue
        window = [at(obs, n - t + align) for t in range(count)]

        total = (0, 0)
        for weight, sample in zip(weights, window):
            total = cadd(total, cmul((weight[0] >> 6, weight[1] >> 6), sample))
        y = crnd_sat(total, 14, 16)
        error = (sat(ref[n - 1][0] - y[0], 16), sat(ref[n - 1][1] - y[1], 16))

        # The floor keeps the shift at step or more, so a silent window never scales the update up.
        power = sum(s[0] * s[0] + s[1] * s[1] for s in window)
        shift = step + max(power.bit_length() - 1, power_floor) - 20

        updated = []
        for weight, sample in zip(weights, window):
            product = cmul_conj(error, sample)
            delta = (rnd(product[0], shift), rnd(product[1], shift))
            updated.append((sat(weight[0] + delta[0], 24), sat(weight[1] + delta[1], 24)))
        weights = updated
    return weights


def normalize(weights):
    total = (sum(w[0] for w in weights), sum(w[1] for w in weights))
    magnitude = total[0] ** 2 + total[1] ** 2
    chosen = NORM_RANGE[-1]
    for k in NORM_RANGE:
        if magnitude < 1 << (44 + 2 * k):
            chosen = k
            break
    return chosen, [crnd_sat(w, 8 + chosen, 16) for w in weights]


def train(ref, obs, count, step, offset, taps_count=TAPS, power_floor=POWER_FLOOR):
    """Lag, k and the committed taps from the two captures, as the engine computes them."""
    lag, metrics = lag_search(ref, obs, offset)
    align = offset + lag
    weights = nlms(ref, obs, align, count, step, power_floor)
    k, taps = normalize(weights)
    taps = taps + [(0, 0)] * (taps_count - count)
    return {"lag": lag, "metrics": metrics, "align": align, "weights": weights, "k": k, "taps": taps}


def train_from_cfg(ref, obs, cfg_word, taps_count=TAPS):
    cfg = decode_train_cfg(cfg_word, taps_count)
    return train(ref, obs, cfg["taps"], cfg["step"], cfg["offset"], taps_count)


def status_fields(lag, k):
    """STATUS[27:24] lag and [19:16] k, both signed 4-bit."""
    return ((lag & 15) << 24) | ((k & 15) << 16)


def result_words(cfg_word, result):
    taps = [pack(t) for t in result["taps"]] + [0] * (6 - len(result["taps"]))
    return [cfg_word, result["lag"] & 0xFFFFFFFF, result["k"] & 0xFFFFFFFF] + taps + [pack(TRIM_UNITY)]


# Hex files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


def read_observation(path):
    """28-bit raw {I14,Q14} or 32-bit CAP_DATA words."""
    words = read_hex(path)
    if any(w >> 28 for w in words):
        return [unpack(w, 16) for w in words]
    return [unpack(w, 14) for w in words]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    command = sub.add_parser("train", help="lag, k and committed taps from two captures")
    command.add_argument("--ref", required=True)
    command.add_argument("--obs", required=True)
    command.add_argument("--cfg", required=True, type=lambda text: int(text, 0))
    command.add_argument("--taps", type=int, default=TAPS)
    args = parser.parse_args(argv)

    ref = [unpack(w) for w in read_hex(args.ref)]
    obs = read_observation(args.obs)
    if len(ref) != CAPTURE_LENGTH or len(obs) != CAPTURE_LENGTH:
        sys.exit("captures must hold %d samples" % CAPTURE_LENGTH)
    result = train_from_cfg(ref, obs, args.cfg, args.taps)
    for word in result_words(args.cfg, result):
        print("%08x" % word)


if __name__ == "__main__":
    main()
