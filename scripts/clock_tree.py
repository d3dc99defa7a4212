#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# a clock port that drives more pins than this has no tree behind it
TREE_ROOT_LOADS = 16

LINES = {
    "mode": re.compile(r"clock_tree mode (\w+) corner (\w+)"),
    "tree": re.compile(r"clock_tree tree (\S+) port_loads (\d+) pins (\d+) sinks (\d+) data_pins (\d+)"),
    "latency": re.compile(r"clock_tree latency (\S+) min (\S+) mean (\S+) max (\S+) skew (\S+)"),
    "slew": re.compile(r"clock_tree slew (\S+) limit (\S+) worst (\S+) over (\d+) at (\S*)"),
    "over": re.compile(r"clock_tree over (\S+) (\S+) (\S+)"),
    "area": re.compile(r"clock_tree area core (\S+) cells (\S+) macros (\S+) fill (\S+)"),
    "done": re.compile(r"clock_tree done"),
}


class ClockError(Exception):
    pass


def run(args, mode, corner, sdc):
    env = dict(os.environ)
    env.update({
        "LAYOUT_DB": str(args.db),
        "CLOCK_SDC": str(sdc),
        "CLOCK_MODE": mode,
        "CLOCK_CORNER": corner,
        "CLOCK_LIBS": getattr(args, f"{corner}_libs"),
        "CLOCK_RC": args.rc,
    })
    command = shlex.split(args.pnr) + [str(SCRIPT)]
    log = Path(args.work) / f"{mode}_{corner}.log"
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
    except FileNotFoundError:
        raise ClockError(f"layout tool not found: {command[0]}")
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise ClockError(f"{mode} at {corner} timed out after {args.timeout} s (log in {log})")
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        raise ClockError(f"{mode} at {corner} exited with {status} (log in {log})\n" + "\n".join(lines[-10:]))

    found = {"tree": {}, "latency": {}, "slew": {}, "over": [], "area": None, "done": False}
    for line in lines:
        if not line.startswith("clock_tree "):
            continue
        kind = line.split()[1]
        match = LINES[kind].fullmatch(line) if kind in LINES else None
        if not match:
            raise ClockError(f"unparsed line in {log}: {line}")
        if kind == "mode" and match.groups() != (mode, corner):
            raise ClockError(f"{log} is for {match.group(1)} at {match.group(2)}")
        elif kind in ("tree", "latency", "slew"):
            found[kind][match.group(1)] = match.groups()[1:]
        elif kind == "over":
            found["over"].append(match.groups())
        elif kind == "area":
            found["area"] = [float(value) for value in match.groups()]
        elif kind == "done":
            found["done"] = True
    if not found["done"] or not found["latency"] or found["area"] is None:
        raise ClockError(f"{mode} at {corner} stopped before its figures (log in {log})")
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures and clock-path slew from a layout after the tree")
    parser.add_argument("db", type=Path)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--func-sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--shift-sdc", type=Path, default=Path("constraints/shift.sdc"))
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--rc", required=True, help="wire resistance and capacitance script of the platform")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    results = {}
    try:
        if not re.match(r"[4-6]_", args.db.name):
            raise ClockError(f"{args.db} is not a database after the clock tree (4_cts or later)")
        sdcs = {"func": args.func_sdc, "shift": args.shift_sdc}
        for path in [args.db, args.rc, *sdcs.values()]:
            if not Path(path).is_file():
                raise ClockError(f"missing {path}")
        for mode in MODES:
            for corner in CORNERS:
                results[mode, corner] = run(args, mode, corner, sdcs[mode])
        for clock, (loads, pins, sinks, data_pins) in results["func", "slow"]["tree"].items():
            if int(loads) > TREE_ROOT_LOADS:
                raise ClockError(f"{clock} has no tree: its port drives {loads} pins")
    except (ClockError, OSError) as error:
        print(f"check-clocks: FAIL, cannot run: {error}")
        return 1

    print(f"{args.db}, func mode, arrival of the rising edge at register and macro clock pins (ns)")
    print(f"{'clock':<11} {'corner':<6} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for corner in CORNERS:
        found = results["func", corner]
        for clock, (low, mean, high, skew) in sorted(found["latency"].items()):
            sinks = found["tree"][clock][2]
            print(f"{clock:<11} {corner:<6} {sinks:>6} {float(low):7.3f} {float(mean):7.3f} "
                  f"{float(high):7.3f} {float(skew):7.3f}")

    print()
    print("slew at every pin of the clock trees (ns)")
    print(f"{'clock':<11} {'mode':<6} {'corner':<6} {'pins':>6} {'worst':>7} {'limit':>7} {'over':>5}  worst pin")
    over = []
    for (mode, corner), found in results.items():
        for clock, (limit, worst, count, pin) in sorted(found["slew"].items()):
            pins = found["tree"][clock][1]
            print(f"{clock:<11} {mode:<6} {corner:<6} {pins:>6} {float(worst):7.3f} {limit:>7} {count:>5}  {pin}")
            if int(count):
                over.append((clock, mode, corner, int(count)))
        for clock, pin, slew in found["over"]:
            print(f"  over the limit in {mode} at {corner}: {pin} {float(slew):.3f} ns")
    if all(found["slew"][clock][0] == "none" for found in results.values() for clock in found["slew"]):
        print("no set_max_transition -clock_path in either mode's constraints, so no slew limit is checked")

    core, cells, macros, fill = results["func", "slow"]["area"]
    print()
    print(f"core {core:,.0f} um2, cells {cells:,.0f} um2, macros {macros:,.0f} um2, fill {fill:,.0f} um2")
    print(f"utilization {100 * (cells + macros) / core:.1f}% without fill, "
          f"{100 * (cells + macros + fill) / core:.1f}% with fill")

    if over:
        print("check-clocks: FAIL, clock-path slew over the limit: " +
              ", ".join(f"{clock} {mode} {corner} ({count} pins)" for clock, mode, corner, count in over))
        return 1
    print("check-clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
