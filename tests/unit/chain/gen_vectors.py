"""Write FD1 blocks and the model's soft symbols for the chain testbench."""

import argparse
import os

import numpy as np

import blocks
import gen_cases
from drx import chain as chain_model
from drx import packet
from drx.chain import (Chain, DATA, PREDICTION_ORDER, block_measures, choose_wide, edge_pilots,
                       estimate_switched, lag_sum, narrowed_pilots, prediction_coefficients)
from drx.numerology import N, kind
from drx.receiver import Config, Receiver

ECHO_SEED = 53
EDGE_BLOCKS = 17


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


def packet_edge(rng):
    """Blocks for the continuation past the band's edges: a two-path channel with a
    fractional timing offset, once with a short echo (linear channel) and once with a late
    one (wide channel); a block whose pilots all round to zero, so that det is zero; and
    two channels that clip at the pilots next to the edge, the one linear, the other wide,
    so that virtual pilots saturate."""
    short = blocks.two_path(blocks.symbols(rng), 0.45, 12.3, -0.7)
    late = blocks.two_path(blocks.symbols(rng), 0.45, 90.3, 0.8 * np.exp(1j))
    data = {k: 2000.0 for k in range(N) if kind(k) == DATA}
    tiny = blocks.quantize(blocks.symbols(rng, data), 0.5)
    clipped = blocks.tone(blocks.symbols(rng), 44000, 16, 27 * np.pi / 32, 0.2)
    swinging = blocks.tone(blocks.symbols(rng), 50000, 5, 5 * np.pi / 8, 0.2)
    return [
        (blocks.quantize(short, blocks.scale_for(short, -30)), True, False),
        (blocks.quantize(late, blocks.scale_for(late, -30)), False, True),
        (tiny, True, True),
        (blocks.quantize(clipped, 1.0), True, True),
        (blocks.quantize(swinging, 1.0), True, True),
    ]


def case_blocks(seed):
    rng = np.random.default_rng(seed)
    return packet_varying(rng) + packet_levels(rng) + packet_echo() + packet_edge(rng)


def continuation(fd1):
    """Coefficients and virtual pilots of a block: a1 to a4, v64 to v67, u63 to u61."""
    pilots = narrowed_pilots(fd1)
    power = sum(h[0] * h[0] + h[1] * h[1] for h in pilots)
    lags = [lag_sum(pilots, lag) for lag in range(1, PREDICTION_ORDER + 1)]
    forward, backward = edge_pilots(pilots)
    return prediction_coefficients(power, lags) + forward + backward


def saturated(value):
    return any(part in (-32768, 32767) for part in value)


def wide_without_continuation(fd1):
    """The wide channel with the real pilots in place of the virtual ones."""
    def real_pilots(pilots):
        return pilots[64:68], [pilots[63], pilots[62], pilots[61]]

    continued = chain_model.edge_pilots
    chain_model.edge_pilots = real_pilots
    try:
        return chain_model.wide_channel(narrowed_pilots(fd1))
    finally:
        chain_model.edge_pilots = continued


def check_edge(cases):
    """Every block of packet_edge() must reach the case it was made for."""
    (short, _, _), (late, _, _), (tiny, _, _), (clipped, _, _), (swinging, _, _) = cases[EDGE_BLOCKS:]
    if is_wide(short) or not is_wide(late):
        raise SystemExit("FAIL: the two-path blocks do not take the linear and the wide channel")
    if continuation(short)[PREDICTION_ORDER] == narrowed_pilots(short)[64]:
        raise SystemExit("FAIL: v64 of the short echo equals pilot 64")
    plain = wide_without_continuation(late)
    continued = chain_model.wide_channel(narrowed_pilots(late))
    if all(plain[k] == continued[k] for k in range(4 * 60, 4 * 64)):
        raise SystemExit("FAIL: the forward continuation leaves groups 60 to 63 of the late echo unchanged")
    if all(plain[k] == continued[k] for k in range(4 * 64, 4 * 67)):
        raise SystemExit("FAIL: the backward continuation leaves groups 64 to 66 of the late echo unchanged")
    if any(pilot != (0, 0) for pilot in narrowed_pilots(tiny)):
        raise SystemExit("FAIL: the tiny block has a pilot that does not round to zero")
    if any(value != (0, 0) for value in continuation(tiny)):
        raise SystemExit("FAIL: the tiny block has a coefficient or a virtual pilot that is not zero")
    if is_wide(clipped) or not saturated(continuation(clipped)[PREDICTION_ORDER]):
        raise SystemExit("FAIL: v64 of the clipped linear block does not saturate")
    values = continuation(swinging)[PREDICTION_ORDER:]
    if not is_wide(swinging) or not any(map(saturated, values[:4])) or not any(map(saturated, values[4:])):
        raise SystemExit("FAIL: the swinging wide block saturates no forward and no backward virtual pilot")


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
            open(os.path.join(directory, "edge.hex"), "w") as edge_file, \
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
            values = continuation(fd1)
            for re, im in values[:PREDICTION_ORDER]:
                edge_file.write("%09x\n" % ((re & 0x3FFFF) << 18 | im & 0x3FFFF))
            for re, im in values[PREDICTION_ORDER:]:
                edge_file.write("%09x\n" % ((re & 0xFFFF) << 16 | im & 0xFFFF))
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
    check_edge(cases)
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
        if not all(note[1] for note in notes[10:EDGE_BLOCKS]):
            raise SystemExit("FAIL: a block of the echo packet takes the linear channel")


if __name__ == "__main__":
    main()
