#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim
import netlist

CORE_PERIOD = 7.8125
FABRIC_PERIOD = 15.625
CONTROL_OUTPUTS = [
    "soft_valid_o", "soft_last_o", "pt_valid_o", "pt_credit_o", "irq_o",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
]
DATA_OUTPUTS = ["axi_rdata"]

# both domains are out of reset by the fourth rising edge of their clock
# after the pins rise, and the fabric's edges are the later ones
RELEASE_EDGES = 4
SAMPLES = 64


def reset_minimums(spec):
    text = Path(spec).read_text()
    section = re.search(r"^Resets\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise netlist.NetlistError(f"{spec} has no section Resets")
    periods = {"core": CORE_PERIOD, "fabric": FABRIC_PERIOD}
    minimums = {}
    for row in re.finditer(r"\* - (?:``)?(\w+)(?:``)?\s*\n\s*- (\d+) (core|fabric) cycles", section.group(1)):
        minimums[row.group(1)] = int(row.group(2)) * periods[row.group(3)]
    if "rst_core_n" not in minimums or "rst_fabric_n" not in minimums:
        raise netlist.NetlistError(f"no minimum low time for both reset pins in {spec}, section Resets")
    both = minimums.get("both", 0.0)
    return {pin: max(minimums[pin], both) for pin in ("rst_core_n", "rst_fabric_n")}


def bench(module, low_times):
    checked = CONTROL_OUTPUTS + DATA_OUTPUTS
    driven = {
        "clk_core": "clk_core", "clk_fabric": "clk_fabric",
        "rst_core_n": "rst_core_n", "rst_fabric_n": "rst_fabric_n",
    }
    fields = " ".join(f"{name}=%b" for name in checked)
    values = ", ".join(checked)
    return f"""`timescale 1ns/1fs
module reset_tb;
    reg clk_core = 1'b1;
    reg clk_fabric = 1'b1;
    reg rst_core_n = 1'bx;
    reg rst_fabric_n = 1'bx;
{gatesim.output_wires(module)}

    always #({CORE_PERIOD / 2}) clk_core = ~clk_core;
    always #({FABRIC_PERIOD / 2}) clk_fabric = ~clk_fabric;

    {module.name} dut (
{gatesim.tie_inputs(module, driven)}
    );

    initial begin
        #0.5;
        $display("reset_check start {fields}", {values});
        #0.5;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        fork
            #({low_times["rst_core_n"]}) rst_core_n = 1'b1;
            #({low_times["rst_fabric_n"]}) rst_fabric_n = 1'b1;
        join
        $display("reset_check released %0.3f", $realtime);
        repeat ({RELEASE_EDGES}) @(posedge clk_fabric);
        $display("reset_check ended %0.3f", $realtime);
        repeat ({SAMPLES}) begin
            @(negedge clk_core);
            $display("reset_check sample %0.3f {fields}", $realtime, {values});
        end
        $display("reset_check done");
        $finish;
    end
endmodule
"""


def judge(lines, checked):
    sample = re.compile(r"reset_check (start|sample \S+) (.*)$")
    unknown = {}
    samples = 0
    done = False
    start = None
    for line in lines:
        if not line.startswith("reset_check "):
            continue
        if line == "reset_check done":
            done = True
            continue
        if re.fullmatch(r"reset_check (released|ended) \S+", line):
            print(line.replace("reset_check ", "reset ") + " ns")
            continue
        match = sample.fullmatch(line)
        if not match:
            raise gatesim.SimulationError(f"unparsed line from the bench: {line}")
        values = dict(field.split("=", 1) for field in match.group(2).split())
        if sorted(values) != sorted(checked):
            raise gatesim.SimulationError(f"unparsed line from the bench: {line}")
        if match.group(1) == "start":
            start = values
            continue
        samples += 1
        for name, value in values.items():
            if re.search(r"[^01]", value) and name not in unknown:
                unknown[name] = (match.group(1).split()[1], value)
    if not done or samples != SAMPLES:
        raise gatesim.SimulationError(f"the bench stopped after {samples} of {SAMPLES} samples")

    # a simulator that starts from zeros would pass any netlist
    if start is None or not any(re.search(r"[^01]", value) for value in start.values()):
        raise gatesim.SimulationError("the outputs were known before reset, so the run did not start from unknown values")
    return unknown


def main():
    parser = argparse.ArgumentParser(description="Outputs known after reset from an unknown start")
    parser.add_argument("netlist")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--top", default="frangipani_drx")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        low_times = reset_minimums(args.spec)
        module, models = gatesim.load(args.netlist, args.top)
        checked = CONTROL_OUTPUTS + DATA_OUTPUTS
        needed = ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n"] + checked
        missing = [port for port in needed if port not in module.direction]
        if missing:
            raise netlist.NetlistError(f"{args.top} has no port {', '.join(missing)}")
        for pin, low in low_times.items():
            print(f"reset {pin} held low {low:.3f} ns")
        lines = gatesim.run(args.sim, args.work, bench(module, low_times), args.netlist, models,
                            "reset_tb", args.timeout)
        unknown = judge(lines, checked)
    except (netlist.NetlistError, gatesim.SimulationError, OSError) as error:
        print(f"check-reset: FAIL, cannot run: {error}")
        return 1

    for name, (time, value) in sorted(unknown.items()):
        print(f"unknown {name} = {value} at {time} ns")
    if unknown:
        print(f"check-reset: FAIL, {len(unknown)} of {len(checked)} outputs unknown after reset")
        return 1
    print(f"check-reset: PASS, {len(checked)} outputs known in all {SAMPLES} core cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
