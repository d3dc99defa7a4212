#!/usr/bin/env python3
import argparse
import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim
import netlist

SHIFT_PERIOD = 40.0
PATTERN_BITS = 96
LATCH = re.compile(r"sg13g2_dl[hl]\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
TIE = re.compile(r"sg13g2_tie(hi|lo)\w*")


class ChainError(Exception):
    pass


@dataclass
class Chain:
    index: int
    flops: list
    lockups: int
    inverted: bool


def trace(connectivity, index):
    start = f"scan_in_i[{index}]"
    net = connectivity.source(f"scan_out_o[{index}]")
    flops = []
    lockups = 0
    inverted = False
    seen = set()
    where = f"chain {index}"
    while net != start:
        if net is None:
            raise ChainError(f"{where} is open at an unconnected scan input")
        if not isinstance(net, str) or re.fullmatch(r"\d*'[sS]?[bB][01xXzZ]+|\d+", net):
            raise ChainError(f"{where} is not stitched: it ends on the constant {net}")
        if connectivity.input_port(net):
            raise ChainError(f"{where} reaches the input {net} instead of {start}")
        if net not in connectivity.driver:
            raise ChainError(f"{where}: net {net} has no driver")
        instance, pin = connectivity.driver[net]
        if instance.name in seen:
            raise ChainError(f"{where} loops at {instance.name}")
        seen.add(instance.name)

        if TIE.fullmatch(instance.cell):
            raise ChainError(f"{where} is not stitched: {instance.cell} {instance.name} drives it")
        elif "SCD" in instance.pins and "SCE" in instance.pins and pin in ("Q", "Q_N"):
            flops.append(instance.name)
            inverted ^= pin == "Q_N"
            net = instance.pins["SCD"]
        elif LATCH.fullmatch(instance.cell) and pin in ("Q", "Q_N"):
            lockups += 1
            inverted ^= pin == "Q_N"
            net = instance.pins["D"]
        elif BUFFER.fullmatch(instance.cell) or INVERTER.fullmatch(instance.cell):
            inverted ^= bool(INVERTER.fullmatch(instance.cell))
            net = instance.pins["A"]
        else:
            raise ChainError(f"{where} passes through {instance.cell} {instance.name} (pin {pin}), "
                             "which is no scan flop, lockup latch or buffer")
        net = connectivity.source(net)
    if not flops:
        raise ChainError(f"{where} has no scan flop")
    flops.reverse()
    return Chain(index, flops, lockups, inverted)


def patterns(chains):
    cycles = max(len(chain.flops) for chain in chains) + PATTERN_BITS
    streams = {}
    for chain in chains:
        draw = random.Random(1000 + chain.index)
        streams[chain.index] = [draw.randint(0, 1) for _ in range(cycles)]
    return cycles, streams


def bench(module, chains, cycles, streams):
    count = len(chains)
    driven = {
        "clk_core": "clk", "clk_fabric": "clk",
        "rst_core_n": "1'b1", "rst_fabric_n": "1'b1",
        "scan_en_i": "1'b1", "test_mode_i": "1'b1",
        "scan_in_i": "scan_in",
    }
    stream_lines = []
    for index in range(count):
        bits = "".join(str(bit) for bit in reversed(streams[index]))
        stream_lines.append(f"    localparam [{cycles - 1}:0] STREAM_{index} = {cycles}'b{bits};")
    shift_bits = ", ".join(f"STREAM_{index}[shift]" for index in reversed(range(count)))
    return f"""`timescale 1ns/1fs
module scan_tb;
    reg clk = 1'b0;
    reg [{count - 1}:0] scan_in = '0;
    integer shift;
{gatesim.output_wires(module)}
{chr(10).join(stream_lines)}

    always #({SHIFT_PERIOD / 2}) clk = ~clk;

    {module.name} dut (
{gatesim.tie_inputs(module, driven)}
    );

    initial begin
        #({SHIFT_PERIOD / 8});
        $display("scan_shift 0 %b", scan_out_o);
        for (shift = 0; shift < {cycles}; shift = shift + 1) begin
            scan_in = {{{shift_bits}}};
            @(posedge clk);
            #({SHIFT_PERIOD / 4});
            $display("scan_shift %0d %b", shift + 1, scan_out_o);
            @(negedge clk);
        end
        $display("scan_shift done");
        $finish;
    end
endmodule
"""


# output of each chain after every shift, as 0, 1 and x
def observed(lines, count, cycles):
    shifts = {}
    done = False
    for line in lines:
        if not line.startswith("scan_shift "):
            continue
        if line == "scan_shift done":
            done = True
            continue
        match = re.fullmatch(rf"scan_shift (\d+) ([01xXzZ]{{{count}}})", line)
        if not match:
            raise gatesim.SimulationError(f"unparsed line from the bench: {line}")
        shifts[int(match.group(1))] = match.group(2).lower().replace("z", "x")
    if not done or sorted(shifts) != list(range(cycles + 1)):
        raise gatesim.SimulationError(f"the bench stopped after {len(shifts)} of {cycles + 1} samples")
    return {index: "".join(shifts[shift][count - 1 - index] for shift in range(cycles + 1))
            for index in range(count)}


# every flop starts unknown, so the first known bit comes out after exactly
# one chain length
def judge(chain, seen, stream):
    length = len(chain.flops)
    known = [shift for shift, value in enumerate(seen) if value in "01"]
    if not known:
        return f"chain {chain.index}: scan_out_o[{chain.index}] never known in {len(seen) - 1} shifts"
    if known[0] != length:
        return f"chain {chain.index}: first known output after {known[0]} shifts, expected {length}"
    expected = "".join(str(bit ^ chain.inverted) for bit in stream[:PATTERN_BITS])
    got = seen[length:length + PATTERN_BITS]
    if got != expected:
        first = next(offset for offset, (a, b) in enumerate(zip(got, expected)) if a != b)
        return (f"chain {chain.index}: bit {first} of the pattern came out as {got[first]}, "
                f"expected {expected[first]} (got {got[:24]}..., expected {expected[:24]}...)")
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="frangipani_drx")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        module, models = gatesim.load(args.netlist, args.top)
        needed = ["clk_core", "clk_fabric", "scan_en_i", "test_mode_i", "scan_in_i", "scan_out_o"]
        missing = [port for port in needed if port not in module.direction]
        if missing:
            raise netlist.NetlistError(f"{args.top} has no port {', '.join(missing)}")
        width = len(module.port_bits("scan_out_o"))
        if width != args.chains or len(module.port_bits("scan_in_i")) != args.chains:
            raise netlist.NetlistError(f"{args.top} has {width} scan outputs, expected {args.chains}")

        outputs = netlist.output_pins(models)
        connectivity = netlist.Connectivity(module, outputs)
        chains = [trace(connectivity, index) for index in range(args.chains)]
        chained = {name for chain in chains for name in chain.flops}
        unchained = sorted(name for name, instance in module.instances.items()
                           if "SCD" in instance.pins and name not in chained)
        for chain in chains:
            print(f"chain {chain.index}: length {len(chain.flops)}, lockup latches {chain.lockups}, "
                  f"{'inverted' if chain.inverted else 'not inverted'}, "
                  f"{chain.flops[0]} to {chain.flops[-1]}")
        print(f"{len(chained)} of {len(chained) + len(unchained)} scan flops on the chains")
        if unchained:
            print("not on a chain: " + ", ".join(unchained[:10]) + (", ..." if len(unchained) > 10 else ""))

        cycles, streams = patterns(chains)
        lines = gatesim.run(args.sim, args.work, bench(module, chains, cycles, streams), args.netlist,
                            models, "scan_tb", args.timeout)
        seen = observed(lines, args.chains, cycles)
    except ChainError as error:
        print(f"check-scan: FAIL, {error}")
        return 1
    except (netlist.NetlistError, gatesim.SimulationError, OSError) as error:
        print(f"check-scan: FAIL, cannot run: {error}")
        return 1

    failures = [message for chain in chains if (message := judge(chain, seen[chain.index], streams[chain.index]))]
    for message in failures:
        print(message)
    if failures:
        print(f"check-scan: FAIL, {len(failures)} of {len(chains)} chains do not shift")
        return 1
    print(f"check-scan: PASS, {len(chains)} chains shift {PATTERN_BITS} bits each in {cycles} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
