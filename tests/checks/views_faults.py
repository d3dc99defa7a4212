#!/usr/bin/env python3
"""usage: views_faults.py slow-arc LIB PIN TIMING_TYPE DELTA_NS OUT
       views_faults.py shift-clock LIB CLOCK DELTA_NS OUT
       views_faults.py move-pin LEF PIN EDGE OUT
       views_faults.py list-miss RST CLOCK CORNER MEAN_NS OUT
       views_faults.py list-port-miss RST CORNER MODE CHECK PORT SLACK_NS OUT

Writes a faulty copy of a hand-off view for the negative integration check:
every table of PIN's arcs of TIMING_TYPE raised by DELTA_NS, both clock tree
path arcs and the mean insertion delay of CLOCK raised by DELTA_NS, PIN's shapes moved to EDGE of the die,
an open insertion delay miss of CLOCK at CORNER listed at MEAN_NS in a copy of the integration notes,
or an open budget miss of PORT listed at SLACK_NS there.
"""

import re
import sys
from pathlib import Path


def slow_arc(lib, pin, kind, delta, out):
    Path(out).write_text(raise_arcs(Path(lib).read_text(), lib, pin, kind, delta))


def shift_clock(lib, clock, delta, out):
    text = Path(lib).read_text()
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        text = raise_arcs(text, lib, clock, kind, delta)
    line = re.search(r"/\* mean register insertion delay: .* \*/", text)
    if not line:
        raise SystemExit(f"no mean insertion delay line in {lib}")
    shifted = re.sub(rf"({clock} )([0-9.]+)( ns)", lambda m: f"{m.group(1)}{float(m.group(2)) + delta:.3f}{m.group(3)}", line.group(0))
    Path(out).write_text(text.replace(line.group(0), shifted))


def raise_arcs(text, lib, pin, kind, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in {lib}")
    end = text.find('\n    pin("', start + 1)
    end = len(text) if end < 0 else end
    groups = text[start:end].split("timing() {")

    def raise_values(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(2))
        return match.group(1) + values

    changed = 0
    for index, group in enumerate(groups[1:], 1):
        if f"timing_type : {kind};" in group:
            groups[index] = re.sub(r"((?:cell_(?:rise|fall)|(?:rise|fall)_constraint)\(\w+\) \{\s*values\()([^;]*)",
                                   raise_values, group)
            changed += 1
    if not changed:
        raise SystemExit(f"{pin} has no {kind} arc")
    return text[:start] + "timing() {".join(groups) + text[end:]


def move_pin(lef, pin, edge, out):
    lines = Path(lef).read_text().splitlines()
    size = next(line for line in lines if line.strip().startswith("SIZE")).split()
    width, height = float(size[1]), float(size[3])
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            depth = x2 - x1
            if edge == "east":
                x1, x2 = width - depth, width
            elif edge == "west":
                x1, x2 = 0.0, depth
            else:
                raise SystemExit(f"edge {edge}: east or west")
            lines[index] = f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"
            moved += 1
    if not moved:
        raise SystemExit(f"no shapes of {pin} in {lef}")
    Path(out).write_text("\n".join(lines) + "\n")


MISS_HEADER = "   * - clock\n     - corner\n     - mean\n     - reason\n"


def list_miss(rst, clock, corner, mean, out):
    text = Path(rst).read_text()
    row = f"   * - ``{clock}``\n     - {corner}\n     - {mean:.3f} ns\n     - listed by the negative check\n"
    header = re.search(r"^\.\. list-table::[^\n]*\n(?:[ \t]+:[^\n]*\n)*\n" + re.escape(MISS_HEADER), text, re.M)
    if header:
        # the table ends at the first line that is neither blank nor indented
        end = re.compile(r"\n*(?=^\S|\Z)", re.M).search(text, header.end()).start() + 1
        text = text[:end] + row + text[end:]
    else:
        table = f".. list-table:: Open insertion delay misses\n   :header-rows: 1\n\n{MISS_HEADER}{row}"
        text = text.rstrip("\n") + "\n\n" + table
    Path(out).write_text(text)


PORT_MISS_HEADER = "   * - corner\n     - mode\n     - check\n     - port\n     - slack\n     - reason\n"


def list_port_miss(rst, corner, mode, check, port, slack, out):
    text = Path(rst).read_text()
    row = (f"   * - {corner}\n     - {mode}\n     - {check}\n     - ``{port}``\n     - {slack:.4f} ns\n"
           f"     - listed by the negative check\n")
    header = re.search(r"^\.\. list-table::[^\n]*\n(?:[ \t]+:[^\n]*\n)*\n" + re.escape(PORT_MISS_HEADER), text, re.M)
    if not header:
        raise SystemExit(f"no open port miss table in {rst}")
    end = re.compile(r"\n*(?=^\S|\Z)", re.M).search(text, header.end()).start() + 1
    Path(out).write_text(text[:end] + row + text[end:])


def main(argv):
    if len(argv) == 7 and argv[1] == "slow-arc":
        slow_arc(argv[2], argv[3], argv[4], float(argv[5]), argv[6])
    elif len(argv) == 6 and argv[1] == "shift-clock":
        shift_clock(argv[2], argv[3], float(argv[4]), argv[5])
    elif len(argv) == 6 and argv[1] == "move-pin":
        move_pin(argv[2], argv[3], argv[4], argv[5])
    elif len(argv) == 7 and argv[1] == "list-miss":
        list_miss(argv[2], argv[3], argv[4], float(argv[5]), argv[6])
    elif len(argv) == 9 and argv[1] == "list-port-miss":
        list_port_miss(argv[2], argv[3], argv[4], argv[5], argv[6], float(argv[7]), argv[8])
    else:
        print(__doc__.strip())
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
