"""Head decisions at k = 253 to 255 and at the other data subcarriers, on clean
packets drawn over the compression range, with the receiver model on the path."""

import os

# one thread a worker, so that four workers use four cores and no more
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import cmath
import sys
from multiprocessing import Pool

import numpy as np

from drx import chain, packet
from drx.numerology import DATA_CARRIERS
from drx.packet import Impairments
from drx.receiver import Config, Receiver

EDGE = (253, 254, 255)
# data subcarriers from k = 237 to 275, across the step between +4 and -4 kHz
NEAR = tuple(k for k in DATA_CARRIERS if 237 <= k <= 275)
COMPRESSIONS = (0.0, 2 ** -8, -2 ** -8, 2 ** -7, -2 ** -7)
THRESHOLD = 128


def draws(kind, count, seed):
    """(compression, carrier, paths, packet seed) of each packet. The two-path set
    starts with four fixed packets, the echo at 60, 60, 80 and 120 samples."""
    rng = np.random.default_rng(seed)
    jobs = []
    if kind == "two":
        fixed = ((0.0, 10500, 60), (2 ** -8, 7867, 60), (-2 ** -7, 20446, 80), (2 ** -7, 10500, 120))
        for compression, carrier, delay in fixed:
            jobs.append((compression, carrier, ((0, 1, 1), (float(delay), 0.5, 0.5)), 5, 0.0))
        for _ in range(count):
            compression = float(rng.choice(COMPRESSIONS))
            carrier = int(rng.uniform(6000, 25000))
            delay = int(rng.integers(60, 121))
            gain = 0.5 * cmath.exp(1j * float(rng.uniform(0, 2 * np.pi)))
            jobs.append((compression, carrier, ((0, 1, 1), (float(delay), gain, gain)),
                         int(rng.integers(1000, 9999)), 0.0))
    else:
        echoes = 2 if kind == "three" else 3
        for _ in range(count):
            delays = sorted(rng.integers(5, 121, size=echoes))
            gains = [float(rng.uniform(0.2, 0.5)) * cmath.exp(2j * cmath.pi * rng.uniform()) for _ in delays]
            paths = ((0, 1, 1),) + tuple((float(delay), gain, gain) for delay, gain in zip(delays, gains))
            compression = float(rng.choice(COMPRESSIONS))
            carrier = int(rng.uniform(6000, 25000))
            # the residual carrier on candidate 4
            jobs.append((compression, carrier, paths, int(rng.integers(1000, 9999)),
                         0.9765625 * (1 + compression)))
    return jobs


def run(job):
    compression, carrier, paths, seed, offset = job
    channels = []
    process = chain.Chain.process_block

    def recording(self, fd1, first, final):
        result = process(self, fd1, first, final)
        channels.append(([complex(*value) for value in fd1], [complex(*value) for value in self.channel]))
        return result

    chain.Chain.process_block = recording
    impairments = Impairments(paths=paths, compression=compression, carrier=carrier, offset=offset,
                              level=-12.25, data_level=-20.79, lead=100, trail=200)
    made = packet.make_packet(seed, impairments)
    found = Receiver(Config(threshold=THRESHOLD, carrier=carrier, rate=0, stages=1,
                            release="2.0")).run(made.samples, restart_gap=2)
    chain.Chain.process_block = process
    if len(found) != 1:
        return None
    edge = 0
    other = 0
    near = {}
    for block, (fd1, channel) in enumerate(channels):
        for index, k in enumerate(DATA_CARRIERS):
            soft = fd1[k] * channel[k].conjugate()
            sent = made.data[block][index]
            wrong = (soft.real >= 0) != (sent.real > 0) or (soft.imag >= 0) != (sent.imag > 0)
            if wrong and k in EDGE:
                edge += 1
            elif wrong:
                other += 1
            if wrong and k in NEAR:
                near[k] = near.get(k, 0) + 1
    return edge, other, near


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", choices=("two", "three", "four"), default="two")
    parser.add_argument("--packets", type=int, default=400, help="random packets")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.workers <= 4:
        sys.exit("at most four workers")
    with Pool(args.workers) as pool:
        results = pool.map(run, draws(args.paths, args.packets, args.seed))
    found = [result for result in results if result is not None]
    edge = sum(result[0] for result in found)
    other = sum(result[1] for result in found)
    print("%d of %d packets found" % (len(found), len(results)))
    print("k = 253 to 255: %d errors in %d packets" % (edge, sum(result[0] > 0 for result in found)))
    print("other data subcarriers: %d errors in %d packets" % (other, sum(result[1] > 0 for result in found)))
    print("packets with errors at k = 253 to 255 alone: %d"
          % sum(result[0] > 0 and result[1] == 0 for result in found))
    print("errors at each data subcarrier from k = 237 to 275: "
          + " ".join("%d:%d" % (k, sum(result[2].get(k, 0) for result in found)) for k in NEAR))
    return 0


if __name__ == "__main__":
    sys.exit(main())
