#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"

# TM2.bR: lines of which one is wider than 5 um and that run side by side
# for more than 50 um must stand 5 um apart
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

# pairs up to this far apart are measured, so the report shows the
# closest spacing even where the rule holds
SEARCH = 30.0


class LayoutError(Exception):
    pass


def gds_layer(name, layer_map):
    numbers = set()
    for line in Path(layer_map).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == name:
            numbers.add(int(words[2]))
    if len(numbers) != 1:
        raise LayoutError(f"{name} has {len(numbers)} layer numbers in {layer_map}")
    return numbers.pop()


def metal(layout, top, number):
    region = db.Region()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            counts[info.datatype] = count
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged(), counts


# common length of two facing edges
def run_length(pair):
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
             for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


# an edge on the border of a wide piece
def on_wide(edge, wide):
    centre = edge.bbox().center()
    return not (wide & db.Region(db.Box(centre.x - 1, centre.y - 1, centre.x + 1, centre.y + 1))).is_empty()


def wide_pairs(region, dbu):
    half = round(WIDE / 2 / dbu)
    wide = region.sized(-half).sized(half) & region
    if wide.is_empty():
        return wide, []
    pairs = region.space_check(round(SEARCH / dbu), False, db.Metrics.Projection, None, round(RUN / dbu) + 1)
    measured = {}
    for pair in pairs.each():
        if on_wide(pair.first, wide) or on_wide(pair.second, wide):
            measured[str(pair.bbox())] = (pair.distance() * dbu, run_length(pair) * dbu, pair.bbox().center())
    measured = list(measured.values())
    measured.sort(key=lambda item: item[0])
    return wide, measured


# twice the largest shrink that leaves something
def widest(region, dbu):
    if region.is_empty():
        return 0.0
    low, high = 0, max(max(box.width(), box.height()) for box in (p.bbox() for p in region.each()))
    while high - low > 1:
        middle = (low + high) // 2
        if region.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    return 2 * low * dbu


def report(name, region, dbu):
    if region.is_empty():
        print(f"{name}: no shapes")
        return []
    wide, measured = wide_pairs(region, dbu)
    print(f"{name}: widest line {widest(region, dbu):.2f} um, "
          f"{wide.count()} pieces wider than {WIDE:g} um")
    if wide.is_empty():
        print(f"{name}: no line wider than {WIDE:g} um, so the wide-line spacing does not bind")
        return []
    if not measured:
        print(f"{name}: no line runs beside a wide one for more than {RUN:g} um within {SEARCH:g} um")
        return []
    print(f"{name}: closest line beside a wide one over more than {RUN:g} um: {measured[0][0]:.3f} um")
    failures = [item for item in measured if item[0] < SPACE]
    for space, run, centre in failures:
        print(f"{name}: {space:.3f} um apart over {run:.3f} um at "
              f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f}), needs {SPACE:g} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Nothing on TopMetal2, and the wide-line spacing of the top metals")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=str(LAYER_MAP))
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        if not Path(args.gds).is_file():
            raise LayoutError(f"no GDS at {args.gds}")
        topmetal1 = gds_layer("TopMetal1", args.layer_map)
        topmetal2 = gds_layer("TopMetal2", args.layer_map)
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
        if len(tops) != 1:
            raise LayoutError(f"{args.gds} has {len(tops)} matching top cells, expected one")
        top = tops[0]
        dbu = layout.dbu
        print(f"{top.name} in {args.gds}: TopMetal1 is layer {topmetal1}, TopMetal2 layer {topmetal2}")

        tm2, tm2_counts = metal(layout, top, topmetal2)
        tm1, tm1_counts = metal(layout, top, topmetal1)
        if not tm1_counts:
            raise LayoutError("no shape on TopMetal1, where the supply straps should be")
        print("TopMetal1 shapes by datatype: " + ", ".join(f"{k}: {v}" for k, v in sorted(tm1_counts.items())))
        print("TopMetal2 shapes by datatype: " +
              (", ".join(f"{k}: {v}" for k, v in sorted(tm2_counts.items())) or "none"))

        tm2_spacing = report("TM2.bR on TopMetal2", tm2, dbu)
        tm1_spacing = report("TM2.bR measure on TopMetal1", tm1, dbu)
    except (LayoutError, OSError, RuntimeError) as error:
        print(f"check-topmetal2: FAIL, cannot run: {error}")
        return 1

    failures = []
    if tm2_counts:
        failures.append(f"{sum(tm2_counts.values())} shapes on TopMetal2, which belongs to the SoC")
    if tm2_spacing:
        failures.append(f"TM2.bR broken by {len(tm2_spacing)} pairs on TopMetal2")
    if tm1_spacing:
        failures.append(f"wide-line spacing broken by {len(tm1_spacing)} pairs on TopMetal1")
    if failures:
        print("check-topmetal2: FAIL, " + "; ".join(failures))
        return 1
    print("check-topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
