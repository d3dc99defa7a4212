"""Symbol errors of the model against echo delay, and the echo acceptance of release 2.0."""

import argparse
import sys
from multiprocessing import Pool

import gen_cases
from drx import packet
from drx.packet import Impairments
from drx.receiver import Config, Receiver, symbol_errors

COMPRESSIONS = (("0", 0.0), ("+2^-8", 2 ** -8), ("-2^-8", -2 ** -8))
DELAYS = sorted(set(range(0, 129, 8)) | {60, 100})
ACCEPTED_DELAYS = (100, 60, 80, 120)
LIMIT = 24
SEED = 53
CARRIER = 10500
RATE = 2e-8


def echo_packet(delay, compression):
    """The doppler case's echo packet (seed 53) with its echo moved."""
    return Impairments(paths=((0, 1, 1), (float(delay), 0.5, 0.45)), compression=compression,
                       rate=RATE, carrier=CARRIER, noise=-82.0, lead=100, trail=260)


def errors(job):
    release, seed, impairments, spec = job
    made = packet.make_packet(seed, impairments)
    config = Config(threshold=gen_cases.THRESHOLD, carrier=spec["carrier"], rate=spec["rate"],
                    stages=1, release=release)
    results = Receiver(config).run(made.samples, restart_gap=gen_cases.SERVICE_GAP)
    if len(results) != 1:
        return None
    return symbol_errors(results[0].symbols, made.data)


def case_packets():
    """Every packet of the bench's cases that is sent alone, with its case's registers."""
    packets = []
    for name, make in gen_cases.CASES.items():
        spec = make()
        for seed, impairments in spec.get("packets", []):
            if impairments.postamble:
                label = "%s %d" % (name, seed)
                if seed == SEED and len(impairments.paths) > 1:
                    label += " echo %g" % impairments.paths[1][0]
                packets.append((label, seed, impairments, spec))
    return packets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="2.0", help="the release whose acceptance is judged")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    doppler = dict(carrier=CARRIER, rate=gen_cases.rate_register(RATE))
    delay_jobs = [(delay, name, compression) for delay in DELAYS for name, compression in COMPRESSIONS]
    cases = case_packets()
    jobs = []
    for release in ("1.2", args.release):
        jobs += [(release, SEED, echo_packet(delay, compression), doppler) for delay, _, compression in delay_jobs]
        jobs += [(release, seed, impairments, spec) for _, seed, impairments, spec in cases]
    with Pool(args.workers) as pool:
        counts = pool.map(errors, jobs)
    half = len(jobs) // 2
    old = dict(zip(range(half), counts[:half]))
    new = dict(zip(range(half), counts[half:]))

    table = {}
    for number, (delay, name, _) in enumerate(delay_jobs):
        table[delay, name] = (old[number], new[number])
    print("echo delay (input samples), then symbol errors of 2,464 for releases 1.2 and %s at a = %s"
          % (args.release, ", ".join(name for name, _ in COMPRESSIONS)))
    for delay in DELAYS:
        print("%4d  " % delay + "  ".join("%4s %4s" % table[delay, name] for name, _ in COMPRESSIONS))

    problems = []
    for delay in ACCEPTED_DELAYS:
        count = table[delay, "+2^-8"][1]
        if count is None or count > LIMIT:
            problems.append("echo %d at a = +2^-8: %s errors, at most %d" % (delay, count, LIMIT))
    print("case packets, symbol errors for releases 1.2 and %s" % args.release)
    for number, (label, _, _, _) in enumerate(cases):
        before = old[len(delay_jobs) + number]
        after = new[len(delay_jobs) + number]
        print("%-20s %5s %5s" % (label, before, after))
        if before is None or after is None or after - before > LIMIT:
            problems.append("%s: %s errors against %s in release 1.2" % (label, after, before))
    for problem in problems:
        print("FAIL echo acceptance: " + problem)
    if not problems:
        print("PASS echo acceptance of release %s" % args.release)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
