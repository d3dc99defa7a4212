#!/usr/bin/env python3
"""Writes flow/fill.json, the metal fill rules of the repair stage.

usage: fill_rules.py OUT.json

Metal1 to Metal5 take fill shapes from 5.0 um down to the kit's minimum
width of 1.0 um in steps of 0.25 um, in both directions, so that the fill
reaches into the narrow gaps between wires and pins. They stand 0.43 um
apart and 0.43 um from other metal of their layer: the kit's fill rules ask
for 0.42 um between fill shapes (MxFil.b) and between fill and drawn metal
(MxFil.c), and allow at most 5.0 um across (MxFil.a2).

TopMetal1 takes 5 x 10 um and 5 x 5 um shapes, 3.0 um apart and 3.0 um
from other TopMetal1, the kit's TM1Fil.a, TM1Fil.b and TM1Fil.c. TopMetal2
gets no fill, because it belongs to the SoC's grid.
"""

import json
import sys

# (name, GDS layer, preferred direction)
METALS = [("Metal1", 8, "H"), ("Metal2", 10, "V"), ("Metal3", 30, "H"), ("Metal4", 50, "V"),
          ("Metal5", 67, "H")]
FILL_DATATYPE = 22
METAL_SIZES = [round(5.0 - 0.25 * step, 2) for step in range(17)]
METAL_SPACE = 0.43
TOP_LAYER = ("TopMetal1", 126)
TOP_WIDTHS = [5.0]
TOP_HEIGHTS = [10.0, 5.0]
TOP_SPACE = 3.0


def rules():
    layers = {}
    for name, layer, _direction in METALS:
        layers[name] = {
            "layer": layer, "datatype": 0, "name": name, "space_to_outline": 0,
            "non-opc": {"datatype": FILL_DATATYPE, "width": METAL_SIZES, "height": METAL_SIZES,
                        "space_to_fill": METAL_SPACE, "space_to_non_fill": METAL_SPACE},
        }
    name, layer = TOP_LAYER
    layers[name] = {
        "layer": layer, "datatype": 0, "name": name, "space_to_outline": 0,
        "non-opc": {"datatype": FILL_DATATYPE, "width": TOP_WIDTHS, "height": TOP_HEIGHTS,
                    "space_to_fill": TOP_SPACE, "space_to_non_fill": TOP_SPACE},
    }
    return {"generated_by": "flow/fill_rules.py; edit that script, not this file", "layers": layers}


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    with open(argv[1], "w") as out:
        json.dump(rules(), out, indent=2)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
