#!/usr/bin/env python3
"""usage: fill_timing.py REPORT [PENDING]

Reads the report of make fill-timing and fails when a slack with fill is
negative, when a mode or a corner and check is missing, or when a line
cannot be read. A mode, corner and check whose sign-off slack item stands in
the pending list (signoff/pending by default) is reported as pending instead."""

import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
DESIGN = "frangipani_drx"
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

NUMBER = r"(-?\d+\.\d+)"
CHANGE = r"([+-]\d+\.\d+)"
LINES = [
    ("mode", re.compile(r"mode (\S+)$")),
    ("layout", re.compile(r"layout (\S+)$")),
    ("shapes", re.compile(r"fill_shapes (\d+)$")),
    ("heading", re.compile(r"corner check no_fill_ns fill_ns change_ns( no_fill_failing fill_failing| endpoint)$")),
    ("worst", re.compile(rf"worst (slow|fast) (setup|hold) {NUMBER} {NUMBER} {CHANGE} (\d+) (\d+)$")),
    ("path", re.compile(rf"(path|largest) (slow|fast) (setup|hold) {NUMBER} {NUMBER} {CHANGE} (\S+)$")),
]


def read(lines):
    worst = {}
    failures = []
    mode = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        for kind, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            failures.append(f"line {number} cannot be read: {line!r}")
            continue
        if kind == "mode":
            mode = match.group(1)
            if mode not in MODES:
                failures.append(f"line {number}: unknown mode {mode}")
            elif any(key[0] == mode for key in worst):
                failures.append(f"line {number}: mode {mode} given twice")
        elif kind == "shapes" and int(match.group(1)) == 0:
            failures.append(f"line {number}: the layout has no fill")
        elif kind in ("worst", "path"):
            if mode is None:
                failures.append(f"line {number} stands before any mode line")
                continue
            if kind == "worst":
                corner, check, before, after, change, _failing, failing = match.groups()
                if int(failing):
                    failures.append(f"{mode} {corner} {check}: {failing} endpoints fail with fill")
                if abs(float(after) - float(before) - float(change)) > 0.0015:
                    failures.append(f"line {number}: the change is not the difference of the slacks")
                if (mode, corner, check) in worst:
                    failures.append(f"line {number}: {mode} {corner} {check} given twice")
                worst[(mode, corner, check)] = (float(before), float(after))
            else:
                _kind, corner, check, before, after, _change, endpoint = match.groups()
                if float(after) < 0:
                    failures.append(f"{mode} {corner} {check} with fill {float(after):+.4f} ns at {endpoint}")
    return worst, failures


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def is_pending(mode, corner, check, pending):
    name = f"{check}/{mode}/{CORNER_NAMES[corner]}"
    for row in pending:
        row_name, _, row_rest = row.partition(":")
        check_name, _, item = row_rest.partition(":")
        if fnmatch.fnmatchcase(DESIGN, row_name) and check_name == "slack" and fnmatch.fnmatchcase(name, item):
            return True
    return False


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    try:
        with open(argv[1]) as report:
            worst, failures = read(report)
        pending = read_pending(argv[2] if len(argv) == 3 else "signoff/pending")
    except OSError as error:
        print(f"check-fill-timing: FAIL, cannot run: {error}")
        return 1

    # a pending miss is printed with its figures and does not fail the check
    held = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                if key not in worst:
                    failures.append(f"{mode} {corner} {check}: no worst slack in the report")
                    continue
                before, after = worst[key]
                print(f"{mode:<6} {corner:<5} {check:<6} {before:+.3f} ns without fill, {after:+.3f} ns with")
                if after < 0:
                    failures.append(f"{mode} {corner} {check} slack with fill {after:+.3f} ns")
                if after < 0 and is_pending(mode, corner, check, pending):
                    held.append(f"{mode} {corner} {check}")
    kept = []
    for failure in failures:
        if any(failure.startswith((prefix + " ", prefix + ":")) for prefix in held):
            print(f"pending {failure}")
        else:
            kept.append(failure)
    failures = kept
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check-fill-timing: FAIL, {len(failures)} problems in {argv[1]}")
        return 1
    print(f"check-fill-timing: PASS, no slack with fill below zero in {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
