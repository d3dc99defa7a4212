"""The model's search against the true residual offset, with a floating-point cross-check."""

import math
import sys

import numpy as np

from blocks import dist_for, nearest_candidate, ofdm_block, true_coarse
from drx import fft
from drx.numerology import N, NULL_CARRIERS

MIDPOINT_TOLERANCE = 0.01
BLOCKS_PER_LEVEL = 16


def float_search(block, dist, carrier):
    """Null energy of each candidate from a floating-point rotation and transform."""
    samples = np.array([complex(re, im) for re, im in block])
    energies = []
    for candidate in range(8):
        cycles = true_coarse(dist, carrier) + (candidate - 3.5) / (8 * N)
        spectrum = np.fft.fft(samples * np.exp(-2j * math.pi * cycles * np.arange(N)))
        energies.append(sum(abs(spectrum[k]) ** 2 for k in NULL_CARRIERS))
    return int(np.argmin(energies))


def acceptable(chosen, residual):
    best = abs(residual - (nearest_candidate(residual) - 3.5) / 8)
    return abs(residual - (chosen - 3.5) / 8) <= best + MIDPOINT_TOLERANCE


def main():
    rng = np.random.default_rng(7)
    failures = 0
    checked = 0
    for level in (-6, -30, -50):
        for _ in range(BLOCKS_PER_LEVEL):
            residual = rng.uniform(-0.44, 0.44)
            carrier = int(rng.integers(20000, 30001))
            dist = dist_for(rng.uniform(-2 ** -7, 2 ** -7))
            block = ofdm_block(rng, level, dist, carrier, residual)
            chosen = fft.search(block, dist, carrier)
            reference = float_search(block, dist, carrier)
            checked += 1
            if not (acceptable(chosen, residual) and acceptable(reference, residual)):
                failures += 1
                print(f"level {level} residual {residual:+.4f} bin: model {chosen}, float {reference}, "
                      f"nearest {nearest_candidate(residual)}")
    print(f"search check: {checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
