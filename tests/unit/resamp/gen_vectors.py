"""Vectors for the resampler unit tests, written at run time into a build folder."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from drx.fixed import to_unsigned, pack_complex  # noqa: E402
from drx.numerology import BUFFER_SAMPLES, N, ROW_SAMPLES, SWEEP  # noqa: E402
from drx.resamp import PHASE_BITS, TIME_FRACTION, resample_outputs, start_time  # noqa: E402

UNIT = 1 << 24
EDGE = 1 << 17
# the coarse step of a pairing that the sync accepts, 65,535 Hz at 46 samples
# of 5,760, is within 2^28.1
COARSE_EDGE = 290000000


def random_buffer(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BUFFER_SAMPLES)]


def band_limited_buffer(rng, tones=24, peak=14000):
    freqs = [rng.uniform(-0.4, 0.4) for _ in range(tones)]
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(tones)]
    values = []
    for n in range(BUFFER_SAMPLES):
        value = sum(complex(math.cos(2 * math.pi * f * n + p), math.sin(2 * math.pi * f * n + p))
                    for f, p in zip(freqs, phases))
        values.append(value)
    largest = max(max(abs(v.real), abs(v.imag)) for v in values)
    return [(round(v.real * peak / largest), round(v.imag * peak / largest)) for v in values]


def unit_cases(rng):
    cases = [
        (0, 2000 * 16 + 3, UNIT, 0, 0, 0),
        (0, 700 * 16 + 11, UNIT + EDGE, (1 << 23) - 1, 6, COARSE_EDGE),
        (0, 300 * 16 + 8, UNIT - EDGE, -(1 << 23), 6, -COARSE_EDGE),
        (1, 1200 * 16 + 1, UNIT + EDGE, 12345, 0, 123456789),
        (1, 90 * 16 + 15, UNIT - EDGE, -54321, 6, -98765432),
        (1, 0, UNIT - EDGE, 0, 0, -COARSE_EDGE),
        (1, 6000 * 16 + 5, UNIT, 0, 0, 0),
        (1, 6143 * 16 + 15, UNIT - EDGE, 777, 0, COARSE_EDGE),
        (1, 1500 * 16 + 7, UNIT + EDGE, -1000, 6, 5000000),
        (0, 5500 * 16 + 2, UNIT + 5000, 300000, 3, -7654321),
        (0, 200 * 16 + 9, UNIT - 3000, 4321, 2, 1),
    ]
    for _ in range(3):
        cases.append((rng.randint(0, 1), rng.randint(0, BUFFER_SAMPLES * 16 - 1),
                      rng.randint(UNIT - EDGE, UNIT + EDGE), rng.randint(-(1 << 23), (1 << 23) - 1),
                      rng.randint(0, 6), rng.randint(-COARSE_EDGE, COARSE_EDGE)))
    return cases


def lane_cases(rng, per_sign=32):
    """Start phases spread over [0, 1) at both ends of the compression range, rate zero."""
    cases = []
    for sign in (1, -1):
        for i in range(per_sign):
            target = (i + 0.5) / per_sign
            best = None
            for _ in range(200):
                block = rng.randint(0, 6)
                scale = UNIT + sign * (EDGE - rng.randint(0, 511))
                pre_pos = rng.randint(0, BUFFER_SAMPLES - 1) * 16 + rng.randint(0, 15)
                coarse = rng.randint(-COARSE_EDGE, COARSE_EDGE)
                fraction = (start_time(pre_pos, scale, block, coarse) & ((1 << TIME_FRACTION) - 1)) / (1 << TIME_FRACTION)
                distance = abs(fraction - target)
                if best is None or distance < best[0]:
                    best = (distance, (0, pre_pos, scale, 0, block, coarse))
            cases.append(best[1])
    return cases


def tail_row(pre_pos):
    """First row boundary at or after the preamble sweep's first sample, P - 255."""
    first = ((pre_pos >> 4) - (SWEEP - 1)) % BUFFER_SAMPLES
    return -(-first // ROW_SAMPLES) % (BUFFER_SAMPLES // ROW_SAMPLES)


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=["unit", "lanes"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.folder, exist_ok=True)

    if args.suite == "unit":
        buffers = [random_buffer(rng), band_limited_buffer(rng)]
        cases = unit_cases(rng)
    else:
        buffers = [random_buffer(rng)]
        cases = lane_cases(rng)

    # a block's tail stays in the buffer and is read by later blocks of the same fill
    buffer_words = [pack_complex(re, im) for buffer in buffers for re, im in buffer]
    case_words = []
    fd0_words = []
    lane_words = []
    phases = []
    loaded = None
    for buffer_id, pre_pos, scale, rate, block, coarse in cases:
        if buffer_id != loaded:
            buffer = list(buffers[buffer_id])
            loaded = buffer_id
        outputs = resample_outputs(buffer, pre_pos, scale, rate, block, coarse)
        row = tail_row(pre_pos)
        case_words += [buffer_id, pre_pos, scale, to_unsigned(rate, 24), block, row, to_unsigned(coarse, 32)]
        fd0_words += [pack_complex(re, im) for re, im in outputs[:N]]
        lane_words += [pack_complex(re, im) for re, im in outputs]
        for m, sample in enumerate(outputs[N:]):
            buffer[(ROW_SAMPLES * row + m) % BUFFER_SAMPLES] = sample
        fraction = start_time(pre_pos, scale, block, coarse) & ((1 << TIME_FRACTION) - 1)
        phases.append(fraction >> (TIME_FRACTION - PHASE_BITS))

    write_words(os.path.join(args.folder, "sizes.hex"), [len(buffers), len(cases)])
    write_words(os.path.join(args.folder, "buffers.hex"), buffer_words)
    write_words(os.path.join(args.folder, "cases.hex"), case_words)
    write_words(os.path.join(args.folder, "fd0.hex"), fd0_words)
    write_words(os.path.join(args.folder, "lanes.hex"), lane_words)
    print("%s: %d buffers, %d cases, start phases %s" % (args.suite, len(buffers), len(cases), sorted(set(phases))))


if __name__ == "__main__":
    main()
