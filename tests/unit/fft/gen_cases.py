"""Writes the unit test's cases: the block and its tail, the inputs, and the model's coarse step,
FD0 after each fold pass, the energies, the winner and FD1."""

import os
import re
import sys

import numpy as np

from blocks import dist_for, ofdm_block, random_block, random_tail, echo_tail
from drx import fft
from drx.fixed import pack_complex
from drx.numerology import N

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")


def ofdm_case(rng, level, compression, carrier, residual):
    dist = dist_for(compression)
    block = ofdm_block(rng, level, dist, carrier, residual)
    return block, echo_tail(block), dist, carrier


def cases(rng):
    yield ("ofdm -6 dBFS",) + ofdm_case(rng, -6, 0.005, 24000, 0.21)
    yield ("ofdm -30 dBFS",) + ofdm_case(rng, -30, -0.0062, 27500, -0.17)
    yield ("ofdm -50 dBFS",) + ofdm_case(rng, -50, 2 ** -7, 20000, 0.04)
    yield ("ofdm -6 dBFS, top candidate",) + ofdm_case(rng, -6, -2 ** -7, 30000, 0.43)
    yield ("ofdm -30 dBFS, bottom candidate",) + ofdm_case(rng, -30, 0.0011, 22000, -0.43)
    yield ("ofdm -50 dBFS, no Doppler",) + ofdm_case(rng, -50, 0, 24000, -0.3)
    yield "random", random_block(rng), random_tail(rng), int(rng.integers(91000, 93000)), int(rng.integers(0, 65536))
    yield "random, fc 65535 and D 0", random_block(rng), random_tail(rng), 0, 65535
    yield "random, fc 65535 and D 131071", random_block(rng), random_tail(rng), 131071, 65535
    yield "zero block and tail", [(0, 0)] * N, [(0, 0)] * 102, 92160, 24000
    yield "zero block, full negative tail", [(0, 0)] * N, [(-32768, -32768)] * 102, 91500, 21000
    yield "full negative block and tail", [(-32768, -32768)] * N, [(-32768, -32768)] * 102, 91800, 26000


def write_words(path, samples):
    with open(path, "w") as out:
        out.writelines(f"{pack_complex(re, im):08x}\n" for re, im in samples)


def saturated_halves(head, tail, step):
    """Halves of the first pass whose exact sum leaves 16 bits."""
    index = fft.tail_index(step)
    count = 0
    for m, sample in enumerate(tail):
        turned = fft.turn_tail(sample, index)
        count += sum(1 for part in (0, 1) if not -32768 <= head[m][part] + turned[part] <= 32767)
    return count


def check_table():
    """The RTL's sine table must hold the model's entries."""
    text = open(os.path.join(ROOT, "rtl", "drx_fft_table.sv")).read()
    found = re.findall(r"9'd\d+: table_entry = \{16'd\d+, 16'd\d+\};", text)
    expected = [line.strip() for line in fft.table_function().splitlines()]
    if found != expected:
        sys.exit("gen_cases: rtl/drx_fft_table.sv differs from the model's table")


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    check_table()
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    count = 0
    for name, head, tail, dist, carrier in cases(rng):
        coarse = fft.coarse_step(dist, carrier)
        first = fft.fold_turned(head, tail, coarse)
        energies = fft.candidate_energies(first, dist, carrier)
        cand = energies.index(min(energies))
        second = fft.correct_fold(first, tail, coarse, fft.candidate_step(coarse, cand))
        if fft.search_folded(head + tail, dist, carrier) != (cand, second):
            sys.exit(f"gen_cases: {name} differs from search_folded")
        # blocks 0 to 2 of one packet, each starting where the block before it ends
        starts = [fft.INDEX_ROUNDING]
        for _ in range(2):
            starts.append((starts[-1] + fft.block_turn(coarse, cand)) % (1 << fft.PHASE_BITS))
        results = [fft.transform(second, dist, carrier, cand, start) for start in starts]
        prefix = os.path.join(directory, f"case{count}")
        write_words(prefix + ".fd0", head)
        write_words(prefix + ".tail", tail)
        write_words(prefix + ".fold1", first)
        write_words(prefix + ".fold2", second)
        for block, result in enumerate(results):
            write_words(prefix + f".fd1_{block}", result)
        turn = fft.coarse_turn(coarse) & ((1 << 22) - 1)
        with open(prefix + ".txt", "w") as out:
            out.write(f"{dist:05x} {carrier:04x} {coarse:08x} {cand:x} {turn:06x}\n")
            out.writelines(f"{energy:012x}\n" for energy in energies)
        print(f"case{count}: {name}, cand {cand}, {saturated_halves(head, tail, coarse)} halves saturated in pass 1")
        count += 1
    with open(os.path.join(directory, "count"), "w") as out:
        out.write(f"{count}\n")


if __name__ == "__main__":
    main()
