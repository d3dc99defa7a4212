#!/usr/bin/env python3
"""Write the part of a routed DEF that a new layout on the same floorplan keeps.

usage: frozen_start.py LAYOUT.def OUT.def

The excerpt holds the header, the die area, the rows and tracks, the macros
and the PINS section, and leaves out standard cells, nets, fill and wiring.
"""
import hashlib
import re
import sys

MACRO = re.compile(r"RM_IHPSG13_")
KEPT_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ", "TRACKS", "GCELLGRID")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target = sys.argv[1:]
    digest = hashlib.sha256()
    kept = []
    in_pins = False
    in_components = False
    macros = []
    pins_seen = 0
    pins_declared = None
    ended = False
    with open(source, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            line = raw.decode()
            if in_pins:
                kept.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
                elif line.lstrip().startswith("- "):
                    pins_seen += 1
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                elif line.lstrip().startswith("- ") and MACRO.match(line.split()[2]):
                    macros.append(line)
                continue
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("PINS "):
                in_pins = True
                pins_declared = int(line.split()[1])
                kept.append(line)
            elif line.startswith(KEPT_LINES):
                kept.append(line)
            elif line.startswith("END DESIGN"):
                ended = True

    # an excerpt of a cut or unfinished DEF must not pass as a start
    if not ended or pins_declared is None or pins_seen != pins_declared:
        sys.exit(f"frozen_start: {source} has no complete PINS section or no END DESIGN "
                 f"({pins_seen} pins of {pins_declared})")
    if not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"frozen_start: {source} has no DIEAREA")
    if not macros:
        sys.exit(f"frozen_start: {source} has no macro")

    # the macros go ahead of the pins, as a DEF orders its sections
    at = next(index for index, line in enumerate(kept) if line.startswith("PINS "))
    kept[at:at] = [f"COMPONENTS {len(macros)} ;\n", *macros, "END COMPONENTS\n"]

    with open(target, "w") as out:
        out.write(f"# outline, rows, tracks and pins of {source.rsplit('/', 1)[-1]} (sha256 {digest.hexdigest()[:16]}), "
                  "written by scripts/frozen_start.py\n")
        out.writelines(kept)
        out.write("END DESIGN\n")
    print(f"frozen_start: {pins_seen} pins, {len(macros)} macros, {sum(l.startswith('ROW ') for l in kept)} rows "
          f"written to {target}")


if __name__ == "__main__":
    main()
