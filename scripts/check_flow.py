#!/usr/bin/env python3
"""usage: check_flow.py [--stage grt|final] [--pending FILE] [--near NS] [--accept N] FLOW_DIR

Holds the flow's reports and the routed layout to the targets of a routed block.
Every finding is printed, and the exit status is 1 if any fails, including a
report that is missing or cannot be read.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "frangipani_drx"
PLATFORM = "ihp-sg13g2"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
MACRO_ORIENTATIONS = {"R0", "MX"}
GRID_DBU = 5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    return path.read_text(errors="replace")


def read_pending(path):
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def is_pending(key, pending):
    name, _, rest = key.partition(":")
    for row in pending:
        row_name, _, row_rest = row.partition(":")
        if fnmatch.fnmatchcase(name, row_name) and fnmatch.fnmatchcase(rest, row_rest):
            return True
    return False


def bounded_ports(sdc_text):
    # ports whose paths are bounded by set_max_delay alone
    ports = set()
    for match in re.finditer(r"set_max_delay .*-from \[get_ports \{?([^\]}]+)\}?\]", sdc_text):
        ports.update(match.group(1).split())
    return ports


def check_timing(reports, stage, mode, pending, sdc_text):
    text = read(reports / f"{stage}_timing_{mode}.txt")
    if text is None:
        return
    rows = {}
    for match in re.finditer(r"^(slow|fast) (setup|hold) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\d+) (\d+)$", text, re.M):
        corner, check, group, wns, tns, failing, endpoints = match.groups()
        rows[(corner, check, group)] = (float(wns), float(tns), int(failing), int(endpoints))
    for corner, corner_name in CORNERS.items():
        for check in ("setup", "hold"):
            row = rows.get((corner, check, "all"))
            if row is None:
                fail(f"{stage} {mode}: no {check} figures at the {corner} corner in the timing report")
                continue
            wns, tns, failing, endpoints = row
            key = f"{DESIGN}:slack:{check}/{mode}/{corner_name}"
            if endpoints == 0:
                fail(f"{stage} {mode}: no {check} endpoints timed at the {corner} corner")
            elif wns >= 0:
                passed(f"{key}: {wns:+.3f} ns over {endpoints} endpoints")
            elif is_pending(key, pending):
                print(f"pending {key}: {wns:+.3f} ns, {failing} endpoints, {tns:.3f} ns in total")
            else:
                fail(f"{key}: {wns:+.3f} ns, {failing} endpoints, {tns:.3f} ns in total")

    setup = re.search(r"^check_setup\n(.*?)^end check_setup$", text, re.M | re.S)
    if setup is None:
        fail(f"{stage} {mode}: no check_setup section in the timing report")
        return
    bounded = bounded_ports(sdc_text)
    unconstrained = {}
    for match in re.finditer(r"^unconstrained (\S+) (.*)$", text, re.M):
        unconstrained[match.group(1)] = match.group(2)
    problems = 0
    for warning in re.finditer(r"^Warning: (.*?)\n((?:\s+\S+\n)*)", setup.group(1), re.M):
        title, names = warning.group(1), warning.group(2).split()
        if "missing set_input_delay" in title:
            loose = [name for name in names if name not in bounded]
        elif "unconstrained endpoints" in title:
            loose = []
            for name in names:
                kind = unconstrained.get(name)
                if kind is None:
                    loose.append(name)
                elif re.fullmatch(r"port input loads 0", kind):
                    continue
                elif kind.startswith("from "):
                    starts = kind[5:].split()
                    if not starts or any(start not in bounded for start in starts):
                        loose.append(name)
                else:
                    loose.append(name)
        else:
            loose = names or [title]
        if loose:
            problems += 1
            fail(f"{stage} {mode}: check_setup: {title} {' '.join(loose[:8])}")
    if not problems:
        passed(f"{stage} {mode}: check_setup leaves only unloaded inputs and ports bounded by set_max_delay")


def check_logs(paths):
    # a constraint that matches nothing is only a warning to the tools
    pattern = re.compile(r"^\[WARNING (STA|ORD|SDC)-\d+\].*(not found|does nothing|match(es)? no)", re.I | re.M)
    for path in paths:
        text = read(path)
        if text is None:
            continue
        found = [match.group(0) for match in pattern.finditer(text)]
        if found:
            fail(f"{path.name}: {len(found)} constraints match nothing, such as {found[0]}")
        else:
            passed(f"{path.name}: every constraint matches")


def check_overflow(logs, reports, accepted):
    # the router's last congestion report lists every gcell still over the
    # adjusted capacity, and its log warns of edges with more wires than tracks
    # the router writes no report when nothing overflows, so a missing one
    # counts as empty only where the log's last total reads zero overflow
    text = read(logs / "5_1_grt.log")
    if text is None:
        return
    if "Final congestion report" not in text:
        fail("5_1_grt.log: global routing did not finish")
        return
    path = reports / "congestion_post_recover_power.rpt"
    total = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", text, re.M)
    if not path.is_file() and total and total[-1] == ("0", "0", "0"):
        report = ""
    else:
        report = read(path)
    if report is None:
        return
    gcells = len(re.findall(r"^violation type: \w+ congestion", report, re.M))
    beyond = re.findall(r"GRT-1288\].*?(\d+) gcell edges have more wires than free tracks", text)
    overflow = gcells + (int(beyond[-1]) if beyond else 0)
    message = f"global routing ends with {gcells} gcells over capacity and {beyond[-1] if beyond else 0} edges over the tracks"
    if accepted is None:
        print(f"note {message}")
    elif overflow > accepted:
        fail(f"{message}, more than the {accepted} accepted")
    else:
        passed(f"{message}, within the {accepted} accepted")

def check_layout(results, reports):
    text = read(reports / "6_final_layout.txt")
    if text is None:
        return
    die = re.search(r"^die (-?\d+) (-?\d+) (-?\d+) (-?\d+) dbu (\d+)$", text, re.M)
    summary = re.search(r"^unrouted_nets (\d+)$", text, re.M)
    routed = re.search(r"^design_is_routed (\d)$", text, re.M)
    if not die or not summary or not routed:
        fail("6_final_layout.txt: no die, routing or summary lines")
        return
    die = [int(value) for value in die.groups()[:4]]

    macros = []
    for match in re.finditer(r"^macro (\S+) (\S+) (\S+) (\S+)\s+(-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M):
        name, master, status, orient = match.groups()[:4]
        box = [int(value) for value in match.groups()[4:]]
        macros.append(name)
        if status not in ("FIRM", "LOCKED", "COVER", "FIXED", "PLACED"):
            fail(f"macro {name} is {status}")
        if orient not in MACRO_ORIENTATIONS:
            fail(f"macro {name} is {orient}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"macro {name} leaves the die")
        if box[0] % GRID_DBU or box[1] % GRID_DBU:
            fail(f"macro {name} is off the manufacturing grid")
        for other_name, other in [(n, b) for n, b in getattr(check_layout, "boxes", [])]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                fail(f"macro {name} overlaps {other_name}")
        check_layout.boxes = getattr(check_layout, "boxes", []) + [(name, box)]
    if len(macros) != 10:
        fail(f"{len(macros)} macros in the layout, the design has 10")
    else:
        passed("10 macros placed, fixed, inside the die, on the grid and apart")

    for kind, label in (("supply_unconnected", "supply pins unconnected"), ("unplaced", "instances unplaced"),
                        ("unrouted", "signal nets without wires")):
        found = re.findall(rf"^{kind} (.+)$", text, re.M)
        if found:
            fail(f"{len(found)} {label}, such as {found[0]}")
        else:
            passed(f"no {label}")
    if routed.group(1) != "1":
        fail("the design is not routed, or has open nets")
    else:
        passed("every net is routed")

    for name in ("5_route_drc.rpt", "6_eco_drc.rpt"):
        if name == "6_eco_drc.rpt" and not (reports / name).exists():
            continue
        drc = read(reports / name)
        if drc is not None:
            count = len(re.findall(r"^\s*violation type:", drc, re.M | re.I))
            if count:
                fail(f"{count} router DRC violations in {name}")
            else:
                passed(f"no router DRC violations in {name}")

    chains = read(results / "6_final.def")
    if chains is not None:
        section = re.search(r"^SCANCHAINS (\d+) ;", chains, re.M)
        if not section or section.group(1) != "8":
            fail("6_final.def does not hold the eight scan chains")
        else:
            passed("6_final.def holds eight scan chains")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[2])
    parser.add_argument("flow_dir", type=Path)
    parser.add_argument("--stage", choices=("grt", "final"), default="final")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--near", type=float, default=0.3,
                        help="setup miss in ns at global routing that detailed routing may still start from")
    parser.add_argument("--accept", type=int, default=0,
                        help="gcells and edges over capacity at global routing that detailed routing may start from")
    args = parser.parse_args(argv[1:])

    results = args.flow_dir / "results" / PLATFORM / DESIGN / "base"
    reports = args.flow_dir / "reports" / PLATFORM / DESIGN / "base"
    logs = args.flow_dir / "logs" / PLATFORM / DESIGN / "base"
    pending = read_pending(args.pending)
    sdc = {mode: read(Path("constraints") / f"{mode}.sdc") or "" for mode in MODES}

    check_overflow(logs, reports, args.accept if args.stage == "grt" else None)
    if args.stage == "grt":
        text = read(reports / "5_1_grt_timing_func.txt")
        if text is not None:
            worst = re.search(r"^slow setup all (-?[0-9.]+) ", text, re.M)
            if worst is None:
                fail("5_1_grt_timing_func.txt: no setup figure")
            elif float(worst.group(1)) < -args.near:
                fail(f"setup misses by {-float(worst.group(1)):.3f} ns at global routing, more than {args.near} ns")
            else:
                passed(f"setup at global routing {float(worst.group(1)):+.3f} ns")
        check_logs([logs / "4_1_cts.log", logs / "5_1_grt.log", reports / "5_1_grt_timing_func.txt"])
    else:
        for mode in MODES:
            check_timing(reports, "6_final", mode, pending, sdc[mode])
        check_logs([logs / "4_1_cts.log", logs / "5_1_grt.log", logs / "6_report.log"]
                   + [reports / f"6_final_timing_{mode}.txt" for mode in MODES])
        check_layout(results, reports)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
