#!/usr/bin/env python3
"""usage: eco_netlist.py RELEASE11.v OUT.v

Release 1.1's synthesized netlist with the metal-only fix of release 1.2 as
gates: the data input of each register of the fix goes through a 2-input
multiplexer that passes it while search is high and gives 0 otherwise, as
flow/metal_eco.tcl wires it from spare cells. Sign-off compares the layout with
this netlist register by register.
"""

import re
import sys

# the registers of flow/metal_eco.tcl
REGISTERS = re.compile(
    r"^u_sync\.(search_(early|mid|late)|slot_valid\[[0-3]\]|miss|found_wait|fill_wait|found|above_centre"
    r"|u_scale\.busy)\$_DFF")
SOURCE = re.compile(r"^u_seq\.search\$_DFF")
EXPECTED = 13

INSTANCE = re.compile(r"^  (sg13g2_\w+) (\\\S+|\w+)\s+\(\n((?:    \..*\n)+)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\((.*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main(source_path, out_path):
    text = open(source_path).read()

    search = None
    edits = []
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        pins = dict(PIN.search(line).groups() for line in match.group(3).splitlines())
        if SOURCE.match(name):
            search = pins["Q"]
        elif REGISTERS.match(name):
            edits.append((match, name, pins["D"]))
    if search is None:
        sys.exit("eco_netlist: FAIL, no search register in the sequencer")
    if len(edits) != EXPECTED:
        sys.exit(f"eco_netlist: FAIL, {len(edits)} registers of the fix found, {EXPECTED} expected")

    wires = []
    parts = []
    last = 0
    for index, (match, name, data) in enumerate(edits):
        gated = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name)
        wires.append(f"  wire {gated};\n")
        block = match.group(0).replace(f".D({data})", f".D({gated})")
        mux = (f"  sg13g2_mux2_1 eco_mux_{index} (\n    .A0(1'b0),\n    .A1({data}),\n"
               f"    .S({search}),\n    .X({gated})\n  );\n")
        parts.append(text[last:match.start()])
        parts.append(block + mux)
        last = match.end()
    parts.append(text[last:])
    patched = "".join(parts)

    # declarations ahead of the first cell
    first = INSTANCE.search(patched).start()
    patched = patched[:first] + "".join(wires) + patched[first:]
    open(out_path, "w").write(patched)
    print(f"eco_netlist: {len(edits)} registers gated by {search}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
