"""Write FD1 blocks and the model's soft symbols for the chain testbench."""

import argparse
import os

import numpy as np

import blocks
import gen_cases
from drx import chain as chain_model
from drx import packet
from drx.chain import Chain, DATA, block_measures, choose_wide, estimate_switched, narrowed_pilots
from drx.numerology import N, kind
from drx.receiver import Config, Receiver

ECHO_SEED = 53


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


def packet_echo():
    """FD1 of every block of the doppler case's echo packet, as the receiver model of
    release 2.0 hands them to the chain."""
    spec = gen_cases.doppler()
    impairments = dict(spec["packets"])[ECHO_SEED]
    made = packet.make_packet(ECHO_SEED, impairments)
    config = Config(threshold=gen_cases.THRESHOLD, carrier=spec["carrier"], rate=spec["rate"],
                    stages=1, release="2.0")
    captured = []
    process_block = chain_model.Chain.process_block

    def capture(self, fd1, first, final):
        captured.append(([(int(re), int(im)) for re, im in fd1], first, final))
        return process_block(self, fd1, first, final)

    chain_model.Chain.process_block = capture
    try:
        Receiver(config).run(made.samples, restart_gap=gen_cases.SERVICE_GAP)
    finally:
        chain_model.Chain.process_block = process_block
    return captured


def case_blocks(seed):
    rng = np.random.default_rng(seed)
    return packet_varying(rng) + packet_levels(rng) + packet_echo()


def is_wide(fd1):
    return choose_wide(*block_measures(fd1, narrowed_pilots(fd1)))


def largest_data(soft):
    data = [k for k in range(N) if kind(k) == DATA]
    return max(data, key=lambda k: max(abs(soft[k][0]), abs(soft[k][1])))


def write_case(directory, stages, cases):
    os.makedirs(directory, exist_ok=True)
    chain = Chain(stages, estimate_switched)
    notes = []
    with open(os.path.join(directory, "fd1.hex"), "w") as fd1_file, \
            open(os.path.join(directory, "channel.hex"), "w") as channel_file, \
            open(os.path.join(directory, "expect.txt"), "w") as expect_file:
        expect_file.write("%d\n" % len(cases))
        for number, (fd1, first, final) in enumerate(cases):
            symbols, saturations = chain.process_block(fd1, first, final)
            wide = is_wide(fd1)
            changed = sum(1 for k in range(N)
                          if kind(k) == DATA and chain.decisions[0][k] != chain.decisions[-1][k])
            notes.append((number, int(wide), chain.exponent, saturations, changed, largest_data(chain.soft)))
            for re, im in fd1:
                fd1_file.write("%04x%04x\n" % (re & 0xFFFF, im & 0xFFFF))
            for h, g in zip(chain.channel, chain.slope):
                channel_file.write("%04x%04x%04x%04x\n" % tuple(value & 0xFFFF for value in h + g))
            expect_file.write("%d %d %d %d %d\n" % (int(first), int(final), saturations, chain.exponent, int(wide)))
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
        print("stages %d: block wide exp saturations changed-decisions largest-k" % stages)
        for note in notes:
            print("  %d %d %d %d %d %d" % note)

        varying = [note for note in notes[1:7]]
        if not any(note[4] > 0 for note in varying):
            raise SystemExit("FAIL: the cancellation changes no decision in the varying packet")
        peak = notes[7]
        if peak[5] != N - 1 or peak[3] == 0:
            raise SystemExit("FAIL: the peak block does not saturate at k = 511")
        if not all(note[1] for note in notes[10:]):
            raise SystemExit("FAIL: a block of the echo packet takes the linear channel")


if __name__ == "__main__":
    main()
