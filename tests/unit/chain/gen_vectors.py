"""Write FD1 blocks and the model's soft symbols for the chain testbench."""

import argparse
import os

import numpy as np

import blocks
from drx.chain import Chain, DATA
from drx.numerology import N, kind


def packet_varying(rng):
    """Seven blocks of one packet on a fast linearly varying multipath channel."""
    taps = blocks.varying_taps(rng, 1.0)
    spectra = []
    for block in range(7):
        spectra.append(blocks.receive(blocks.symbols(rng), taps, block, centre=3))
    scale = blocks.scale_for(spectra[3], -30)
    return [(blocks.quantize(spectrum, scale), block == 0, block == 6)
            for block, spectrum in enumerate(spectra)]


def packet_levels(rng):
    """Single blocks: the largest value at k = 511, a very weak and a strong block."""
    peak = blocks.receive(blocks.symbols(rng, {511: 3.0}), blocks.peak_taps(511), 0)
    weak = blocks.receive(blocks.symbols(rng), blocks.varying_taps(rng, 0.0), 0)
    strong = blocks.receive(blocks.symbols(rng), blocks.varying_taps(rng, 0.0), 0)
    return [
        (blocks.quantize(peak, blocks.scale_for(peak, -24)), True, True),
        (blocks.quantize(weak, blocks.scale_for(weak, -66)), True, True),
        (blocks.quantize(strong, blocks.scale_for(strong, -12)), True, True),
    ]


def case_blocks(seed):
    rng = np.random.default_rng(seed)
    return packet_varying(rng) + packet_levels(rng)


def largest_data(soft):
    data = [k for k in range(N) if kind(k) == DATA]
    return max(data, key=lambda k: max(abs(soft[k][0]), abs(soft[k][1])))


def write_case(directory, stages, cases):
    os.makedirs(directory, exist_ok=True)
    chain = Chain(stages)
    notes = []
    with open(os.path.join(directory, "fd1.hex"), "w") as fd1_file, \
            open(os.path.join(directory, "expect.txt"), "w") as expect_file:
        expect_file.write("%d\n" % len(cases))
        for number, (fd1, first, final) in enumerate(cases):
            symbols, saturations = chain.process_block(fd1, first, final)
            changed = sum(1 for k in range(N)
                          if kind(k) == DATA and chain.decisions[0][k] != chain.decisions[-1][k])
            notes.append((number, chain.exponent, saturations, changed, largest_data(chain.soft)))
            for re, im in fd1:
                fd1_file.write("%04x%04x\n" % (re & 0xFFFF, im & 0xFFFF))
            expect_file.write("%d %d %d\n" % (int(first), int(final), saturations))
            for re, im, exponent, last in symbols:
                expect_file.write("%d %d %d %d\n" % (re, im, exponent, int(last)))
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", type=int, nargs="+", default=[1, 3, 4])
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    cases = case_blocks(args.seed)
    for stages in args.stages:
        notes = write_case(os.path.join(args.out, "s%d" % stages), stages, cases)
        print("stages %d: block exp saturations changed-decisions largest-k" % stages)
        for note in notes:
            print("  %d %d %d %d %d" % note)

        varying = [note for note in notes[1:7]]
        if not any(note[3] > 0 for note in varying):
            raise SystemExit("FAIL: the cancellation changes no decision in the varying packet")
        peak = notes[7]
        if peak[4] != N - 1 or peak[2] == 0:
            raise SystemExit("FAIL: the peak block does not saturate at k = 511")


if __name__ == "__main__":
    main()
