"""Symbol errors of release 2.0's switch on the held-out echo packets, against the 1% bound."""

import os

# one thread a worker, so that four workers use four cores and no more
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import statistics
import sys
from multiprocessing import Pool

import gen_cases
from echo_table import CARRIER, COMPRESSIONS, LIMIT, RATE, echo_packet, errors

SEEDS = range(2001, 2033)
DELAYS = (60, 80, 100, 120)
SYMBOLS = 2464


def run(job):
    release, seed, delay, name, compression = job
    doppler = dict(carrier=CARRIER, rate=gen_cases.rate_register(RATE))
    return job, errors((release, seed, echo_packet(delay, compression), doppler))


def summary(counts):
    found = [count for count in counts if count is not None]
    lost = len(counts) - len(found)
    if not found:
        return None, None, 0, lost
    over = sum(count > LIMIT for count in found)
    return statistics.fmean(found), max(found), over, lost


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="2.0", help="release judged against the bound")
    parser.add_argument("--compare", default="1.2", help="release shown beside it (empty for none)")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=len(SEEDS), help="first N seeds of the set only")
    args = parser.parse_args()
    if not 1 <= args.workers <= 4:
        sys.exit("at most four workers")
    if not 1 <= args.seeds <= len(SEEDS):
        sys.exit("the set has %d seeds" % len(SEEDS))

    releases = [args.release] + ([args.compare] if args.compare else [])
    seeds = list(SEEDS)[:args.seeds]
    points = [(delay, name, compression) for delay in DELAYS for name, compression in COMPRESSIONS]
    jobs = [(release, seed, delay, name, compression)
            for release in releases for delay, name, compression in points for seed in seeds]

    # per packet, as each finishes
    counts = {}
    with Pool(args.workers) as pool:
        for (release, seed, delay, name, _), count in pool.imap_unordered(run, jobs):
            counts[release, delay, name, seed] = count
            shown = "not found" if count is None else "%d" % count
            print("packet release %s seed %d echo %d a %s: %s" % (release, seed, delay, name, shown),
                  flush=True)

    # per point
    print()
    print("held-out echo packets, seeds %d to %d, symbol errors of %s: mean and worst over %d seeds,"
          " and the seeds above %d" % (seeds[0], seeds[-1], format(SYMBOLS, ","), len(seeds), LIMIT))
    releases_line = "%5s %6s  %-26s" % ("", "", "release %s" % args.release)
    columns_line = "%5s %6s  %-26s" % ("echo", "a", "  mean worst >%d verdict" % LIMIT)
    if args.compare:
        releases_line += "  release %s" % args.compare
        columns_line += "    mean worst >%d" % LIMIT
    print(releases_line.rstrip())
    print(columns_line.rstrip())
    misses = []
    for delay, name, _ in points:
        columns = []
        for release in releases:
            mean, worst, over, lost = summary([counts[release, delay, name, seed] for seed in seeds])
            if mean is None:
                text = "none found"
            else:
                text = "%6.1f %5d %3d" % (mean, worst, over)
            if lost:
                text += " (%d lost)" % lost
            if release == args.release:
                within = mean is not None and mean <= LIMIT and not lost
                text += "  %s" % ("within" if within else "OVER")
                if not within:
                    misses.append("echo %d a = %s: mean %s, worst %s, %d lost"
                                  % (delay, name, "-" if mean is None else "%.1f" % mean, worst, lost))
            columns.append("%-26s" % text)
        print(("%5d %6s  %s" % (delay, name, "  ".join(columns))).rstrip())

    print()
    for miss in misses:
        print("FAIL held-out echo packets, release %s: %s" % (args.release, miss))
    if not misses:
        print("PASS held-out echo packets, release %s: every mean within %d of %s"
              % (args.release, LIMIT, format(SYMBOLS, ",")))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
