"""OFDM-like and random blocks for the transform engine tests."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from drx.fixed import sat  # noqa: E402
from drx.numerology import N, PEAK_DISTANCE_16, PILOTS, TAIL_OUTPUTS as TAIL, kind  # noqa: E402

SAMPLE_RATE = 8000


def true_coarse(dist, carrier):
    """Doppler rotation in cycles a sample, exactly as the carrier register and D give it."""
    return carrier * (PEAK_DISTANCE_16 - dist) / (PEAK_DISTANCE_16 * SAMPLE_RATE)


def dist_for(compression):
    return round(PEAK_DISTANCE_16 / (1 + compression))


def quantize(block):
    return [(sat(int(round(v.real)), 16), sat(int(round(v.imag)), 16)) for v in block]


def ofdm_block(rng, level_db, dist, carrier, residual_bins):
    """QPSK on data and pilots, zero nulls, rotated by the Doppler term plus a residual."""
    spectrum = np.zeros(N, dtype=complex)
    for k in range(N):
        if kind(k) == 1:
            re, im = PILOTS[k // 4]
            spectrum[k] = complex(re, im)
        elif kind(k) == 0:
            spectrum[k] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
    block = np.fft.ifft(spectrum)
    block /= math.sqrt(np.mean(np.abs(block) ** 2))
    cycles = true_coarse(dist, carrier) + residual_bins / N
    block *= np.exp(2j * math.pi * cycles * np.arange(N))
    block *= (1 << 15) * 10 ** (level_db / 20)
    return quantize(block)


def random_block(rng):
    return [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(N)]


def random_tail(rng):
    return [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(TAIL)]


def echo_tail(block, gain=0.5):
    """The block's start again at half level, as an echo late in the guard leaves it."""
    return quantize([gain * complex(re, im) for re, im in block[:TAIL]])


def nearest_candidate(residual_bins):
    return min(range(8), key=lambda i: abs(residual_bins - (i - 3.5) / 8))
