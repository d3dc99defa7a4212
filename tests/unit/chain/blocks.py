"""Blocks of FD1 words for the chain tests, built from a known channel."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from drx.numerology import N, PILOTS, kind  # noqa: E402

BLOCK_OUTPUTS = 614.4


def symbols(rng, boost=None):
    """Transmitted subcarriers: pilots, random QPSK data and zero nulls, each part +-1.

    boost maps a subcarrier to a gain applied to its data symbol.
    """
    values = np.zeros(N, complex)
    for k in range(N):
        carrier = kind(k)
        if carrier == 1:
            values[k] = complex(*PILOTS[k // 4])
        elif carrier == 0:
            values[k] = complex(rng.choice([-1, 1]), rng.choice([-1, 1]))
    for k, gain in (boost or {}).items():
        values[k] *= gain
    return values


def receive(values, taps, block, centre=0):
    """Circular multipath whose tap gains change linearly in time.

    Each tap is (delay, gain at the middle of block centre, change per block).
    """
    x = np.fft.ifft(values)
    n = np.arange(N)
    y = np.zeros(N, complex)
    for delay, gain, change in taps:
        t = BLOCK_OUTPUTS * (block - centre) + n - (N - 1) / 2
        y += (gain + change * t / BLOCK_OUTPUTS) * np.roll(x, delay)
    return np.fft.fft(y)


def quantize(spectrum, scale):
    words = []
    for value in spectrum * scale:
        re = int(np.clip(np.round(value.real), -32768, 32767))
        im = int(np.clip(np.round(value.imag), -32768, 32767))
        words.append((re, im))
    return words


def scale_for(spectrum, dbfs):
    """Scale that puts the rms of each part at the given level below full scale."""
    rms = np.sqrt(np.mean(np.abs(spectrum) ** 2) / 2)
    return 32768 * 10 ** (dbfs / 20) / rms


def varying_taps(rng, change):
    taps = []
    for delay in (0, 1, 3):
        gain = complex(rng.normal(), rng.normal())
        slope = change * complex(rng.normal(), rng.normal())
        taps.append((delay, gain, slope))
    return taps


def peak_taps(peak):
    """Two static taps whose sum peaks between subcarriers peak and peak + 1."""
    phase = 2 * np.pi * (peak + 0.45) / N
    return [(0, 1.0, 0.0), (1, 0.9 * np.exp(1j * phase), 0.0)]


def two_path(values, offset, echo, gain):
    """Two paths at fractional delays, as the transform sees them: the channel's phase
    turns along the band and steps between k = 255 (+4 kHz) and k = 256 (-4 kHz)."""
    k = np.arange(N)
    signed = np.where(k < N // 2, k, k - N)
    turn = np.exp(-2j * np.pi * signed * offset / N)
    return values * turn * (1 + gain * np.exp(-2j * np.pi * signed * echo / N))


def tone(values, amplitude, period, phase, angle):
    """A channel that swings along the band, amplitude cos(2 pi k / (4 period) + phase)
    exp(j angle), to be quantized without scaling so that its peaks clip."""
    k = np.arange(N) / 4
    return values * amplitude * np.cos(2 * np.pi * k / period + phase) * np.exp(1j * angle)
