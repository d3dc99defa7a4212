#!/usr/bin/env python3
"""usage: power_flops.py FLOPS.tsv INSTANCES.tsv

Joins the flow's per-flop table (make power-flops) with a per-instance power
table of the same layout (columns instance and internal_w) and prints the
internal power of both by clock activity: free-running flops whose D and Q
never toggle, which draw only their clock pin's energy, and the rest."""

import csv
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    other = {row["instance"]: row for row in csv.DictReader(open(argv[2]), delimiter="\t")}
    groups = {}
    missing = 0
    for row in csv.DictReader(open(argv[1]), delimiter="\t"):
        # the database escapes the brackets of bus bits, the other table does not
        match = other.get(row["instance"]) or other.get(row["instance"].replace("\\", ""))
        if match is None:
            missing += 1
            continue
        try:
            flow = float(row["internal_w"])
            theirs = float(match["internal_w"])
            q_density = float(row["q_density"])
            d_duty = float(row["d_duty"])
            clock = float(row["ck_density"])
        except ValueError:
            missing += 1
            continue
        if clock > 0.99 * 2 * 128e6 and q_density == 0 and d_duty in (0.0, 1.0):
            key = "free clock, D and Q still"
        elif clock > 0:
            key = "other clocked"
        else:
            key = "clock stopped"
        count, a, b = groups.get(key, (0, 0.0, 0.0))
        groups[key] = (count + 1, a + flow, b + theirs)
    if not groups:
        print("power_flops: no flop of the table is in the other table")
        return 1
    print(f"{'flops':<28} {'count':>6} {'flow mW':>9} {'other mW':>9} {'ratio':>6}")
    for key, (count, a, b) in sorted(groups.items()):
        print(f"{key:<28} {count:>6} {1e3 * a:>9.3f} {1e3 * b:>9.3f} {b / a if a else 0:>6.2f}")
    if missing:
        print(f"{missing} flops not joined")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
