#!/usr/bin/env python3
"""usage: stamps.py keep|record RESULTS CONFIG.mk [NAME=VALUE ...]"""

import hashlib
import os
import re
import sys
from pathlib import Path

# databases of each stage in flow order, with the files and settings it reads;
# settings that no later stage claims count for the first
STAGES = [
    ("1_synth", ["1_synth.odb", "1_synth.sdc"], ["1_2_yosys.v", "1_2_yosys.sdc"], None),
    ("2_1_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"], ["flow/common.tcl"],
     ["PRE_FLOORPLAN_TCL", "FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "FLOORPLAN_MARGIN",
      "FLOORPLAN_CELL_AREA", "MAKE_TRACKS", "POST_FLOORPLAN_TCL", "SCAN_CHAINS", "FASTROUTE_TCL",
      "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]),
    ("2_2_floorplan_macro", ["2_2_floorplan_macro.odb"], ["flow/common.tcl"],
     ["MACRO_PLACEMENT_TCL", "POST_MACRO_PLACE_TCL", "MACRO_HALO", "MACRO_PLACE_HALO", "BUFFER_CHANNEL",
      "MACRO_BAND_F", "MACRO_BAND_C", "MACRO_GAP_F"]),
    ("2_3_floorplan_tapcell", ["2_3_floorplan_tapcell.odb"], [], ["TAPCELL_TCL", "MACRO_HALO"]),
    ("2_4_floorplan_pdn", ["2_4_floorplan_pdn.odb"], [],
     ["PDN_TCL", "PDN_STRAP_WIDTH", "PDN_STRAP_PITCH", "PDN_STRAP_OFFSET", "PDN_MACRO_WIDTH",
      "PDN_MACRO_PITCH", "PDN_MACRO_OFFSET"]),
    ("2_floorplan", ["2_floorplan.odb", "2_floorplan.sdc"], [], []),
    ("3_1_place_gp_skip_io", ["3_1_place_gp_skip_io.odb"], [],
     ["PLACE_DENSITY", "GPL_TIMING_DRIVEN", "GPL_ROUTABILITY_DRIVEN", "OR_SEED"]),
    ("3_2_place_iop", ["3_2_place_iop.odb"], [], []),
    ("3_3_place_gp", ["3_3_place_gp.odb"], ["flow/common.tcl", "flow/scan_stitch.tcl", "flow/spares.tcl",
                                            "flow/place_anchors.tcl"],
     ["PRE_GLOBAL_PLACE_TCL", "BANK_STRIP_FILL", "PLACE_ANCHORS", "MACRO_HALO", "PLACE_DENSITY", "GPL_TIMING_DRIVEN",
      "GPL_ROUTABILITY_DRIVEN", "OR_SEED", "POST_GLOBAL_PLACE_TCL", "SCAN_CHAINS", "SPARE_FRACTION", "SPARE_TILE"]),
    ("3_4_place_resized", ["3_4_place_resized.odb"], [], []),
    ("3_5_place_dp", ["3_5_place_dp.odb"], [], []),
    ("3_place", ["3_place.odb", "3_place.sdc"], [], []),
    ("4_1_cts", ["4_1_cts.odb", "4_cts.sdc"],
     ["flow/common.tcl", "flow/flow_constraints.tcl", "flow/scan_stitch.tcl", "flow/spare_clocks.tcl",
      "flow/clock_chain.tcl", "constraints/func.sdc"],
     ["CTS_CLUSTER_SIZE", "CTS_MAX_SKEW", "CTS_CELLS", "CTS_ARGS", "SKIP_CTS_REPAIR_TIMING", "POST_CTS_TCL",
      "CONSTRAINTS_SDC", "HOLD_SLACK_MARGIN", "BANK_HOLD_MARGIN", "SETUP_SLACK_MARGIN", "CLOCK_TARGETS"]),
    ("4_cts", ["4_cts.odb"], [], []),
    ("5_1_grt", ["5_1_grt.odb", "5_1_grt.sdc"], [],
     ["FASTROUTE_TCL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PRE_GLOBAL_ROUTE_TCL",
      "POST_GLOBAL_ROUTE_TCL", "GLOBAL_ROUTE_ARGS", "GRT_ADJUST_METAL2", "GRT_ADJUST_METAL3",
      "GRT_ADJUST_METAL4", "GRT_ADJUST_METAL5", "GRT_ADJUST_TOPMETAL1", "SKIP_INCREMENTAL_REPAIR", "MAX_REPAIR_ANTENNAS_ITER_GRT",
      "HOLD_SLACK_MARGIN", "SETUP_SLACK_MARGIN"]),
    ("5_2_route", ["5_2_route.odb"], [],
     ["DETAILED_ROUTE_END_ITERATION", "DETAILED_ROUTE_ARGS", "MAX_REPAIR_ANTENNAS_ITER_DRT", "POST_DETAIL_ROUTE_TCL"]),
    ("5_3_fillcell", ["5_3_fillcell.odb"], [], ["FILL_CELLS"]),
    ("5_route", ["5_route.odb", "5_route.sdc"], [], []),
    ("6_1_fill", ["6_1_fill.odb", "6_1_fill.sdc"],
     ["flow/common.tcl", "flow/flow_constraints.tcl", "flow/corner_spef.tcl", "flow/clock_trim.tcl",
      "flow/clock_chain.tcl", "flow/clock_means.tcl", "constraints/func.sdc", "constraints/shift.sdc"],
     ["POST_DENSITY_FILL_TCL", "ECO_SETUP_MARGIN", "ECO_HOLD_MARGIN", "ECO_AREA_PER_PERIOD", "ECO_LIMIT_MARGIN", "ECO_FILL_CELLS", "BANK_HOLD_MARGIN",
      "CONSTRAINTS_SDC", "SHIFT_SDC", "CLOCK_TARGETS", "CLOCK_TRIM_TOLERANCE", "CLOCK_TRIM_LEVELS", "CLOCK_TRIM_CELLS",
      "CLOCK_TRIM_ROUNDS", "METAL_FILL_RULES"]),
    ("6_final", ["6_final.odb", "6_final.def", "6_final.v", "6_final.sdc", "log/6_report.log"], [],
     ["POST_FINAL_REPORT_TCL"]),
    ("6_gds", ["6_1_merged.gds", "6_final.gds"], [], []),
]

# thread counts do not change a database
IGNORED = {"NUM_CORES"}


def read_settings(config, overrides):
    settings = {}
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, value = item.split("=", 1)
        if name in settings:
            settings[name] = value
    return settings


def digest(results, flow, files, names, settings):
    hashed = hashlib.sha256()
    for name in files:
        path = results / name if "/" not in name else Path(name)
        hashed.update(path.read_bytes() if path.is_file() else b"missing " + name.encode())
    for name in names:
        value = settings.get(name, "")
        hashed.update(f"{name}={value}\n".encode())
        path = Path(value.replace("$(FLOW_SOURCE)", str(flow)))
        if path.is_file():
            hashed.update(path.read_bytes())
    return hashed.hexdigest()


def main(argv):
    if len(argv) < 4 or argv[1] not in ("keep", "record"):
        print(__doc__.strip())
        return 2
    action, results, config = argv[1], Path(argv[2]), Path(argv[3])
    settings = read_settings(config, argv[4:])
    claimed = {name for *_, names in STAGES if names for name in names}
    rest = sorted(set(settings) - claimed - IGNORED)
    # the flow's logs mirror its results folder, and some of its rules go by a log
    logs = results.parents[2].with_name("logs") / results.relative_to(results.parents[2])

    restarted = False
    for stage, outputs, files, names in STAGES:
        inputs = digest(results, config.parent, files, rest if names is None else names, settings)
        stamp = results / f"{stage}.inputs"
        paths = [logs / name[4:] if name.startswith("log/") else results / name for name in outputs]
        built = all(path.is_file() for path in paths)
        if action == "record":
            if built:
                stamp.write_text(inputs + "\n")
            continue
        if not restarted and built and stamp.is_file() and stamp.read_text().strip() == inputs:
            # the flow's own rules go by dates, so a kept database must look
            # newer than the scripts and than the stage before it
            for path in paths:
                os.utime(path)
            continue
        if not restarted and built:
            print(f"{stage}: inputs changed, restarting from here")
        restarted = True
        for path in paths + [stamp]:
            path.unlink(missing_ok=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
