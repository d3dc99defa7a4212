#!/usr/bin/env python3
"""usage: check_integration.py check --lef LEF --lib CORNER=LIB... --sdc MODE=SDC... --spec RST --floorplan RST --targets RST [--gds GDS]
       check_integration.py compare --lib CORNER=LIB... --flat CORNER=REPORT...

Judges the hand-off views against the port budgets, the pin map and the
SoC's clock-tree targets, as the SoC would read them, or sets the Liberty arcs
beside the flat layout's timing.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text(), path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][1] if index < len(tokens) else "end"
            found = tokens[index][0] if index < len(tokens) else "end of file"
            raise ParseError(f"{path}:{where}: expected {value!r}, found {found!r}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                values.append(unquote(tokens[index][0]))
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                raise ParseError(f"{path}: group {group.kind} is not closed")
            name, line = tokens[index]
            if name == "}":
                index += 1
                return
            index += 1
            if index >= len(tokens):
                raise ParseError(f"{path}:{line}: {name} ends the file")
            if tokens[index][0] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        raise ParseError(f"{path}:{tokens[index][1]}: attribute {name} has no ';'")
                    value.append(unquote(tokens[index][0]))
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif tokens[index][0] == "(":
                values = arguments()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, values)
                    group.groups.append(child)
                    body(child)
                else:
                    expect(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f"{path}:{line}: cannot read statement {name!r}")

    if not tokens or tokens[0][0] != "library":
        raise ParseError(f"{path}: no library group")
    index = 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    if index != len(tokens):
        raise ParseError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            key = f"index_{axis}"
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            source = group.complex.get(key) or (template.complex.get(key) if template else None)
            if not source:
                raise ParseError(f"{path}: table {group.kind} has no {key}")
            self.variables.append(variable)
            self.indices.append(numbers(",".join(source[0])))
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"{path}: table {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if len(self.variables) == 2 and (len(self.values) != len(self.indices[0])
                                         or any(len(row) != len(self.indices[1]) for row in self.values)):
            raise ParseError(f"{path}: table {group.kind} does not match its indices")

    def at(self, inputs):
        for variable in self.variables:
            if variable not in inputs:
                raise ParseError(f"table over {variable}, which the check does not know")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, inputs[self.variables[0]])
        column = [interpolate(self.indices[1], row, inputs[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, inputs[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and x > index[position + 1]:
        position += 1
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group, templates, path):
        self.related = group.attributes.get("related_pin", "")
        self.kind = group.attributes.get("timing_type", "combinational")
        self.early = "sdf_cond" in group.attributes
        self.tables = {child.kind: Table(child, templates, path) for child in group.groups}

    def worst(self, names, inputs, pick):
        found = [self.tables[name].at(inputs) for name in names if name in self.tables]
        if not found:
            raise ParseError(f"arc {self.kind} to {self.related} has none of {', '.join(names)}")
        return pick(found)


class View:
    def __init__(self, path, corner):
        self.path = path
        self.corner = corner
        self.text = Path(path).read_text()
        library = read_liberty(path)
        self.voltage = float(library.attributes.get("nom_voltage", "nan"))
        self.temperature = float(library.attributes.get("nom_temperature", "nan"))
        if library.attributes.get("time_unit") != "1ns":
            raise ParseError(f"{path}: time unit is not 1ns")
        if library.complex.get("capacitive_load_unit", [[None, None]])[0][1].lower() != "pf":
            raise ParseError(f"{path}: capacitance unit is not pF")
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ParseError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0].args[0]
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            if "[" not in pin.args[0] and pin in [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
                raise ParseError(f"{path}: bus pin {pin.args[0]} has no bit index")
            self.pins[pin.args[0]] = {
                "direction": pin.attributes.get("direction"),
                "clock": pin.attributes.get("clock") == "true",
                "capacitance": float(pin.attributes["capacitance"]) if "capacitance" in pin.attributes else None,
                "max_capacitance": float(pin.attributes["max_capacitance"]) if "max_capacitance" in pin.attributes else None,
                "arcs": [Arc(timing, templates, path) for timing in pin.find("timing")],
            }

    def arcs(self, pin, kind, related=None):
        return [arc for arc in self.pins[pin]["arcs"] if arc.kind == kind and related in (None, arc.related)]

    def mean_insertion(self, clock):
        found = re.search(r"/\* mean register insertion delay: ([^*]*) \*/", self.text)
        if not found:
            raise ParseError(f"{self.path}: no mean register insertion delay line")
        means = dict(re.findall(r"(\w+) ([0-9.]+) ns", found.group(1)))
        if clock not in means:
            raise ParseError(f"{self.path}: no mean insertion delay of {clock}")
        return float(means[clock])

    def insertion(self, clock, slew):
        inputs = {"input_net_transition": slew}
        late = self.arcs(clock, "max_clock_tree_path")
        early = self.arcs(clock, "min_clock_tree_path")
        if not late or not early:
            raise ParseError(f"{self.path}: {clock} has no clock tree path")
        return (min(arc.worst(["cell_rise"], inputs, min) for arc in early),
                max(arc.worst(["cell_rise"], inputs, max) for arc in late))


# lef

def read_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    port_layer = None
    in_obs = False
    units_block = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if units_block:
            units_block = keyword != "END"
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        if keyword == "UNITS":
            units_block = True
        elif keyword == "MACRO":
            if macro is not None:
                raise ParseError(f"{path}:{number}: a second MACRO")
            macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": {}}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") and pin:
            if keyword != "ANTENNAMODEL":
                pin["antenna"].setdefault(keyword, []).append(float(words[1]))
        elif keyword == "PORT":
            port_layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            port_layer = words[1]
            if in_obs:
                obstructions.add(port_layer)
        elif keyword == "RECT":
            if port_layer is None:
                raise ParseError(f"{path}:{number}: RECT before LAYER")
            if not in_obs:
                pin["shapes"].append((port_layer, *map(float, words[1:5])))
        elif keyword == "END":
            if len(words) == 1:
                in_obs = False
            elif pin and words[1] == pin["name"]:
                pin = None
            elif macro and words[1] == macro["name"]:
                macro["closed"] = True
            elif words[1] != "LIBRARY":
                raise ParseError(f"{path}:{number}: END {words[1]} closes nothing open")
        else:
            raise ParseError(f"{path}:{number}: cannot read {line!r}")
    if macro is None or macro["size"] is None or not macro.get("closed"):
        raise ParseError(f"{path}: no complete MACRO with a SIZE")
    return macro, pins, obstructions


# sdc

def tcl_words(text, path, number):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        opening = text[position]
        if opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            for end in range(position, len(text)):
                if text[end] == opening:
                    depth += 1
                elif text[end] == closing:
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise ParseError(f"{path}:{number}: unbalanced {opening}")
            words.append(text[position:end + 1])
            position = end + 1
        else:
            match = re.match(r"\S+", text[position:])
            words.append(match.group(0))
            position += match.end()
    return words


def object_names(word, path, number):
    if not word.startswith("["):
        raise ParseError(f"{path}:{number}: expected an object list, found {word!r}")
    inner = tcl_words(word[1:-1], path, number)
    command, rest = inner[0], inner[1:]
    if command == "all_inputs":
        return ("all_inputs", tuple(rest))
    if command == "all_outputs":
        return ("all_outputs", ())
    if command in ("get_ports", "get_clocks") and len(rest) == 1:
        names = rest[0][1:-1].split() if rest[0].startswith("{") else [rest[0]]
        return (command, tuple(names))
    raise ParseError(f"{path}:{number}: cannot read {word!r}")


def options(words, flags, valued, path, number):
    found = {}
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in valued:
            if index + 1 >= len(words):
                raise ParseError(f"{path}:{number}: {word} has no value")
            found[word] = words[index + 1]
            index += 1
        elif word.startswith("-") and not re.match(r"-?[0-9.]+$", word):
            raise ParseError(f"{path}:{number}: unknown option {word}")
        else:
            positional.append(word)
        index += 1
    return found, positional


def read_sdc(path):
    sdc = {"clocks": {}, "uncertainty": {}, "input": [], "output": [], "case": {}, "false_from": [],
           "false_to": [], "false_hold_from": [], "max_delay": [], "load": None, "derate": {}}
    text = Path(path).read_text().replace("\\\n", " ")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line, path, number)
        command, rest = words[0], words[1:]
        if command == "create_clock":
            found, positional = options(rest, (), ("-name", "-period", "-waveform"), path, number)
            waveform = numbers(found.get("-waveform", "{0}").strip("{}"))
            sdc["clocks"][found["-name"]] = {"period": float(found["-period"]), "waveform": waveform,
                                            "port": object_names(positional[0], path, number)[1]}
        elif command == "set_clock_uncertainty":
            found, positional = options(rest, ("-setup", "-hold"), ("-from", "-to"), path, number)
            value = float(positional[0])
            for check in [name for name in ("-setup", "-hold") if name in found] or ["-setup", "-hold"]:
                if "-from" in found:
                    pairs = [(source, sink) for source in object_names(found["-from"], path, number)[1]
                             for sink in object_names(found["-to"], path, number)[1]]
                else:
                    pairs = [(clock, clock) for clock in object_names(positional[1], path, number)[1]]
                for pair in pairs:
                    sdc["uncertainty"][(check[1:], *pair)] = value
        elif command in ("set_input_delay", "set_output_delay"):
            found, positional = options(rest, ("-max", "-min", "-add_delay"), ("-clock",), path, number)
            value = float(positional[0])
            sides = [side for side in ("-max", "-min") if side in found] or ["-max", "-min"]
            ports = object_names(positional[1], path, number)[1]
            for side in sides:
                sdc["input" if command == "set_input_delay" else "output"].append(
                    (ports, found["-clock"], side[1:], value))
        elif command == "set_case_analysis":
            for port in object_names(rest[1], path, number)[1]:
                sdc["case"][port] = rest[0]
        elif command == "set_false_path":
            found, positional = options(rest, ("-setup", "-hold"), ("-from", "-to"), path, number)
            if positional:
                raise ParseError(f"{path}:{number}: cannot read {line!r}")
            if "-hold" in found and "-from" in found:
                sdc["false_hold_from"] += object_names(found["-from"], path, number)[1]
            elif "-setup" in found or "-hold" in found:
                raise ParseError(f"{path}:{number}: a one-sided false path this check does not read")
            elif "-from" in found:
                sdc["false_from"] += object_names(found["-from"], path, number)[1]
            elif "-to" in found:
                sdc["false_to"] += object_names(found["-to"], path, number)[1]
        elif command == "set_max_delay":
            found, positional = options(rest, ("-ignore_clock_latency",), ("-from",), path, number)
            sdc["max_delay"].append((object_names(found["-from"], path, number)[1], float(positional[0])))
        elif command == "set_load":
            sdc["load"] = float(rest[0])
        elif command == "set_timing_derate":
            found, positional = options(rest, ("-early", "-late"), (), path, number)
            if len(found) != 1 or len(positional) != 1:
                raise ParseError(f"{path}:{number}: give -early or -late and one factor")
            sdc["derate"][next(iter(found))[1:]] = float(positional[0])
        elif command == "set_driving_cell":
            continue
        else:
            raise ParseError(f"{path}:{number}: command {command} is not read by this check")
    if set(sdc["derate"]) != {"early", "late"}:
        raise ParseError(f"{path}: no early and late derate")
    if len(sdc["clocks"]) != 2:
        raise ParseError(f"{path}: {len(sdc['clocks'])} clocks, expected clk_core and clk_fabric")
    return sdc


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def port_budget(sdc, port, direction, side):
    found = [(clock, value) for ports, clock, which, value in sdc[direction] if which == side and matches(port, ports)]
    return found[-1] if found else None


# specification

def captioned_tables(text, path):
    tables = []
    for block in re.finditer(r"\.\. list-table::(.*?)\n((?:[ \t]+:[^\n]*\n)*)\n((?:(?:[ \t]+[^\n]*)?\n)+)", text):
        rows = []
        for line in block.group(3).splitlines():
            item = re.match(r"\s*(\* )?- ?(.*)$", line)
            if item and item.group(1):
                rows.append([item.group(2)])
            elif item and rows:
                rows[-1].append(item.group(2))
            elif line.strip() and rows:
                rows[-1][-1] += " " + line.strip()
        rows = [[" ".join(cell.split()) for cell in row] for row in rows]
        if rows:
            tables.append((block.group(1).strip(), rows))
    if not tables:
        raise ParseError(f"{path}: no list tables")
    return tables


def list_tables(text, path):
    return [rows for _, rows in captioned_tables(text, path)]


def read_spec(path):
    text = Path(path).read_text()
    ports = None
    for rows in list_tables(text, path):
        if rows[0][:6] == ["port", "width", "dir", "clock", "edge", "budget"]:
            ports = rows[1:]
    if ports is None:
        raise ParseError(f"{path}: no port table with port, width, dir, clock, edge and budget")
    spec = []
    for cells in ports:
        if len(cells) != 7:
            raise ParseError(f"{path}: port row {cells[0]!r} has {len(cells)} cells")
        names = re.findall(r"``([^`]+)``", cells[0])
        if not names:
            raise ParseError(f"{path}: port row {cells[0]!r} names no port")
        budget = re.match(r"([0-9.]+) ns( max delay)?$", cells[5]) if cells[5] else None
        if cells[5] and not budget:
            raise ParseError(f"{path}: cannot read budget {cells[5]!r} of {cells[0]}")
        spec.append({"names": names, "clock": cells[3], "edge": cells[4],
                     "budget": float(budget.group(1)) if budget else None,
                     "max_delay": bool(budget and budget.group(2))})
    shift = re.search(r"Every port has ([0-9.]+) ns in scan shift mode", text)
    shift_clock = re.search(r"scan shift\s+- 1\s+- 1\s+- ([0-9.]+) MHz on both clock pins", text)
    if not shift or not shift_clock:
        raise ParseError(f"{path}: no shift-mode budget or clock")
    return spec, float(shift.group(1)), 1000.0 / float(shift_clock.group(1))


CLOCK_TARGET_HEADER = ["clock", "mean, slow", "mean, fast", "registers in the slow model", "registers in the fast model"]


def read_clock_targets(path):
    text = Path(path).read_text()
    bound = re.search(r"within\s+([0-9]+)\s+ps\s+of\s+these\s+figures", text)
    if not bound:
        raise ParseError(f"{path}: no bound on the insertion delay, 'within N ps of these figures'")
    caption, rows = next(((caption, rows[1:]) for caption, rows in captioned_tables(text, path)
                          if rows[0] == CLOCK_TARGET_HEADER), (None, None))
    if rows is None:
        raise ParseError(f"{path}: no clock table with {', '.join(CLOCK_TARGET_HEADER)}")
    # the SoC tree is built to one release's layout, which the caption names
    release = re.search(r"release [0-9]+\.[0-9]+", caption)
    if not release:
        raise ParseError(f"{path}: the clock table's caption {caption!r} names no release")
    targets = {}
    for cells in rows:
        clock = re.fullmatch(r"``(\w+)``", cells[0])
        if not clock or len(cells) != len(CLOCK_TARGET_HEADER):
            raise ParseError(f"{path}: cannot read clock row {cells}")
        targets[clock.group(1)] = {}
        for corner, mean, span in (("slow", cells[1], cells[3]), ("fast", cells[2], cells[4])):
            mean = re.fullmatch(r"([0-9.]+) ns", mean)
            span = re.fullmatch(r"([0-9.]+) to ([0-9.]+) ns", span)
            if not mean or not span:
                raise ParseError(f"{path}: cannot read the {corner} figures of {clock.group(1)}")
            targets[clock.group(1)][corner] = (float(mean.group(1)), float(span.group(1)), float(span.group(2)))
    if set(targets) != {"clk_core", "clk_fabric"}:
        raise ParseError(f"{path}: clock targets for {', '.join(sorted(targets))}, expected clk_core and clk_fabric")
    return targets, float(bound.group(1)) / 1000, release.group(0)


MISS_HEADER = ["clock", "corner", "mean", "reason"]
PORT_MISS_HEADER = ["corner", "mode", "check", "port", "slack", "reason"]


# misses of the insertion targets that a release lists as open, each with the
# mean it was measured at; a missing table lists none
def read_listed_misses(path):
    text = Path(path).read_text()
    rows = next((rows[1:] for rows in list_tables(text, path) if rows[0] == MISS_HEADER), [])
    listed = {}
    for cells in rows:
        clock = re.fullmatch(r"``(\w+)``", cells[0]) if len(cells) == len(MISS_HEADER) else None
        mean = re.fullmatch(r"([0-9.]+) ns", cells[2]) if clock else None
        if not clock or cells[1] not in ("slow", "fast") or not mean or not cells[3].strip():
            raise ParseError(f"{path}: cannot read open miss row {cells}")
        listed[(clock.group(1), cells[1])] = float(mean.group(1))
    return listed


# port budget misses that a release lists as open, each with the slack it was
# measured at; a missing table lists none
def read_listed_port_misses(path):
    text = Path(path).read_text()
    rows = next((rows[1:] for rows in list_tables(text, path) if rows[0] == PORT_MISS_HEADER), [])
    listed = {}
    for cells in rows:
        port = re.fullmatch(r"``([\w\[\]]+)``", cells[3]) if len(cells) == len(PORT_MISS_HEADER) else None
        slack = re.fullmatch(r"(-[0-9.]+) ns", cells[4]) if port else None
        if (not port or cells[0] not in ("slow", "fast") or cells[1] not in ("func", "shift")
                or cells[2] not in ("setup", "hold") or not slack or not cells[5].strip()):
            raise ParseError(f"{path}: cannot read open port miss row {cells}")
        listed[(cells[0], cells[1], cells[2], port.group(1))] = float(slack.group(1))
    return listed


def spec_row(spec, port):
    base = re.sub(r"\[\d+\]$", "", port)
    for row in spec:
        if base in row["names"] or port in row["names"] or matches(port, [n for n in row["names"] if "*" in n]):
            return row
    return None


def read_floorplan(path):
    text = Path(path).read_text()
    for rows in list_tables(text, path):
        if rows[0][:2] == ["edge", "span"] and "layers" in rows[0]:
            column = rows[0].index("layers")
            count = rows[0].index("count")
            # an edge may hold several spans, each a row of its own
            edges = {}
            for row in rows[1:]:
                layers, total = edges.get(row[0], (set(), 0))
                edges[row[0]] = (layers | set(row[column].replace(",", " ").replace(" and ", " ").split()),
                                 total + int(row[count]))
            return edges
    raise ParseError(f"{path}: no pin table with edge, span and layers")


# gds

TOPMETAL2_GDS_LAYER = 134


def check_gds(path, report):
    data = Path(path).read_bytes()
    position = 0
    structures, references, layers = [], set(), set()
    while position + 4 <= len(data):
        length, kind = int.from_bytes(data[position:position + 2], "big"), data[position + 2]
        if length < 4 or position + length > len(data):
            raise ParseError(f"{path}: broken record at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x06:
            structures.append(body.rstrip(b"\0").decode())
        elif kind in (0x12,):
            references.add(body.rstrip(b"\0").decode())
        elif kind == 0x0D:
            layers.add(int.from_bytes(body[:2], "big", signed=True))
        elif kind == 0x04:
            break
        position += length
    else:
        raise ParseError(f"{path}: no end of library")
    tops = [name for name in structures if name not in references]
    print(f"gds {path}: {len(structures)} cells, top {', '.join(tops)}")
    if tops != ["frangipani_drx"]:
        report.fail(f"GDS top cells {tops}, expected frangipani_drx alone")
    if TOPMETAL2_GDS_LAYER in layers:
        report.fail("the GDS has shapes on TopMetal2, which belongs to the SoC grid")


# checks

CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def side_of(shapes, width, height):
    sides = set()
    for layer, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            sides.add("west")
        if x2 >= width:
            sides.add("east")
        if y1 <= 0:
            sides.add("south")
        if y2 >= height:
            sides.add("north")
    return sides


def check_lef(path, spec, floorplan, report):
    macro, pins, obstructions = read_lef(path)
    width, height = macro["size"]
    print(f"lef {path}: {macro['name']} {width} x {height} um, origin {macro['origin']}, "
          f"{len(pins)} pins, obstructions on {', '.join(sorted(obstructions, key=LAYERS.index))}")
    if macro["name"] != "frangipani_drx":
        report.fail(f"LEF macro is {macro['name']}")
    if macro["origin"] != (0.0, 0.0):
        report.fail(f"LEF origin {macro['origin']}, the die starts at 0 0")
    if "TopMetal2" in obstructions or any(shape[0] == "TopMetal2" for pin in pins.values() for shape in pin["shapes"]):
        report.fail("the LEF has shapes on TopMetal2, which belongs to the SoC grid")
    if not obstructions <= set(LAYERS):
        report.fail(f"LEF obstructions on {sorted(obstructions - set(LAYERS))}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if not pin or pin["use"] != use:
            report.fail(f"no {use} pin {net}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        straps = [shape for shape in pin["shapes"] if shape[2] <= 0 and shape[4] >= height]
        if layers != {"TopMetal1"} or not straps:
            report.fail(f"{net} pins on {sorted(layers)} with {len(straps)} full-height straps, expected TopMetal1 straps")
        else:
            print(f"  {net}: {len(straps)} TopMetal1 straps")
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        row = spec_row(spec, name)
        if row is None:
            report.fail(f"LEF pin {name} is not in the interface specification")
            continue
        sides = side_of(pin["shapes"], width, height)
        layers = {shape[0] for shape in pin["shapes"]}
        expected_layers, _ = floorplan.get(row["edge"], (set(), 0))
        if sides != {row["edge"]}:
            report.fail(f"pin {name} is on the {' and '.join(sorted(sides)) or 'no'} edge, the specification puts it {row['edge']}")
        if not layers or not layers <= expected_layers:
            report.fail(f"pin {name} is on {' and '.join(sorted(layers))}, the floorplan gives {' or '.join(sorted(expected_layers))}")
        for side in sides:
            counts[side] = counts.get(side, 0) + 1
    for edge, (layers, count) in sorted(floorplan.items()):
        if counts.get(edge, 0) != count:
            report.fail(f"{counts.get(edge, 0)} pins on the {edge} edge, the floorplan gives {count}")
        else:
            print(f"  {edge}: {count} pins on {' and '.join(sorted(layers))}")
    return pins


def relation(launch, capture, clocks):
    if launch == capture:
        return clocks[launch]["period"]
    return min(clocks[launch]["period"], clocks[capture]["period"])


def uncertainty(sdc, check, launch, capture):
    value = sdc["uncertainty"].get((check, launch, capture))
    if value is None:
        raise ParseError(f"no {check} uncertainty from {launch} to {capture}")
    return value


def time_ports(view, mode, sdc, spec, lef_pins, slew, data_slews, listed_ports, report):
    clocks = sdc["clocks"]
    for name, clock in clocks.items():
        if clocks[name]["waveform"][0] != 0.0:
            report.fail(f"{mode}: {name} does not rise at 0, so the clocks are not aligned")
        if not view.pins.get(name, {}).get("clock"):
            report.fail(f"{view.corner}: {name} is no clock pin of the Liberty")
    ratio = clocks["clk_fabric"]["period"] / clocks["clk_core"]["period"]
    if mode == "func" and ratio != 2.0:
        report.fail(f"func: clk_fabric is clk_core / {ratio:g}, the specification gives / 2")
    # the budgets count from the mean register arrival, taken as the middle of
    # the model's earliest and latest register with the derates taken off, and
    # derated again as the SoC's own tree would be
    early_derate, late_derate = sdc["derate"]["early"], sdc["derate"]["late"]
    insertion = {}
    reference = {}
    for name in clocks:
        insertion[name] = view.insertion(name, slew)
        low, high = insertion[name]
        middle = (low / early_derate + high / late_derate) / 2
        reference[name] = (middle * early_derate, middle * late_derate)
    load = sdc["load"] if sdc["load"] is not None else 0.01
    inputs = {"related_pin_transition": slew, "constrained_pin_transition": slew,
              "input_net_transition": slew, "total_output_net_capacitance": load}
    worst = {}

    def record(row, check, slack, port, detail):
        key = (" ".join(row["names"]), check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port, detail)

    for port, pin in sorted(view.pins.items()):
        if pin["clock"]:
            continue
        row = spec_row(spec, port)
        if row is None:
            report.fail(f"{view.corner}: Liberty pin {port} is not in the interface specification")
            continue
        if port not in lef_pins:
            report.fail(f"{view.corner}: Liberty pin {port} is not in the LEF")
        if pin["capacitance"] is None and pin["direction"] == "input":
            report.fail(f"{view.corner}: {port} has no pin capacitance")
        if port in sdc["case"]:
            continue
        timed = [arc for arc in pin["arcs"] if arc.related in clocks]
        if matches(port, sdc["false_from"]) or matches(port, sdc["false_to"]):
            continue
        if not timed:
            report.fail(f"{view.corner} {mode}: {port} has no arc to clk_core or clk_fabric")
            continue
        # a bound that ignores clock latency is not kept in the model, only
        # the arc less the latency of each register, so it is bounded from
        # the earliest and latest register and fails only beyond the earliest;
        # the bound holds inside the block, so it is taken at the slew of the
        # driver that the constraints give the port, the smallest data slew
        limits = [value for ports, value in sdc["max_delay"] if matches(port, ports)]
        if limits:
            for arc in view.arcs(port, "setup_rising"):
                value = arc.worst(["rise_constraint", "fall_constraint"],
                                  dict(inputs, constrained_pin_transition=min(data_slews)), max)
                low, high = value + insertion[arc.related][0], value + insertion[arc.related][1]
                record(row, "max delay", limits[0] - low, port,
                       f"{low:.3f} to {high:.3f} ns to {arc.related} registers, "
                       f"the bound less the earliest arrival, later registers can arrive after the bound")
            continue
        direction = "input" if pin["direction"] == "input" else "output"
        late = port_budget(sdc, port, direction, "max")
        early = port_budget(sdc, port, direction, "min")
        if late is None or early is None:
            report.fail(f"{mode}: {port} has no {direction} delay in the hand-off constraints")
            continue
        budget_clock = late[0]
        if direction == "input":
            for kind, check in (("setup_rising", "setup"), ("hold_rising", "hold")):
                arcs = view.arcs(port, kind)
                if not arcs:
                    report.fail(f"{view.corner}: {port} has no {check} arc")
                for arc in arcs:
                    value = max(arc.worst(["rise_constraint", "fall_constraint"],
                                          dict(inputs, constrained_pin_transition=data), max) for data in data_slews)
                    if check == "setup":
                        window = relation(budget_clock, arc.related, clocks)
                        slack = (window - uncertainty(sdc, "setup", budget_clock, arc.related)
                                 - reference[budget_clock][1] - late[1] - value)
                    else:
                        slack = reference[budget_clock][0] + early[1] - value - uncertainty(sdc, "hold", budget_clock, arc.related)
                    record(row, check, slack, port, f"{check} arc {value:.3f} ns to {arc.related}")
        else:
            # an output's tables count its own net inside the block, which the
            # model gives as the pin's capacitance, so the load adds to that
            own = pin["capacitance"] or 0.0
            inputs = dict(inputs, total_output_net_capacitance=own + load)
            if pin["max_capacitance"] is not None and own + load > pin["max_capacitance"]:
                report.fail(f"{view.corner}: {port} drives {own + load:.3f} pF, over its limit of {pin['max_capacitance']} pF")
            arcs = view.arcs(port, "rising_edge")
            if not arcs:
                report.fail(f"{view.corner}: {port} has no clock-to-output arc")
            late_arcs = [arc for arc in arcs if not arc.early] or arcs
            early_arcs = [arc for arc in arcs if arc.early] or arcs
            # the model's clock-to-output arcs carry no derate, so they get the
            # SoC's, as its timer would give them on the model's delay arcs
            for arc in late_arcs:
                value = arc.worst(["cell_rise", "cell_fall"], inputs, max) * late_derate
                window = relation(arc.related, budget_clock, clocks)
                slack = (window + reference[budget_clock][0] - late[1] - value
                         - uncertainty(sdc, "setup", arc.related, budget_clock))
                record(row, "setup", slack, port, f"clock to output {value:.3f} ns from {arc.related}")
            for arc in early_arcs:
                value = arc.worst(["cell_rise", "cell_fall"], inputs, min) * early_derate
                slack = value - reference[budget_clock][1] - early[1] - uncertainty(sdc, "hold", arc.related, budget_clock)
                record(row, "hold", slack, port, f"clock to output {value:.3f} ns from {arc.related}")

    for name in clocks:
        low, high = insertion[name]
        print(f"  {view.corner} {mode} {name}: registers at {low:.3f} to {high:.3f} ns, budget reference "
              f"{reference[name][0]:.3f} early and {reference[name][1]:.3f} late, at {slew} ns clock slew, "
              f"data slews {', '.join(map(str, data_slews))} ns")
    for (group, check), (slack, port, detail) in sorted(worst.items()):
        print(port_line(view.corner, mode, check, slack, group, port, detail))
        key = (view.corner, mode, check, port)
        if key in listed_ports:
            # a listed miss holds only at the slack it was listed with
            if slack >= 0:
                report.fail(f"{view.corner} {mode}: {check} of {port} meets its budget, so its open miss must be dropped")
            elif abs(slack - listed_ports[key]) > 0.0015:
                report.fail(f"{view.corner} {mode}: {check} of {port} misses by {-slack:.4f} ns, not the "
                            f"{-listed_ports[key]:.4f} ns of its open miss")
            else:
                print(f"MISS {view.corner} {mode}: {check} of {port} misses its budget by {-slack:.4f} ns, listed as open")
        elif slack < 0:
            report.fail(f"{view.corner} {mode}: {check} of {port} misses its budget by {-slack:.4f} ns ({detail})")


def port_line(corner, mode, check, slack, group, port, detail):
    state = "ok" if slack >= 0 else "MISS"
    # a max delay is judged at the earliest register only, and its figure is
    # an upper bound on the margin
    figure = f"at most {slack:+.3f} ns" if check == "max delay" else f"{slack:+7.3f} ns"
    return f"  {corner} {mode} {check:9} {figure} {state:4} {group}: {port}, {detail}"


def check_insertion(view, targets, bound, release, slew, listed, report):
    for clock, corners in sorted(targets.items()):
        target, first, last = corners[view.corner]
        low, high = view.insertion(clock, slew)
        mean = view.mean_insertion(clock)
        print(f"  {view.corner} {clock}: mean {mean:.3f} ns against the target {target:.3f} ns, registers at "
              f"{low:.3f} to {high:.3f} ns ({first:.3f} to {last:.3f} ns in the {release} table)")
        # the SoC tree is built to the mean; the ends are printed for the SoC's hold review
        miss = abs(mean - target) > bound + 1e-9
        if (clock, view.corner) in listed:
            # a listed miss holds only at the mean it was listed with
            if not miss:
                report.fail(f"{view.corner}: {clock} mean insertion delay {mean:.3f} ns meets its target, "
                            f"so its open miss must be dropped")
            elif abs(mean - listed[(clock, view.corner)]) > 0.0015:
                report.fail(f"{view.corner}: {clock} mean insertion delay {mean:.3f} ns differs from the "
                            f"{listed[(clock, view.corner)]:.3f} ns of its open miss")
            else:
                print(f"MISS {view.corner}: {clock} mean insertion delay {mean:.3f} ns is "
                      f"{(mean - target) * 1000:+.0f} ps from {release}'s {target:.3f} ns, listed as open")
            continue
        if miss:
            report.fail(f"{view.corner}: {clock} mean insertion delay {mean:.3f} ns is {(mean - target) * 1000:+.0f} ps "
                        f"from {release}'s {target:.3f} ns, over the {bound * 1000:.0f} ps the SoC clock tree allows")


def check_budgets(mode, sdc, spec, shift_budget, shift_period, ports, report):
    if mode == "shift":
        for name, clock in sdc["clocks"].items():
            if abs(clock["period"] - shift_period) > 1e-6:
                report.fail(f"shift: {name} has {clock['period']} ns, the specification gives {shift_period:g} ns")
    for port, direction in sorted(ports.items()):
        row = spec_row(spec, port)
        if row is None or row["budget"] is None:
            continue
        if row["max_delay"]:
            limits = [value for names, value in sdc["max_delay"] if matches(port, names)]
            if limits != [row["budget"]]:
                report.fail(f"{mode}: {port} has max delay {limits}, the specification gives {row['budget']} ns")
            continue
        kind = "input" if direction == "input" else "output"
        late = port_budget(sdc, port, kind, "max")
        expected = shift_budget if mode == "shift" else row["budget"]
        clock = {"core": "clk_core", "fabric": "clk_fabric"}.get(row["clock"])
        if late is None:
            report.fail(f"{mode}: {port} has no {kind} delay, the specification gives {expected} ns")
        elif late[1] != expected or (clock and late[0] != clock):
            report.fail(f"{mode}: {port} has {late[1]} ns on {late[0]}, the specification gives {expected} ns on {clock or 'its clock'}")


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise SystemExit(f"{what} {value}: give NAME=PATH")
        name, path = value.split("=", 1)
        found[name] = path
    return found


def run_check(arguments):
    report = Report()
    spec, shift_budget, shift_period = read_spec(arguments.spec)
    floorplan = read_floorplan(arguments.floorplan)
    targets, bound, release = read_clock_targets(arguments.targets)
    listed = read_listed_misses(arguments.targets)
    listed_ports = read_listed_port_misses(arguments.targets)
    lef_pins = check_lef(arguments.lef, spec, floorplan, report)
    if arguments.gds:
        check_gds(arguments.gds, report)
    modes = {mode: read_sdc(path) for mode, path in pairs(arguments.sdc, "--sdc").items()}
    views = {corner: View(path, corner) for corner, path in pairs(arguments.lib, "--lib").items()}
    if set(modes) != {"func", "shift"} or set(views) != set(CORNERS):
        raise ParseError("give --sdc func= and shift=, and --lib slow= and fast=")
    for corner, view in views.items():
        voltage, temperature = CORNERS[corner]
        if view.voltage != voltage or view.temperature != temperature:
            report.fail(f"{view.path} is at {view.voltage} V and {view.temperature} C, the {corner} corner is {voltage} V and {temperature} C")
        if view.cell != "frangipani_drx":
            report.fail(f"{view.path} holds cell {view.cell}")
        missing = sorted(set(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")) - set(view.pins))
        if missing:
            report.fail(f"{corner}: LEF pins without a Liberty pin: {', '.join(missing[:5])}")
        for name, pin in view.pins.items():
            lef = lef_pins.get(name, {}).get("antenna", {})
            if any(arc.kind.startswith(("setup", "hold")) for arc in pin["arcs"]) and "ANTENNAGATEAREA" not in lef:
                report.fail(f"input {name} has arcs and no ANTENNAGATEAREA in the LEF")
            if pin["direction"] == "output" and pin["arcs"] and "ANTENNADIFFAREA" not in lef:
                report.fail(f"output {name} has arcs and no ANTENNADIFFAREA in the LEF")
        check_insertion(view, targets, bound, release, arguments.slew, listed, report)
    directions = {name: pin["direction"] for name, pin in views["slow"].pins.items() if not pin["clock"]}
    for mode, sdc in sorted(modes.items()):
        check_budgets(mode, sdc, spec, shift_budget, shift_period, directions, report)
        for corner in CORNERS:
            time_ports(views[corner], mode, sdc, spec, lef_pins, arguments.slew, arguments.data_slews, listed_ports,
                       report)
    if report.failures:
        print(f"check-integration: FAIL, {len(report.failures)} problems")
        return 1
    print("check-integration: PASS")
    return 0


# flat comparison

def read_flat(path):
    paths = []
    for block in Path(path).read_text().split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block)
        kind = re.search(r"Path Type: (\w+)", block)
        if not end or not kind:
            raise ParseError(f"{path}: a path without endpoint or type")
        lines = {}
        for delay, time, label in re.findall(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?: [v^])?\s+(clock network delay|input external delay|"
                                             r"output external delay|clock reconvergence pessimism|library setup time|"
                                             r"library hold time)", block, re.M):
            lines.setdefault(label, []).append((float(delay), float(time)))
        arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        port = re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] \S+ \((?:in|out)\)", block, re.M)
        if not arrival or not port:
            raise ParseError(f"{path}: cannot read the path from {block.split()[0]}")
        paths.append({"start": block.split()[0], "end": end.group(1), "kind": kind.group(1), "lines": lines,
                      "arrival": float(arrival.group(1)), "slew": float(port.group(1)), "at_port": float(port.group(2))})
    if not paths:
        raise ParseError(f"{path}: no paths")
    return paths


def run_compare(arguments):
    views = {corner: View(path, corner) for corner, path in pairs(arguments.lib, "--lib").items()}
    derate = {"c2q max": arguments.late, "c2q min": arguments.early}
    print(f"{'corner':7}{'arc':9}{'port':20}{'flat (ns)':>10}{'Liberty (ns)':>14}{'derated (ns)':>14}{'difference (ns)':>17}")
    for corner, path in pairs(arguments.flat, "--flat").items():
        view = views[corner]
        for flat in read_flat(path):
            lines = flat["lines"]
            inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": flat["slew"],
                      "input_net_transition": 0.0, "total_output_net_capacitance": 0.01}
            if "input external delay" in lines:
                port = flat["start"]
                # from the pin on, since the model leaves the driver's delay to the SoC's timer
                data = flat["arrival"] - flat["at_port"]
                capture = lines["clock network delay"][-1][0] + lines["clock reconvergence pessimism"][0][0]
                if flat["kind"] == "max":
                    check, kind = "setup", "setup_rising"
                    value = data - capture - lines["library setup time"][0][0]
                else:
                    check, kind = "hold", "hold_rising"
                    value = capture + lines["library hold time"][0][0] - data
                arcs = view.arcs(port, kind)
                liberty = max(arc.worst(["rise_constraint", "fall_constraint"], inputs, max) for arc in arcs)
            else:
                port = flat["end"]
                inputs["total_output_net_capacitance"] += view.pins[port]["capacitance"] or 0.0
                early = flat["kind"] == "min"
                check = "c2q min" if early else "c2q max"
                value = flat["arrival"]
                arcs = view.arcs(port, "rising_edge")
                chosen = [arc for arc in arcs if arc.early == early] or arcs
                pick = min if early else max
                liberty = pick(arc.worst(["cell_rise", "cell_fall"], inputs, pick) for arc in chosen)
            if not arcs:
                raise ParseError(f"{view.path}: {port} has no {check} arc")
            derated = liberty * derate.get(check, 1.0)
            print(f"{corner:7}{check:9}{port:20}{value:10.3f}{liberty:14.3f}{derated:14.3f}{derated - value:+17.3f}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--lib", action="append", default=[])
    check.add_argument("--sdc", action="append", default=[])
    check.add_argument("--spec", required=True)
    check.add_argument("--floorplan", required=True)
    check.add_argument("--targets", required=True, help="document with the clock-tree targets of the SoC")
    check.add_argument("--gds")
    check.add_argument("--slew", type=float, default=0.05, help="clock transition at the pins (ns)")
    check.add_argument("--data-slews", type=lambda text: [float(value) for value in text.split(",")], default=[0.05, 0.4],
                       help="input transitions at the pins (ns), the worst taken")
    compare = commands.add_parser("compare")
    compare.add_argument("--lib", action="append", default=[])
    compare.add_argument("--flat", action="append", default=[])
    compare.add_argument("--early", type=float, default=0.95)
    compare.add_argument("--late", type=float, default=1.05)
    arguments = parser.parse_args(argv[1:])
    try:
        return run_check(arguments) if arguments.command == "check" else run_compare(arguments)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check-integration: FAIL, cannot read the views: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
