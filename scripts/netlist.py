import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
SRAM_DIR = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = [
    SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        high, low = self.width.get(port, (None, None))
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# flat structural verilog as write_verilog writes it
def parse(path):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: unexpected end of file")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{path}: expected {value or kind}, found {token[1]!r}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def range_or_none():
        if peek() != "[":
            return None
        take("mark", "[")
        high = int(take("number"))
        take("mark", ":")
        low = int(take("number"))
        take("mark", "]")
        return high, low

    def net():
        if peek() == "{":
            take("mark", "{")
            parts = []
            while peek() != "}":
                parts.append(net())
                if peek() == ",":
                    take("mark", ",")
            take("mark", "}")
            return parts
        if stream[position][0] == "number":
            return take("number")
        name = take("name")
        if peek() == "[":
            take("mark", "[")
            index = take("number")
            if peek() == ":":
                raise NetlistError(f"{path}: part select of {name} is not handled")
            take("mark", "]")
            name = f"{name}[{index}]"
        return name

    while position < len(stream):
        take("name", "module")
        module = Module(take("name"))
        if peek() == "(":
            take("mark", "(")
            while peek() != ")":
                module.ports.append(take("name"))
                if peek() == ",":
                    take("mark", ",")
            take("mark", ")")
        take("mark", ";")

        while peek() != "endmodule":
            word = take("name")
            if word in ("input", "output", "inout", "wire"):
                bits = range_or_none()
                while True:
                    name = take("name")
                    if word != "wire":
                        module.direction[name] = word
                        if bits:
                            module.width[name] = bits
                    if peek() != ",":
                        break
                    take("mark", ",")
                take("mark", ";")
            elif word == "assign":
                left = net()
                take("mark", "=")
                right = net()
                take("mark", ";")
                module.assigns.append((left, right))
            else:
                instance = Instance(word, take("name"))
                take("mark", "(")
                while peek() != ")":
                    take("mark", ".")
                    pin = take("name")
                    take("mark", "(")
                    instance.pins[pin] = net() if peek() != ")" else None
                    take("mark", ")")
                    if peek() == ",":
                        take("mark", ",")
                take("mark", ")")
                take("mark", ";")
                module.instances[instance.name] = instance
        take("name", "endmodule")
        modules[module.name] = module
    return modules


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+reg|\s+wire)?\s*(?:\[[^\]]*\])?\s*([^;]*);", body.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[body.group(1)] = names
    return outputs


def sram_models(modules):
    cells = {instance.cell for module in modules.values() for instance in module.instances.values()}
    macros = sorted(SRAM_DIR / f"{cell}.v" for cell in cells if cell.startswith("RM_IHPSG13_"))
    if not macros:
        return []
    return macros + SRAM_CORES


class Connectivity:
    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.alias = {}
        unknown = sorted({instance.cell for instance in module.instances.values() if instance.cell not in outputs})
        if unknown:
            raise NetlistError(f"no simulation model for {', '.join(unknown)}")
        for instance in module.instances.values():
            for pin, net in instance.pins.items():
                if pin in outputs[instance.cell] and isinstance(net, str):
                    self.driver[net] = (instance, pin)
        for left, right in module.assigns:
            if isinstance(left, list) or isinstance(right, list):
                raise NetlistError(f"assign of a concatenation in {module.name} is not handled")
            self.alias[left] = right

    def source(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def input_port(self, net):
        port = net.split("[")[0]
        return self.module.direction.get(port) == "input"
