#!/usr/bin/env python3
"""usage: check_floorplan.py PLACED.def CONFIG.mk NETLIST.v [NAME=VALUE ...]

Settings given after the netlist replace those in the configuration.
"""

import fnmatch
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_CEILING = 0.72
ASPECT = 0.5
HALO = 40.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("Metal2", "TopMetal1")
TOP_SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
WIDE_LINE = 5.0
WIDE_SPACING = 5.0
TOLERANCE = 0.5
# least gap on each side of the transform banks, one gcell of global routing
BAND_F_GAP = 7.2

# role, edges it is flush with or bay (a gap short of the east edge),
# orientation in DEF terms (N is R0, FS is MX)
MACROS = {
    "u_pbuf.u_bank0": ("north west", "N"),
    "u_pbuf.u_bank1": ("north", "N"),
    "u_pbuf.u_bank2": ("north", "N"),
    "u_pbuf.u_bank3": ("south west", "FS"),
    "u_pbuf.u_bank4": ("south", "FS"),
    "u_pbuf.u_bank5": ("south", "FS"),
    "u_fdmem.u_bank0": ("bay", "N"),
    "u_fdmem.u_bank1": ("bay", "FS"),
    "u_chmem.u_bank0": ("", "N"),
    "u_chmem.u_bank1": ("", "FS"),
}

# edge, span, layers, port patterns
# the soft symbols leave on the east edge south of FD1, beside the output
# stage; on band F their wires ran up the east edge past FD1 and overflowed
# there in global routing
PINS = [
    ("west", "west", {"Metal3"}, ["clk_*", "rst_*", "smp_*", "pt_data_i*", "pt_valid_i", "pt_credit_o"]),
    ("east", "south of FD1", {"Metal3"}, ["soft_*"]),
    ("east", "band F", {"Metal3"}, ["pt_data_o*", "pt_valid_o", "pt_credit_i"]),
    ("north", "north", {"Metal2", "Metal4"}, ["axi_*", "irq_o"]),
    ("south", "south", {"Metal2", "Metal4"}, ["scan_*", "test_mode_i", "bist_*"]),
]

PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_settings(path, overrides):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, value = item.split("=", 1)
        settings[name] = value
    return settings


