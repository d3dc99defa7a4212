import os
import shlex
import signal
import subprocess
from pathlib import Path

import netlist


class SimulationError(Exception):
    pass


def load(path, top):
    modules = netlist.parse(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    models = netlist.CELL_MODELS + netlist.sram_models(modules)
    missing = [str(model) for model in models if not model.exists()]
    if missing:
        raise netlist.NetlistError(f"kit model missing: {', '.join(missing)}")
    return modules[top], models


# inputs that the bench does not drive are held low
def tie_inputs(module, driven):
    lines = []
    for port in module.ports:
        if port in driven:
            lines.append(f"        .{port}({driven[port]})")
        elif module.direction[port] == "input":
            lines.append(f"        .{port}('0)")
        else:
            lines.append(f"        .{port}({port})")
    return ",\n".join(lines)


def output_wires(module):
    lines = []
    for port in module.ports:
        if module.direction[port] != "output":
            continue
        if port in module.width:
            high, low = module.width[port]
            lines.append(f"    wire [{high}:{low}] {port};")
        else:
            lines.append(f"    wire {port};")
    return "\n".join(lines)


def run(sim, work, bench, netlist_path, models, top, timeout):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bench.sv").write_text(bench)
    files = ["+define+FUNCTIONAL", str(work / "bench.sv"), str(Path(netlist_path).resolve())]
    files += [str(model) for model in models]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = shlex.split(sim) + ["-f", str(work / "files.f"), "--top", top]
    if not command or not command[0]:
        raise SimulationError("no simulator command given")
    log = work / "sim.log"
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        raise SimulationError(f"simulator not found: {command[0]}")
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise SimulationError(f"simulation timed out after {timeout} s (log in {log})")
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        tail = "\n".join(lines[-15:])
        raise SimulationError(f"simulator exited with {status} (log in {log})\n{tail}")
    return lines
