#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


def output_flop(connectivity, port):
    net = connectivity.source(port)
    while net in connectivity.driver:
        instance, pin = connectivity.driver[net]
        if "RESET_B" in instance.pins:
            return instance
        if not PASS_THROUGH.fullmatch(instance.cell):
            break
        net = connectivity.source(instance.pins["A"])
    sys.exit(f"no flop with a reset behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with the reset of one output's flop tied off")
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    parser.add_argument("--top", default="frangipani_drx")
    args = parser.parse_args()

    modules = netlist.parse(args.netlist)
    outputs = netlist.output_pins(netlist.CELL_MODELS + netlist.sram_models(modules))
    flop = output_flop(netlist.Connectivity(modules[args.top], outputs), args.port)

    text = Path(args.netlist).read_text()
    name = re.escape(flop.name)
    declaration = re.compile(rf"\b{flop.cell}\s+\\?{name}\s*\((.*?)\);", re.S)
    match = declaration.search(text)
    if not match:
        sys.exit(f"instance {flop.name} not found in the text")
    pins, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1))
    if count != 1:
        sys.exit(f"instance {flop.name} has no single RESET_B pin")
    Path(args.output).write_text(text[:match.start(1)] + pins + text[match.end(1):])
    print(f"{flop.cell} {flop.name} behind {args.port} has its reset tied high")


if __name__ == "__main__":
    main()
