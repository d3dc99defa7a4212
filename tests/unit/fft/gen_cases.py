"""Writes the unit test's cases: FD0, the inputs, and the model's coarse step, energies, winner and FD1."""

import os
import re
import sys

import numpy as np

from blocks import dist_for, ofdm_block, random_block
from drx import fft
from drx.fixed import pack_complex

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")


def cases(rng):
    yield "ofdm -6 dBFS", ofdm_block(rng, -6, dist_for(0.005), 24000, 0.21), dist_for(0.005), 24000
    yield "ofdm -30 dBFS", ofdm_block(rng, -30, dist_for(-0.0062), 27500, -0.17), dist_for(-0.0062), 27500
    yield "ofdm -50 dBFS", ofdm_block(rng, -50, dist_for(2 ** -7), 20000, 0.04), dist_for(2 ** -7), 20000
    yield "ofdm -6 dBFS, top candidate", ofdm_block(rng, -6, dist_for(-2 ** -7), 30000, 0.43), dist_for(-2 ** -7), 30000
    yield "ofdm -30 dBFS, bottom candidate", ofdm_block(rng, -30, dist_for(0.0011), 22000, -0.43), dist_for(0.0011), 22000
    yield "ofdm -50 dBFS, no Doppler", ofdm_block(rng, -50, 92160, 24000, -0.3), 92160, 24000
    yield "random", random_block(rng), int(rng.integers(91000, 93000)), int(rng.integers(0, 65536))
    yield "random, fc 65535 and D 0", random_block(rng), 0, 65535
    yield "random, fc 65535 and D 131071", random_block(rng), 131071, 65535
    yield "zero block", [(0, 0)] * 512, 92160, 24000
    yield "full negative block", [(-32768, -32768)] * 512, 91800, 26000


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
    for name, block, dist, carrier in cases(rng):
        energies = fft.candidate_energies(block, dist, carrier)
        cand = energies.index(min(energies))
        result = fft.transform(block, dist, carrier, cand)
        prefix = os.path.join(directory, f"case{count}")
        with open(prefix + ".fd0", "w") as out:
            out.writelines(f"{pack_complex(re, im):08x}\n" for re, im in block)
        with open(prefix + ".fd1", "w") as out:
            out.writelines(f"{pack_complex(re, im):08x}\n" for re, im in result)
        with open(prefix + ".txt", "w") as out:
            out.write(f"{dist:05x} {carrier:04x} {fft.coarse_step(dist, carrier):08x} {cand:x}\n")
            out.writelines(f"{energy:012x}\n" for energy in energies)
        print(f"case{count}: {name}, cand {cand}")
        count += 1
    with open(os.path.join(directory, "count"), "w") as out:
        out.write(f"{count}\n")


if __name__ == "__main__":
    main()
