"""Test signals for the model checks and the generated cases (floating point, then quantized)."""

import numpy as np

import bsp_model as model


def band_noise(length, bandwidth, seed, center=0.0):
    """Complex Gaussian noise, flat over center +- bandwidth/2 (cycles per sample), unit rms."""
    rng = np.random.default_rng(seed)
    white = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    frequency = np.fft.fftfreq(length)
    distance = (frequency - center + 0.5) % 1.0 - 0.5
    spectrum = np.fft.fft(white)
    spectrum[np.abs(distance) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def quantize(signal, bits):
    high = (1 << (bits - 1)) - 1
    re = np.clip(np.round(signal.real), -high - 1, high).astype(np.int64)
    im = np.clip(np.round(signal.imag), -high - 1, high).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def to_complex(samples):
    return np.array([complex(s[0], s[1]) for s in samples])


def frames_of(samples):
    return [samples[4 * m:4 * m + 4] for m in range(len(samples) // 4)]


def composite(frames, carriers, peak, seed):
    """Sum of noise carriers (center, bandwidth, relative rms), scaled so the largest component is peak."""
    length = 4 * frames
    signal = np.zeros(length, dtype=complex)
    for index, (center, bandwidth, level) in enumerate(carriers):
        signal += level * band_noise(length, bandwidth, seed + index, center)
    largest = max(np.abs(signal.real).max(), np.abs(signal.imag).max())
    return frames_of(quantize(signal * peak / largest, 12))


def observation(reference, channel, gain, latency, noise, seed, bits=14):
    """Observation samples for reference indices: obs[i] ~ gain * sum_j c_j ref[i - latency - j] / 4.

    channel maps the relative index j to a complex coefficient. The division by 4 is the
    unity loopback from Q1.15 to Q1.13.
    """
    ref = to_complex(reference)
    rng = np.random.default_rng(seed)
    out = np.zeros(len(ref), dtype=complex)
    for j, coefficient in channel.items():
        shifted = np.zeros(len(ref), dtype=complex)
        start = latency + j
        if start >= 0:
            shifted[start:] = ref[:len(ref) - start]
        else:
            shifted[:start] = ref[-start:]
        out += coefficient * shifted
    out = out * gain / 4
    out += noise * (rng.standard_normal(len(ref)) + 1j * rng.standard_normal(len(ref)))
    return quantize(out, bits)


def q214(value):
    return (int(round(value.real * model.UNITY)), int(round(value.imag * model.UNITY)))


def tap_set(values):
    return [q214(complex(v)) for v in values]


def level_db(samples):
    signal = to_complex(samples)
    return 10 * np.log10(np.mean(np.abs(signal) ** 2))