def read_lef_sizes():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sizes = {}
    files = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    files += sorted((kit / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*.lef"))
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_area(path, sizes):
    area = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", Path(path).read_text(), re.M):
        if not master.startswith("RM_IHPSG13_"):
            area += sizes[master][0] * sizes[master][1]
    return area


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, max(count_y * step_y, 1) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if placed:
            status, x, y, orient = placed.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))

    pins = {}
    supply_layers = set()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            supply_layers.update(re.findall(r"\+ LAYER (\S+)", block))
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", block)
        pins[name] = (layer.group(1) if layer else None,
                      float(place.group(1)) / units if place else None,
                      float(place.group(2)) / units if place else None)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    special = special.group(1) if special else ""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    nets = nets.group(1) if nets else ""
    chains = len(re.findall(r"^\s*- \S+", re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S).group(1), re.M)) \
        if "SCANCHAINS" in text else None
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "special": special, "nets": nets, "chains": chains, "supply_layers": supply_layers}


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[0])
        return 2
    settings = read_settings(argv[2], argv[4:])
    layout = read_def(argv[1])
    sizes = read_lef_sizes()
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # outline
    macros = {}
    for name, master, x, y, orient in layout["components"]:
        if master.startswith("RM_IHPSG13_"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (x, y, x + width, y + height, orient)
    left = min([r[0] for r in layout["rows"]] + [m[0] for m in macros.values()])
    bottom = min([r[1] for r in layout["rows"]] + [m[1] for m in macros.values()])
    right = max([r[0] + r[2] for r in layout["rows"]] + [m[2] for m in macros.values()])
    top = max([r[1] + r[3] for r in layout["rows"]] + [m[3] for m in macros.values()])
    width, height = right - left, top - bottom
    check(abs(height / width - ASPECT) < 0.01,
          f"core is {width:.1f} x {height:.1f} um, not a 2:1 rectangle with the long side east-west")
    check(float(settings.get("FLOORPLAN_UTILIZATION", 0)) == UTILIZATION,
          f"FLOORPLAN_UTILIZATION is {settings.get('FLOORPLAN_UTILIZATION')}, the target is {UTILIZATION}")
    check(float(settings.get("FLOORPLAN_ASPECT", 0)) == ASPECT,
          f"FLOORPLAN_ASPECT is {settings.get('FLOORPLAN_ASPECT')}, the target is {ASPECT}")

    # utilization of the placed cells
    cell_area = 0.0
    unplaced = []
    plain_flops = []
    for name, master, x, y, orient in layout["components"]:
        if master.startswith("RM_IHPSG13_") or PHYSICAL_ONLY.match(master):
            continue
        if x is None:
            unplaced.append(name)
        if PLAIN_FLOPS.match(master):
            plain_flops.append(name)
        cell_area += sizes[master][0] * sizes[master][1]
    macro_area = sum((m[2] - m[0]) * (m[3] - m[1]) for m in macros.values())
    utilization = (cell_area + macro_area) / (width * height)
    check(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    check(utilization <= UTILIZATION_CEILING,
          f"placed utilization is {utilization:.1%}, over {UTILIZATION_CEILING:.0%}")

    # the outline is the formula's, from the synthesized cells or the frozen
    # cell area, rounded up to the site and the row and never widened
    if settings.get("FLOORPLAN_CELL_AREA"):
        synthesized = float(settings["FLOORPLAN_CELL_AREA"])
    else:
        synthesized = netlist_area(argv[3], sizes)
    exact = math.sqrt((synthesized + macro_area) / UTILIZATION / ASPECT)
    expected = (math.ceil(exact / SITE_WIDTH - 1e-6) * SITE_WIDTH,
                math.ceil(exact * ASPECT / ROW_HEIGHT - 1e-6) * ROW_HEIGHT)
    check(abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
          f"core is {width:.2f} x {height:.2f} um, the outline for {synthesized:.0f} um2 of cells "
          f"at {UTILIZATION:.0%} is {expected[0]:.2f} x {expected[1]:.2f} um")
    starting = (synthesized + macro_area) / (width * height)

    # macros: edges, orientation, bands
    halo = float(settings.get("MACRO_HALO", 0))
    check(halo >= HALO - TOLERANCE, f"MACRO_HALO is {halo}, the halo target is {HALO} um")
    # the transform banks stand a gap short of the east edge and the channel
    # pair a gap west of them; against the edge and against each other, the
    # banks' corners left the wires between band F and the logic north of FD0
    # and of the pair a gcell column half covered by a bank, which global
    # routing left over capacity
    bay_gap = float(settings.get("MACRO_GAP_F", -1))
    check(bay_gap >= BAND_F_GAP, f"MACRO_GAP_F is {settings.get('MACRO_GAP_F')}, the least gap is {BAND_F_GAP} um")
    found = {}
    for role, (edges, orient) in MACROS.items():
        names = [n for n in macros if n.startswith(role + ".")]
        if len(names) != 1:
            failures.append(f"{role}: expected one macro, found {len(names)}")
            continue
        found[role] = macros[names[0]]
        x1, y1, x2, y2, placed_orient = found[role]
        check(placed_orient == orient, f"{role} is {placed_orient}, the target is {orient}")
        if "north" in edges:
            check(abs(y2 - top) < TOLERANCE, f"{role} is not in the north row (top at {y2:.2f}, core top {top:.2f})")
        if "south" in edges:
            check(abs(y1 - bottom) < TOLERANCE, f"{role} is not in the south row (bottom at {y1:.2f}, core bottom {bottom:.2f})")
        if "east" in edges:
            check(abs(x2 - right) < TOLERANCE, f"{role} is not flush east ({x2:.2f} against {right:.2f})")
        if "bay" in edges:
            check(abs(right - x2 - bay_gap) < TOLERANCE,
                  f"{role} stands {right - x2:.2f} um short of the east edge, the gap is {bay_gap} um")
        if "west" in edges:
            check(abs(x1 - left) < TOLERANCE, f"{role} is not flush west ({x1:.2f} against {left:.2f})")
    if len(found) == len(MACROS):
        pb = [found[f"u_pbuf.u_bank{i}"] for i in range(6)]
        fd0, fd1 = found["u_fdmem.u_bank0"], found["u_fdmem.u_bank1"]
        ch0, ch1 = found["u_chmem.u_bank0"], found["u_chmem.u_bank1"]
        for north, south in ((0, 3), (1, 4), (2, 5)):
            check(abs(pb[north][0] - pb[south][0]) < TOLERANCE, f"u_pbuf.u_bank{north} and u_bank{south} are not stacked")
        channel = float(settings.get("BUFFER_CHANNEL", 0))
        for first in (0, 1):
            gap = pb[first + 1][0] - pb[first][2]
            check(channel - TOLERANCE <= gap <= channel + SITE_WIDTH + TOLERANCE,
                  f"u_pbuf.u_bank{first} to u_bank{first + 1} leaves {gap:.2f} um, the channel is {channel}")
        check(abs(fd0[0] - fd1[0]) < TOLERANCE and fd1[3] < fd0[1], "FD0 does not stand over FD1 in the east bay")
        band = fd0[1] - fd1[3]
        check(abs(band - float(settings.get("MACRO_BAND_F", 0))) < 1.0, f"band F is {band:.2f} um")
        check(abs(ch0[0] - ch1[0]) < TOLERANCE and ch1[3] < ch0[1], "CH0 and CH1 are not a stacked pair")
        band = ch0[1] - ch1[3]
        check(abs(band - float(settings.get("MACRO_BAND_C", 0))) < 1.0, f"band C is {band:.2f} um")
        check(bay_gap - TOLERANCE < fd0[0] - ch0[2] < bay_gap + SITE_WIDTH + TOLERANCE,
              f"the channel pair ends at {ch0[2]:.2f}, band F starts at {fd0[0]:.2f}, the gap is {bay_gap} um")
        check(fd1[3] <= ch1[1] and ch0[3] <= fd0[1], "the channel pair reaches beyond band F")
        check(pb[0][1] - ch0[3] >= 2 * HALO - TOLERANCE and ch1[1] - pb[3][3] >= 2 * HALO - TOLERANCE,
              "the channel pair leaves less than two halos to a buffer row")
        check(fd0[0] - pb[2][2] >= -TOLERANCE and fd0[3] <= pb[2][1] - 2 * HALO + TOLERANCE,
              "FD0 reaches into the north buffer row")
        check(fd1[1] >= pb[5][3] + 2 * HALO - TOLERANCE, "FD1 reaches into the south buffer row")

    for x, y, row_width, row_height in layout["rows"]:
        for name, (x1, y1, x2, y2, _) in macros.items():
            dx = max(x1 - (x + row_width), x - x2, 0)
            dy = max(y1 - (y + row_height), y - y2, 0)
            if dx < HALO - TOLERANCE and dy < HALO - TOLERANCE:
                failures.append(f"a row at ({x:.2f}, {y:.2f}) lies within the halo of {name}")
                break
    intruders = 0
    for name, master, x, y, orient in layout["components"]:
        if x is None or master.startswith("RM_IHPSG13_"):
            continue
        cell_width, cell_height = sizes[master]
        for x1, y1, x2, y2, _ in macros.values():
            if x < x2 + HALO - TOLERANCE and x + cell_width > x1 - HALO + TOLERANCE \
                    and y < y2 + HALO - TOLERANCE and y + cell_height > y1 - HALO + TOLERANCE:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells lie inside a macro halo")

    # pins by edge and layer
    die_left, die_bottom, die_right, die_top = layout["die"]
    spans = {}
    if len(found) == len(MACROS):
        spans = {
            "west": (found["u_pbuf.u_bank3"][3], found["u_pbuf.u_bank0"][1]),
            "band F": (found["u_fdmem.u_bank1"][3], found["u_fdmem.u_bank0"][1]),
            "south of FD1": (bottom, found["u_fdmem.u_bank1"][1]),
            "north": (found["u_pbuf.u_bank2"][2], right),
            "south": (found["u_pbuf.u_bank5"][2], right),
        }
    assigned = set()
    for edge, span, layers, patterns in PINS:
        for name, (layer, x, y) in layout["pins"].items():
            base = name.split("[")[0]
            if name in assigned or not any(fnmatch.fnmatchcase(base, p) for p in patterns):
                continue
            assigned.add(name)
            if x is None:
                failures.append(f"port {name} is not placed")
                continue
            on_edge = {"west": abs(x - die_left) < 1, "east": abs(x - die_right) < 1,
                       "north": abs(y - die_top) < 1, "south": abs(y - die_bottom) < 1}[edge]
            along = y if edge in ("west", "east") else x
            low, high = spans.get(span, (-1e9, 1e9))
            if not on_edge or not low < along < high:
                failures.append(f"port {name} at ({x:.2f}, {y:.2f}) is off its {edge} span ({span})")
            if layer not in layers:
                failures.append(f"port {name} is on {layer}, the {edge} edge uses {' and '.join(sorted(layers))}")
    for name in sorted(set(layout["pins"]) - assigned):
        failures.append(f"port {name} belongs to no interface")

    # scan
    check(int(settings.get("SCAN_CHAINS", 0)) == SCAN_CHAINS, f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the target is {SCAN_CHAINS}")
    check(not plain_flops, f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[:3]}")
    if layout["chains"] is not None:
        check(layout["chains"] == SCAN_CHAINS, f"the DEF has {layout['chains']} scan chains, the target is {SCAN_CHAINS}")

    # routing layers and the grid
    check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == SIGNAL_LAYERS,
          f"signal routing is {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"the target is {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    for text, what in ((layout["special"], "supply wires"), (layout["nets"], "signal wires")):
        check(FORBIDDEN_LAYER not in text, f"{what} use {FORBIDDEN_LAYER}, which belongs to the SoC grid")
    supply_layers = layout["supply_layers"]
    check(supply_layers == {TOP_SUPPLY_LAYER}, f"supply pins on {sorted(supply_layers)}, the target is {TOP_SUPPLY_LAYER}")
    strap_width = float(settings.get("PDN_STRAP_WIDTH", 0))
    strap_gap = float(settings.get("PDN_STRAP_PITCH", 0)) / 2 - strap_width
    check(strap_width <= WIDE_LINE or strap_gap >= WIDE_SPACING,
          f"TopMetal1 straps of {strap_width} um stand {strap_gap} um apart, under {WIDE_SPACING} um")

    print(f"core {width:.2f} x {height:.2f} um, starting utilization {starting:.1%}, placed {utilization:.1%}, "
          f"{len(macros)} macros, {len(assigned)} ports, chains "
          f"{layout['chains'] if layout['chains'] is not None else 'not stitched'}")
    for message in failures:
        print(f"FAIL: {message}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
